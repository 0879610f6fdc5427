#!/usr/bin/env python3
# Electromigration check of the supply grid

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# The requirement takes static current at 1.25 times the peak workload's
# power, and allows 70% of half the technology's DC current density.
POWER_SCALE = 1.25
RULE_SHARE = 0.7 * 0.5

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10000
VIA_SLACK = 0.5

# Leave the supply wires on Metal1 to the rail check (make rail-check)
# The solver's currents on the rails and on the cell pins break Kirchhoff's
# current law, so the rail check judges the rails from the cells' own power.
RAIL_LAYER = "Metal1"

# Pads, and the layers that spread their current sideways
PAD_LAYER = "TopMetal2"
PAD_CUT = "TopVia2"
SPREAD_LAYERS = ("Metal5", "TopVia1")
PAD_REACH = 200.0

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


def tokens(text):
    return re.findall(r'"[^"]*"|[;()]|[^\s;()]+', re.sub(r"#[^\n]*", "", text))


def number(token, what):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{what}: '{token}' is not a number") from None


def skip_to(items, index, end):
    while index < len(items) and items[index] != end:
        index += 1
    return index + 1


def block_end(items, index, name):
    while index + 1 < len(items) and not (items[index].upper() == "END" and items[index + 1] == name):
        index += 1
    if index + 1 >= len(items):
        raise CheckError(f"no END {name}")
    return index + 2


