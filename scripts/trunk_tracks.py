# Trunk tracks at stray wires

import argparse
import collections

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("nets", nargs="*")
parser.add_argument("--layers", default="Metal4,Metal5")
parser.add_argument("--reach", type=float, default=10.0)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
trunk_layers = [tech.findLayer(name) for name in args.layers.split(",")]
trunk_names = [layer.getName() for layer in trunk_layers]
reach = round(args.reach * dbu)


def um(value):
    return f"{value / dbu:.2f}"


def box_text(box):
    return f"({um(box.xMin())} {um(box.yMin())})-({um(box.xMax())} {um(box.yMax())})"


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return boxes


def pin_gap(x, y, boxes):
    gaps = [max(max(b.xMin() - x, x - b.xMax(), 0), max(b.yMin() - y, y - b.yMax(), 0)) for b in boxes]
    return min(gaps) if gaps else None


# Split wire paths into segments by layer
def segments(net):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                found.append((layer, previous, point))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
    return found


def stray_segments(net):
    boxes = pin_boxes(net)
    stray = []
    for layer, start, end in segments(net):
        if layer.getName() in trunk_names:
            continue
        gaps = [pin_gap(*start, boxes), pin_gap(*end, boxes)]
        if None in gaps or max(gaps) > reach:
            stray.append((layer, start, end))
    return stray


def wire_shapes(net):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for via_box in via.getBoxes():
                    box = odb.Rect(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)
                    shapes.append((via_box.getTechLayer(), box))
            else:
                shapes.append((item.getTechLayer(), item.getBox()))
    return shapes


# Find the stray wires
nets = [block.findNet(name) for name in args.nets]
if not nets:
    nets = [net for net in block.getNets() if net.getNonDefaultRule() and net.getWire() and stray_segments(net)]
grid = block.getGCellGrid()
grid_x = grid.getGridX()
grid_y = grid.getGridY()
die = block.getDieArea()
grid_x.append(die.xMax())
grid_y.append(die.yMax())


def gcell_of(x, y):
    i = max(k for k, v in enumerate(grid_x[:-1]) if v <= x)
    j = max(k for k, v in enumerate(grid_y[:-1]) if v <= y)
    return i, j


def gcell_box(i, j):
    return odb.Rect(grid_x[i], grid_y[j], grid_x[i + 1], grid_y[j + 1])


gcells = collections.OrderedDict()
print(f"Reading {args.db}")
for net in nets:
    ndr = net.getNonDefaultRule()
    print(f"net {net.getName()} rule {ndr.getName() if ndr else 'none'}")
    for layer, start, end in stray_segments(net):
        print(f"  stray {layer.getName()} ({um(start[0])} {um(start[1])})-({um(end[0])} {um(end[1])})")
        i1, j1 = gcell_of(min(start[0], end[0]), min(start[1], end[1]))
        i2, j2 = gcell_of(max(start[0], end[0]), max(start[1], end[1]))
        for i in range(i1, i2 + 1):
            for j in range(j1, j2 + 1):
                gcells.setdefault((i, j), set()).add(net.getName())

# Report the rule on the trunk layers
rule = nets[0].getNonDefaultRule()
widths = {}
for layer in trunk_layers:
    layer_rule = rule.getLayerRule(layer)
    widths[layer.getName()] = (layer_rule.getWidth(), layer_rule.getSpacing())
    direction = layer.getDirection()
    print(f"rule {rule.getName()} {layer.getName()} {direction}: width {um(layer_rule.getWidth())} spacing {um(layer_rule.getSpacing())}"
          f" (layer {um(layer.getWidth())}/{um(layer.getSpacing())}, pitch {um(layer.getPitch())})")

# Collect the shapes on the trunk layers around the gcells
area = None
for i, j in gcells:
    box = gcell_box(i, j)
    if area is None:
        area = box
    else:
        area = odb.Rect(min(area.xMin(), box.xMin()), min(area.yMin(), box.yMin()),
                        max(area.xMax(), box.xMax()), max(area.yMax(), box.yMax()))