# Read the layer order, rules and fixed vias of the technology LEF
# End a layer or via block at its first END, whatever name follows, and read
# keywords in any case. The kit's LEF closes one via under another name and
# writes some keywords in mixed case.
def read_tech_lef(path):
    items = tokens(path.read_text())
    layers, vias = {}, {}
    index = 0
    while index < len(items):
        word = items[index].upper()
        if word in ("LAYER", "VIA", "VIARULE", "SITE") and index + 1 < len(items):
            name = items[index + 1]
            end = body_end(items, index + 2)
            if end >= len(items):
                raise CheckError(f"{word} {name} has no END")
            if word == "LAYER":
                layers[name] = read_layer(items[index + 2:end - 1], name, len(layers))
            elif word == "VIA":
                vias[name] = read_lef_shapes(items[index + 2:end - 1], f"via {name}")
            index = end + 1
        elif word in ("MACRO", "NONDEFAULTRULE") and index + 1 < len(items):
            index = block_end(items, index + 2, items[index + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            index = block_end(items, index + 1, word)
        elif word == "END":
            index += 2
        else:
            index = skip_to(items, index, ";")
    return layers, vias


def read_layer(items, name, order):
    layer = {"type": None, "density": None, "table": False, "order": order}
    index = 0
    while index < len(items):
        word = items[index].upper()
        if word == "TYPE":
            layer["type"] = items[index + 1].upper()
        elif word == "DCCURRENTDENSITY" and items[index + 1].upper() == "AVERAGE":
            if index + 3 < len(items) and items[index + 3] == ";":
                layer["density"] = number(items[index + 2], f"DCCURRENTDENSITY of {name}")
            else:
                layer["table"] = True
                index = skip_to(items, index, "TABLEENTRIES")
        index = skip_to(items, index, ";")
    return layer


def read_lef_shapes(items, what):
    shapes, layer, index = [], None, 0
    while index < len(items):
        word = items[index].upper()
        if word == "LAYER":
            layer = items[index + 1]
        elif word == "RECT":
            values = [item for item in items[index + 1:index + 7] if item != ";"]
            if values[0].upper() == "MASK":
                values = values[2:]
            shapes.append((layer, tuple(number(value, what) for value in values[:4])))
        elif word == "POLYGON":
            raise CheckError(f"{what}: polygons are not read")
        index = skip_to(items, index, ";")
    return shapes


# Read the size, origin and supply pin shapes of cells and macros, in microns
def read_macro_lef(path):
    items = tokens(path.read_text())
    macros = {}
    index = 0
    while index < len(items):
        word = items[index].upper()
        if word == "MACRO":
            name = items[index + 1]
            end = block_end(items, index + 2, name)
            macros[name] = read_macro(items[index + 2:end - 2], name)
            index = end
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = block_end(items, index + 1, word)
        else:
            index += 1
    return macros


def read_macro(items, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list), "block": False}
    index = 0
    while index < len(items):
        word = items[index].upper()
        if word == "CLASS":
            macro["block"] = items[index + 1].upper() in ("BLOCK", "RING", "PAD")
            index = skip_to(items, index, ";")
        elif word == "SIZE":
            macro["size"] = (number(items[index + 1], name), number(items[index + 3], name))
            index = skip_to(items, index, ";")
        elif word == "ORIGIN":
            macro["origin"] = (number(items[index + 1], name), number(items[index + 2], name))
            index = skip_to(items, index, ";")
        elif word == "PIN":
            pin = items[index + 1]
            end = block_end(items, index + 2, pin)
            body = items[index + 2:end - 2]
            uses = [body[i + 1].upper() for i in range(len(body) - 1) if body[i].upper() == "USE"]
            if any(use in ("POWER", "GROUND") for use in uses):
                for start in [i for i, item in enumerate(body) if item.upper() == "PORT"]:
                    stop = body_end(body, start) - 1
                    macro["pins"][pin] += read_lef_shapes(body[start + 1:stop], f"pin {pin} of {name}")
            index = end
        elif word == "OBS":
            index = body_end(items, index)
        else:
            index = skip_to(items, index, ";")
    if macro["size"] is None:
        raise CheckError(f"macro {name} has no SIZE")
    return macro


def body_end(items, index):
    while index < len(items) and items[index].upper() != "END":
        index += 1
    return index + 1


def place(point, size, orientation):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def place_rect(rect, size, orientation, offset):
    (x0, y0), (x1, y1) = place(rect[:2], size, orientation), place(rect[2:], size, orientation)
    return (min(x0, x1) + offset[0], min(y0, y1) + offset[1], max(x0, x1) + offset[0], max(y0, y1) + offset[1])


# Read the generated vias, instances, supply pins and special wiring of the DEF
def def_sections(path):
    sections, name, lines = {}, None, []
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if name is None and word in ("UNITS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                if word == "UNITS":
                    sections["UNITS"] = line
                    continue
                name, lines = word, []
            elif name is not None and word == "END" and line.split()[1] == name:
                sections[name] = "".join(lines)
                name = None
            elif name is not None:
                lines.append(line)
    return sections


def statements(text):
    items = tokens(text)
    start = 0
    for index, item in enumerate(items):
        if item == ";":
            if index > start:
                yield items[start:index]
            start = index + 1


def points(items, index):
    """The ( x y [ext] ) groups from index, with * repeating the last value."""
    found, last = [], (None, None)
    while index < len(items) and items[index] == "(":
        stop = items.index(")", index)
        values = items[index + 1:stop]
        x = last[0] if values[0] == "*" else number(values[0], "DEF point")
        y = last[1] if values[1] == "*" else number(values[1], "DEF point")
        found.append((x, y))
        last = (x, y)
        index = stop + 1
    return found, index


def read_def_vias(text, layers):
    """Each via as (bottom, cut, top, cut count, cut bounding box, metal shapes), about its origin in DEF units."""
    vias = {}
    for items in statements(text):
        name, body = items[1], items[2:]
        if "PATTERN" in body:
            raise CheckError(f"DEF via {name}: cut patterns are not read")
        if "VIARULE" in body:
            values = dict_of(body, ("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ROWCOL", 2), ("ORIGIN", 2),
                             ("ENCLOSURE", 4), ("OFFSET", 4))
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ROWCOL", "ENCLOSURE"):
                if key not in values:
                    raise CheckError(f"DEF via {name} has no {key}")
            cut_width, cut_height = (number(value, name) for value in values["CUTSIZE"])
            space_x, space_y = (number(value, name) for value in values["CUTSPACING"])
            rows, columns = (int(number(value, name)) for value in values["ROWCOL"])
            origin = [number(value, name) for value in values.get("ORIGIN", ["0", "0"])]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            box = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
            bottom, cut, top = values["LAYERS"]

            # Keep the metal of both layers, the cut array grown by its enclosure
            enclosure = [number(value, name) for value in values["ENCLOSURE"]]
            offset = [number(value, name) for value in values.get("OFFSET", ["0"] * 4)]
            metals = []
            for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[:2], offset[:2]),
                                                                (top, enclosure[2:], offset[2:])):
                metals.append((layer, (box[0] - grow_x + shift_x, box[1] - grow_y + shift_y,
                                       box[2] + grow_x + shift_x, box[3] + grow_y + shift_y)))
            vias[name] = (bottom, cut, top, rows * columns, box, metals)
        else:
            shapes = []
            index = 0
            while index < len(body):
                if body[index] == "RECT":
                    layer = body[index + 1]
                    index += 2
                    if body[index] == "MASK":
                        index += 2
                    corners, index = points(body, index)
                    shapes.append((layer, (*corners[0], *corners[1])))
                elif body[index] == "POLYGON":
                    raise CheckError(f"DEF via {name}: polygons are not read")
                else:
                    index += 1
            vias[name] = via_from_shapes(name, shapes, layers, 1.0)
    return vias


def dict_of(body, *keys):
    values = {}
    for key, count in keys:
        if key in body:
            index = body.index(key)
            values[key] = body[index + 1:index + 1 + count]
    return values


def via_from_shapes(name, shapes, layers, scale):
    cuts = [rect for layer, rect in shapes if layers.get(layer, {}).get("type") == "CUT"]
    cut_layers = {layer for layer, _ in shapes if layers.get(layer, {}).get("type") == "CUT"}
    metals = sorted({layer for layer, _ in shapes if layers.get(layer, {}).get("type") == "ROUTING"},
                    key=lambda layer: layers[layer]["order"])
    if len(cut_layers) != 1 or len(metals) != 2 or not cuts:
        raise CheckError(f"via {name}: expected one cut layer between two metals, "
                         f"found {sorted(cut_layers)} and {metals}")
    box = (min(rect[0] for rect in cuts) * scale, min(rect[1] for rect in cuts) * scale,
           max(rect[2] for rect in cuts) * scale, max(rect[3] for rect in cuts) * scale)
    plates = [(layer, tuple(value * scale for value in rect)) for layer, rect in shapes if layer in metals]
    return (metals[0], cut_layers.pop(), metals[1], len(cuts), box, plates)


def read_components(text, macros):
    placed = []
    for items in statements(text):
        if len(items) < 3 or items[2] not in macros:
            continue
        for key in ("PLACED", "FIXED", "COVER"):
            if key in items:
                index = items.index(key)
                corner, index = points(items, index + 1)
                orientation = items[index]
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"component {items[1]}: orientation {orientation}")
                placed.append((items[1], items[2], corner[0], orientation))
                break
        else:
            raise CheckError(f"macro {items[1]} is not placed")
    return placed