margin = 10 * dbu
area = odb.Rect(area.xMin() - margin, area.yMin() - margin, area.xMax() + margin, area.yMax() + margin)
layer_names = set(trunk_names)
shapes = []
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        box = odb.Rect(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)
                        if layer.getName() in layer_names and overlap(box, area):
                            shapes.append((layer.getName(), box, "via stack", net.getName(), (x, y)))
                else:
                    layer = sbox.getTechLayer()
                    box = odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if layer.getName() in layer_names and overlap(box, area):
                        shapes.append((layer.getName(), box, "strap", net.getName(), None))
        continue
    wire = net.getWire()
    if wire is None:
        continue
    kind = "trunk" if net.getNonDefaultRule() else "signal"
    for layer, box in wire_shapes(net):
        if layer.getName() in layer_names and overlap(box, area):
            shapes.append((layer.getName(), box, kind, net.getName(), None))
for inst in block.getInsts():
    if not overlap(inst.getBBox(), area):
        continue
    transform = inst.getTransform()
    for obstruction in inst.getMaster().getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getName() not in layer_names:
            continue
        corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
        for corner in corners:
            transform.apply(corner)
        box = odb.Rect(corners[0], corners[1])
        if overlap(box, area):
            shapes.append((layer.getName(), box, "obstruction", inst.getName(), None))

# Count free tracks for the rule in each gcell
for (i, j), owners in gcells.items():
    cell = gcell_box(i, j)
    print(f"gcell {i},{j} {box_text(cell)} strays of {' '.join(sorted(owners))}")
    for layer in trunk_layers:
        name = layer.getName()
        width, spacing = widths[name]
        halo = width // 2 + spacing
        vertical = layer.getDirection() == "VERTICAL"
        tracks = block.findTrackGrid(layer)
        coords = tracks.getGridX() if vertical else tracks.getGridY()
        low, high = (cell.xMin(), cell.xMax()) if vertical else (cell.yMin(), cell.yMax())
        free = 0
        blockers = collections.Counter()
        in_cell = [c for c in coords if low <= c < high]
        for c in in_cell:
            if vertical:
                corridor = odb.Rect(c - halo, cell.yMin(), c + halo, cell.yMax())
            else:
                corridor = odb.Rect(cell.xMin(), c - halo, cell.xMax(), c + halo)
            hits = {(kind, owner) for layer_name, box, kind, owner, _ in shapes
                    if layer_name == name and owner not in owners and overlap(box, corridor)}
            if not hits:
                free += 1
            for hit in hits:
                blockers[hit] += 1
        print(f"  {name} {'vertical' if vertical else 'horizontal'}: {len(in_cell)} tracks, {free} free for the rule")
        for (kind, owner), count in sorted(blockers.items(), key=lambda item: (item[0][0], -item[1])):
            print(f"    {count:2d} tracks blocked by {kind} {owner}")

# List the supply shapes there
print("supply shapes near the strays")
seen = set()
for layer_name, box, kind, owner, xy in shapes:
    if kind not in ("strap", "via stack"):
        continue
    if not any(overlap(box, gcell_box(i, j)) for i, j in gcells):
        continue
    key = (layer_name, kind, owner, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if key in seen:
        continue
    seen.add(key)
    print(f"  {layer_name} {kind} {owner} {box_text(box)}")

# Show the cells and their access points
print("cells on the nets")
for net in nets:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        location = inst.getLocation()
        print(f"  {net.getName()}: {inst.getName()} {inst.getMaster().getName()} at ({um(location[0])} {um(location[1])})"
              f" {inst.getOrient()} pin {iterm.getMTerm().getName()} {box_text(iterm.getBBox())}")
        for point in iterm.getPrefAccessPoints():
            x, y = point.getPoint()[:2]
            print(f"    access ({um(x)} {um(y)}) on {point.getLayer().getName()}")