def read_pins(text, nets):
    shapes = defaultdict(list)
    for items in statements(text):
        if "NET" not in items or items[items.index("NET") + 1] not in nets:
            continue
        net = items[items.index("NET") + 1]
        ports, current = [], {"rects": [], "at": None}
        index = 2
        while index < len(items):
            word = items[index]
            if word == "PORT":
                if current["rects"]:
                    ports.append(current)
                current = {"rects": [], "at": None}
                index += 1
            elif word == "LAYER":
                layer = items[index + 1]
                index += 2
                while items[index] != "(":
                    index += 2
                corners, index = points(items, index)
                current["rects"].append((layer, (*corners[0], *corners[1])))
            elif word == "POLYGON":
                raise CheckError(f"pin {items[1]}: polygons are not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                at, index = points(items, index + 1)
                current["at"] = (at[0], items[index])
                index += 1
            else:
                index += 1
        ports.append(current)
        for port in ports:
            if not port["rects"]:
                continue
            if port["at"] is None:
                raise CheckError(f"pin {items[1]} is not placed")
            (x, y), orientation = port["at"]
            for layer, rect in port["rects"]:
                (x0, y0), (x1, y1) = place_about(rect[:2], orientation), place_about(rect[2:], orientation)
                shapes[net].append((layer, (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)))
    return shapes


def place_about(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_special_nets(text, nets):
    """Wire rectangles and placed vias of each net, and its wildcard pin names."""
    wires, placed, wildcards, members = defaultdict(list), defaultdict(list), defaultdict(set), defaultdict(set)
    for items in statements(text):
        net = items[1]
        if net not in nets:
            continue
        index = 2
        while index < len(items) and items[index] == "(":
            stop = items.index(")", index)
            owner, pin = items[index + 1], items[stop - 1]
            if owner == "*":
                wildcards[net].add(pin)
            elif owner != "PIN":
                members[net].add((owner, pin))
            index = stop + 1
        layer, width = None, 0.0
        while index < len(items):
            word = items[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width = items[index + 1], number(items[index + 2], f"wire width of {net}")
                index += 3
            elif word == "SHIELD":
                layer, width = items[index + 2], number(items[index + 3], f"wire width of {net}")
                index += 4
            elif word in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 2
            elif word == "RECT":
                rect_layer = items[index + 1]
                index += 2
                if items[index] == "MASK":
                    index += 2
                corners, index = points(items, index)
                wires[net].append((rect_layer, (*corners[0], *corners[1])))
            elif word == "VIA":
                name = items[index + 1]
                index += 2
                if items[index] in ORIENTATIONS - {"N"}:
                    raise CheckError(f"via {name} of {net} is turned ({items[index]})")
                if items[index] == "N":
                    index += 1
                found, index = points(items, index)
                placed[net] += [(name, point) for point in found]
            elif word == "POLYGON":
                raise CheckError(f"special wiring of {net}: polygons are not read")
            elif word == "(":
                found, index = points(items, index)
                for start, end in zip(found, found[1:]):
                    half = width / 2
                    wires[net].append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                               max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
                if index < len(items) and items[index] not in ("+", "NEW", "("):
                    name = items[index]
                    index += 1
                    origin = found[-1]
                    if index < len(items) and items[index] == "DO":
                        count_x, count_y = int(number(items[index + 1], name)), int(number(items[index + 3], name))
                        step_x, step_y = number(items[index + 5], name), number(items[index + 6], name)
                        index += 7
                        placed[net] += [(name, (origin[0] + i * step_x, origin[1] + j * step_y))
                                        for i in range(count_x) for j in range(count_y)]
                    else:
                        placed[net].append((name, origin))
            else:
                index += 1
    return wires, placed, wildcards, members


# Look up shapes by bins of BIN database units
class Index:
    def __init__(self, margin=0):
        self.bins = defaultdict(list)
        self.margin = margin

    def add(self, key, box, value):
        for bin_x in range(int((box[0] - self.margin) // BIN), int((box[2] + self.margin) // BIN) + 1):
            for bin_y in range(int((box[1] - self.margin) // BIN), int((box[3] + self.margin) // BIN) + 1):
                self.bins[(key, bin_x, bin_y)].append((box, value))

    def at(self, key, x, y, slack):
        for box, value in self.bins.get((key, int(x // BIN), int(y // BIN)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box, value


def widest(shapes, key, start, end, units, direction=None):
    """The widest shape that holds both points, measured across the wire's direction."""
    x0, y0, x1, y1 = direction or (*start, *end)
    size, holder = 0.0, None
    for box, owner in shapes.at(key, start[0], start[1], 1):
        if not (box[0] - 1 <= end[0] <= box[2] + 1 and box[1] - 1 <= end[1] <= box[3] + 1):
            continue
        if y0 == y1 and x0 != x1:
            across = box[3] - box[1]
        elif x0 == x1 and y0 != y1:
            across = box[2] - box[0]
        else:
            across = narrow(box)
        if across / units > size:
            size, holder = across / units, owner
    return size, holder


def narrowest_along(shapes, key, start, end, units):
    steps = max(1, math.ceil(math.hypot(end[0] - start[0], end[1] - start[1]) / 50))
    size, holder = math.inf, None
    for step in range(steps + 1):
        point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
        across, owner = widest(shapes, key, point, point, units, (*start, *end))
        if owner is None:
            return 0.0, None
        if across < size:
            size, holder = across, owner
    return size, holder


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def distance(box, node):
    return max(box[0] - node[1], 0, node[1] - box[2]) + max(box[1] - node[2], 0, node[2] - box[3])


# Add the kit's technology, cell and macro LEFs as options
def kit_arguments(parser):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--tech-lef", type=Path, default=flow_home / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--lef", type=Path, nargs="*",
                        default=[flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                                 *sorted((pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/lef").glob("*.lef"))],
                        help="cell and macro LEFs, for the supply pins of the instances")


# Print each line as the check runs and keep it for the report file
class Report:
    def __init__(self, tool, path):
        self.tool, self.path, self.lines = tool, path, []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def finish(self, passed):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        print(f"{self.tool}: report in {self.path}")
        return 0 if passed else 1


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Electromigration check of the supply grid from signoff's ir currents")
    parser.add_argument("ir", nargs="?", default=root / "build/signoff/chnl/ir", type=Path,
                        help="folder with NET.current.csv files")
    parser.add_argument("--def", dest="layout", type=Path,
                        default=root / "build/flow/results/ihp-sg13g2/chnl_top/base/6_final.def")
    kit_arguments(parser)
    parser.add_argument("--report", type=Path, default=root / "build/em/em_check.rpt")
    options = parser.parse_args()

    report = Report("em_check", options.report)
    say = report.say

    def finish(verdict):
        return report.finish(verdict == "PASS")

    try:
        return check(options, say, finish)
    except CheckError as error:
        say(f"em_check: FAIL: {error}")
        return finish("FAIL")
    except BrokenPipeError:
        raise
    except (OSError, csv.Error, IndexError, KeyError, ValueError) as error:
        say(f"em_check: FAIL: unreadable input ({type(error).__name__}: {error})")
        return finish("FAIL")


def check(options, say, finish):
    say("Electromigration check")
    say(f"Currents: {options.ir}")
    say(f"Layout: {options.layout}")
    say(f"Rules: {options.tech_lef}")
    say(f"Each current is taken {POWER_SCALE} times and held to {RULE_SHARE:.2f} times DCCURRENTDENSITY "
        "(mA per um of width for a wire, mA per cut for a via).")
    say(f"{RAIL_LAYER} rails and cell pins are not judged here but by the rail check (make rail-check); "
        "every via and every other layer is.")

    # Read the currents
    files = sorted(options.ir.glob("*.current.csv"))
    if not files:
        raise CheckError(f"no *.current.csv in {options.ir}")
    nets = {path.name[:-len(".current.csv")]: path for path in files}
    for net, path in nets.items():
        with open(path, newline="") as stream:
            header = next(csv.reader(stream), [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path.name} has no column {', '.join(missing)}")
    print(f"em_check: nets {', '.join(nets)}", flush=True)

    # Read the rules and the layout
    for path in [options.tech_lef, options.layout, *options.lef]:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    layers, tech_vias = read_tech_lef(options.tech_lef)
    sections = def_sections(options.layout)
    for name in ("UNITS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{options.layout.name} has no {name} section")
    units = number(sections["UNITS"].split()[3], "DEF units")
    vias = read_def_vias(sections.get("VIAS", ""), layers)
    macros = {}
    for path in options.lef:
        macros.update(read_macro_lef(path))
    wires, placed, wildcards, members = read_special_nets(sections["SPECIALNETS"], nets)
    for net in nets:
        for name, _ in placed[net]:
            if name not in vias and name in tech_vias:
                vias[name] = via_from_shapes(name, tech_vias[name], layers, units)
            if name not in vias:
                raise CheckError(f"via {name} of {net} is defined neither in the DEF nor in the technology LEF")
    pins = read_pins(sections.get("PINS", ""), nets)
    print("em_check: layout read", flush=True)

    shapes = Index()
    for net in nets:
        if not wires[net]:
            raise CheckError(f"{net} has no special wiring in {options.layout.name}")
        for layer, box in wires[net] + pins[net]:
            shapes.add((net, layer), box, "strap")
    cells = Index()
    for instance, master, corner, orientation in read_components(sections.get("COMPONENTS", ""), macros):
        macro = macros[master]
        offset = (corner[0] - macro["origin"][0] * units, corner[1] - macro["origin"][1] * units)
        size = (macro["size"][0] * units, macro["size"][1] * units)
        cells.add("cell", place_rect((0, 0, *size), size, orientation, offset), instance.replace("\\", ""))
        for net in nets:
            for pin, pin_shapes in macro["pins"].items():
                if pin in wildcards[net] or (instance, pin) in members[net]:
                    for layer, rect in pin_shapes:
                        scaled = tuple(value * units for value in rect)
                        kind = "macro pin" if macro["block"] else "cell pin"
                        shapes.add((net, layer), place_rect(scaled, size, orientation, offset), kind)
    # Index the metal of every placed via too
    # The solver splits a via array wider than its node pitch into a node per
    # cut, and joins those nodes by wires that may lie only on the via's own
    # metal, beside a narrower strap.
    for net in nets:
        for name, (x, y) in placed[net]:
            for layer, rect in vias[name][5]:
                shapes.add((net, layer), (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via metal")
    cuts = Index(VIA_SLACK * units)
    for net in nets:
        for name, (x, y) in placed[net]:
            bottom, cut, top, count, box, _ = vias[name]
            bottom, top = sorted((bottom, top), key=lambda layer: layers[layer]["order"])
            cuts.add((net, bottom, top), (box[0] + x, box[1] + y, box[2] + x, box[3] + y), count)

    # Judge every segment and via
    worst, over, unmatched, counted = {}, [], defaultdict(list), defaultdict(int)
    left = {"count": defaultdict(int), "over": []}
    kept = {"pad": [], "spread": []}
    for net, path in nets.items():
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                judge(row, net, layers, shapes, cuts, units, worst, over, unmatched, counted, left, kept)
        print(f"em_check: {net} judged", flush=True)

    # Write the report
    say()
    say(f"{'Layer':<10} {'Rule':<12} {'Items':>7} {'Over':>5}  {'Worst on':<9} {'Net':<5} "
        f"{'Current mA':>10} {'Limit mA':>9} {'Ratio':>6}  Place (um)")
    for layer in sorted(counted, key=lambda name: layers[name]["order"]):
        unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
        text = f"{layer:<10} {layers[layer]['density']:>5g} {unit:<6} {counted[layer]:>7} " \
               f"{sum(1 for item in over if item['layer'] == layer):>5}  "
        entry = worst.get(layer)
        if entry:
            text += f"{entry['on']:<9} {entry['net']:<5} {entry['current']:>10.4g} {entry['limit']:>9.4g} " \
                    f"{entry['ratio']:>6.3f}  {entry['place']}"
        elif left["count"][layer]:
            text += "left to the rail check"
        else:
            text += "no current"
        say(text)
    say()
    for layer, count in sorted(left["count"].items()):
        say(f"{layer}: {count} segments with current on rails, cell pins and the rails' via plates are left to "
            f"the rail check, {sum(1 for item in left['over'] if item['layer'] == layer)} of them over the limit "
            "on the solver's currents.")
    say()

    pad_table(pins, kept, units, say)

    # Report conservation on the over items and on those left to the rail check
    failures = []
    if over or left["over"]:
        conservation(options.ir, nets, over + left["over"], cells, units, say, failures)
    if unmatched:
        failures.append("segments that lie on no strap, pin or via of the layout: "
                        + ", ".join(f"{len(places)} on {layer}" for layer, places in sorted(unmatched.items())))
        for layer, places in sorted(unmatched.items()):
            for place in places[:3]:
                say(f"Unplaced: {layer} {place}")
    if over:
        judged = sum(counted.values()) - sum(left["count"].values())
        failures.append(f"{len(over)} of {judged} segments and vias are over the limit")
        for item in sorted(over, key=lambda item: -item["ratio"])[:10]:
            say(f"Over: {item['net']} {item['layer']} {item['on']} {item['current']:.4g} mA against "
                f"{item['limit']:.4g} mA (ratio {item['ratio']:.3f}) at {item['place']}")
    for failure in failures:
        say(f"em_check: FAIL: {failure}")
    if failures:
        return finish("FAIL")
    say(f"em_check: PASS, worst ratio {max((entry['ratio'] for entry in worst.values()), default=0.0):.3f}")
    return finish("PASS")


# Give each pad its current and the worst spreading items near it
# An item belongs to the nearest pad of its net within PAD_REACH um.
def pad_table(pins, kept, units, say):
    pads = []
    for net in sorted(pins):
        for layer, box in pins[net]:
            if layer == PAD_LAYER:
                pads.append({"net": net, "box": box, "current": 0.0,
                             "worst": {name: None for name in SPREAD_LAYERS}})
    if not pads:
        raise CheckError(f"no supply pad on {PAD_LAYER}")
    for net, first, second, current in kept["pad"]:
        for pad in pads:
            x0, y0, x1, y1 = pad["box"]
            if pad["net"] == net and any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for node in (first, second)):
                pad["current"] += current
                break
    reach = PAD_REACH * units
    for item in kept["spread"]:
        node = item["nodes"][0]
        near = [(distance(pad["box"], node), index) for index, pad in enumerate(pads) if pad["net"] == item["net"]]
        gap, index = min(near)
        if gap > reach:
            continue
        worst = pads[index]["worst"]
        if worst[item["layer"]] is None or item["ratio"] > worst[item["layer"]]["ratio"]:
            worst[item["layer"]] = item
    say(f"Pads: current through {PAD_CUT} (1.25 times), and the worst {' and '.join(SPREAD_LAYERS)} items "
        f"within {PAD_REACH:g} um")
    say(f"{'Net':<5} {'Pad x (um)':>10} {'Pad y (um)':>10} {'Current mA':>10}  " +
        "  ".join(f"{name + ' ratio':>13}  {'at (um)':<24}" for name in SPREAD_LAYERS))
    for pad in sorted(pads, key=lambda pad: (pad["net"], pad["box"][1], pad["box"][0])):
        x0, y0, x1, y1 = pad["box"]
        text = f"{pad['net']:<5} {(x0 + x1) / 2 / units:>10.2f} {(y0 + y1) / 2 / units:>10.2f} {pad['current']:>10.2f}  "
        for name in SPREAD_LAYERS:
            item = pad["worst"][name]
            text += f"{item['ratio']:>13.3f}  {item['place'].split(' to ')[0]:<24}  " if item else f"{'none':>13}  {'':<24}  "
        say(text.rstrip())
    say()


# Tell the over-limit items whose current the solver's own output conserves
# The solver writes each segment's current without its sign. Within a series
# chain of segments the current stays the same, and at the node where a chain
# ends, the largest branch can exceed the sum of the others only by the current
# of the cells there. An item whose chain ends at a node that breaks this by
# more than half of the item's current is counted as unconserved. Every over
# item on a layer judged here still fails the check, and the Metal1 items left
# to the rail check are only reported.
def conservation(folder, nets, over, cells, units, say, failures):
    slack = 0.5 * units
    for net in sorted({item["net"] for item in over}):
        script = folder / f"{net}.tcl"
        if not script.is_file():
            failures.append(f"conservation not judged: no {script.name} with the cell powers")
            return
        found = re.search(r"set ::so::watts \[list (.*?)\]\n", script.read_text())
        if not found:
            failures.append(f"conservation not judged: no cell powers in {script.name}")
            return
        volts = re.search(r'set ::so::volts "([^"]+)"', script.read_text())
        values = re.findall(r'"((?:[^"\\]|\\.)*)"', found.group(1))
        supply = number(volts.group(1), "supply voltage") if volts else 0.0
        if supply <= 0.0 or len(values) % 2:
            failures.append(f"conservation not judged: cell powers or voltage unreadable in {script.name}")
            return
        amperes = {values[i].replace("\\", ""): number(values[i + 1], "cell power") / supply
                   for i in range(0, len(values), 2)}

        branches, adjacent = [], defaultdict(list)
        with open(folder / f"{net}.current.csv", newline="") as stream:
            for row in csv.DictReader(stream):
                ends = tuple((row[f"Node{side} Layer"], round(float(row[f"Node{side} X location"]) * units),
                              round(float(row[f"Node{side} Y location"]) * units)) for side in (0, 1))
                adjacent[ends[0]].append(len(branches))
                adjacent[ends[1]].append(len(branches))
                branches.append((ends, abs(float(row["Current"]))))
        by_ends = {ends: index for index, (ends, _) in enumerate(branches)}

        def chain_end(node, index):
            while len(adjacent[node]) == 2:
                following = adjacent[node][0] if adjacent[node][1] == index else adjacent[node][1]
                if abs(branches[following][1] - branches[index][1]) > 0.01 * branches[index][1]:
                    break
                ends = branches[following][0]
                node = ends[1] if ends[0] == node else ends[0]
                index = following
            return node

        def excess(node):
            currents = [branches[index][1] for index in adjacent[node]]
            cell_current = sum(amperes.get(name, 0.0) for _, name in cells.at("cell", node[1], node[2], slack))
            return 2 * max(currents) - sum(currents) - cell_current

        items = [item for item in over if item["net"] == net]
        kept = []
        for item in items:
            index = by_ends.get(item["nodes"])
            if index is None:
                failures.append(f"conservation not judged: {net} item at {item['place']} not found again")
                return
            current = branches[index][1]
            if item["kind"] == "via" or max(excess(chain_end(node, index)) for node in item["nodes"]) <= 0.5 * current:
                kept.append(item)
        worst = max((item["ratio"] for item in kept), default=0.0)
        say(f"Conservation on {net}: {len(items) - len(kept)} of {len(items)} over items lie on chains that end "
            f"at a node where the solver's current exceeds the other branches and the cells there by more than "
            f"half of it; {len(kept)} do not" + (f" (worst ratio {worst:.3f})" if kept else ""))
        for item in sorted(kept, key=lambda item: -item["ratio"])[:5]:
            say(f"Conserved over: {item['net']} {item['layer']} {item['on']} {item['current']:.4g} mA against "
                f"{item['limit']:.4g} mA (ratio {item['ratio']:.3f}) at {item['place']}")
    say()


def judge(row, net, layers, shapes, cuts, units, worst, over, unmatched, counted, left, kept):
    try:
        current = abs(float(row["Current"])) * 1e3 * POWER_SCALE
        first = (row["Node0 Layer"], round(float(row["Node0 X location"]) * units),
                 round(float(row["Node0 Y location"]) * units))
        second = (row["Node1 Layer"], round(float(row["Node1 X location"]) * units),
                  round(float(row["Node1 Y location"]) * units))
    except (TypeError, ValueError):
        raise CheckError(f"{net}: unreadable row {row}") from None
    for layer in (first[0], second[0]):
        if layer not in layers:
            raise CheckError(f"{net}: layer {layer} is not in the technology LEF")

    # Tell a wire on one layer from a via between two
    if first[0] == second[0]:
        layer, kind = first[0], "wire"
        rule = layers[layer]
        if rule["type"] != "ROUTING":
            raise CheckError(f"{net}: wire on {layer}, which is no routing layer")
    else:
        bottom, top = sorted((first[0], second[0]), key=lambda name: layers[name]["order"])
        between = [name for name, rule in layers.items()
                   if rule["type"] == "CUT" and layers[bottom]["order"] < rule["order"] < layers[top]["order"]]
        if len(between) != 1:
            raise CheckError(f"{net}: via from {bottom} to {top} crosses {len(between)} cut layers")
        layer, kind = between[0], "via"
        rule = layers[layer]
    if rule["table"]:
        raise CheckError(f"DCCURRENTDENSITY of {layer} is a table, which is not read")
    if rule["density"] is None:
        raise CheckError(f"{layer} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
    counted[layer] += 1
    if current == 0.0:
        return

    # Take the width of the widest shape that holds the whole wire
    # A wire that no one shape holds, such as one from a cell pin across the
    # rail into the next cell's pin, takes the narrowest width met at points
    # 50 database units apart along it.
    if kind == "wire":
        start, end = first[1:], second[1:]
        size, holder = widest(shapes, (net, layer), start, end, units)
        if holder is None:
            size, holder = narrowest_along(shapes, (net, layer), start, end, units)
        if holder is None:
            unmatched[layer].append(f"{net} ({start[0] / units:g}, {start[1] / units:g}) to "
                                    f"({end[0] / units:g}, {end[1] / units:g})")
            return
        limit = RULE_SHARE * rule["density"] * size

    # Count the cuts of the nearest via
    # The solver joins a via to the nearest node of each layer, so either end
    # of a via row may lie a little off the cut array.
    else:
        found = [(distance(box, node), -count) for node in (first, second)
                 for box, count in cuts.at((net, bottom, top), node[1], node[2], VIA_SLACK * units)]
        if not found:
            unmatched[layer].append(f"{net} via at ({first[1] / units:g}, {first[2] / units:g})")
            return
        limit = RULE_SHARE * rule["density"] * -min(found)[1]
        holder = "via"
    ratio = current / limit
    if layer == PAD_CUT and kind == "via":
        kept["pad"].append((net, first, second, current))
    place = (f"({first[1] / units:g}, {first[2] / units:g})" if kind == "via" else
             f"({first[1] / units:g}, {first[2] / units:g}) to ({second[1] / units:g}, {second[2] / units:g})")
    item = {"net": net, "layer": layer, "kind": kind, "on": holder, "current": current, "limit": limit,
            "ratio": ratio, "place": place, "nodes": (first, second)}
    if layer == RAIL_LAYER and holder != "macro pin":
        left["count"][layer] += 1
        if ratio > 1.0:
            left["over"].append(item)
        return
    if layer in SPREAD_LAYERS:
        kept["spread"].append(item)
    if layer not in worst or ratio > worst[layer]["ratio"]:
        worst[layer] = item
    if ratio > 1.0:
        over.append(item)


if __name__ == "__main__":
    sys.exit(main())
