#!/usr/bin/env python3
# Metal1 rail current check

import argparse
import bisect
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from em_check import (POWER_SCALE, RULE_SHARE, CheckError, Index, Report, def_sections, kit_arguments, number,
                      place_rect, read_components, read_def_vias, read_macro_lef, read_special_nets,
                      read_tech_lef, statements, via_from_shapes)

RAIL_LAYER = "Metal1"
POWER_COLUMNS = ["instance", "cell", "total_w"]
WORST_SHOWN = 20

# With --moves, the cells to take off each span over the limit, largest first,
# until the span's current is at most this share of the limit
MOVE_TARGET = 0.85


# Read the supply voltage of the power figures
# The per-instance table carries no corner, so take it from sign-off's power
# item and check it against the Liberty that the power script read.
def supply_voltage(report_path, script_path):
    for path in (report_path, script_path):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power", {})
    texts = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    found = re.search(r"corner (\w+)", texts[0]) if texts else None
    if not found:
        raise CheckError(f"{report_path.name} names no corner for the power figures")
    corner = found.group(1)
    volts = re.search(r"(\d+)p(\d+)V", corner)
    if not volts:
        raise CheckError(f"corner {corner} names no voltage")
    volts = float(f"{volts.group(1)}.{volts.group(2)}")
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)) or figure <= 0.0:
        raise CheckError(f"{report_path.name} has no power_mw figure")

    # Compare with the nominal voltage of the standard cells at that corner
    libraries = [Path(name) for name in re.findall(r'"([^"]+\.lib)"', script_path.read_text())
                 if corner in Path(name).name]
    if not libraries:
        raise CheckError(f"{script_path.name} reads no Liberty of corner {corner}")
    for library in libraries:
        if not library.is_file():
            raise CheckError(f"{library} not found")
        with open(library) as stream:
            head = "".join(line for _, line in zip(range(400), stream))
        nominal = re.search(r"nom_voltage\s*:\s*([0-9.eE+-]+)", head)
        if not nominal:
            raise CheckError(f"{library.name} has no nom_voltage")
        if abs(number(nominal.group(1), f"nom_voltage of {library.name}") - volts) > 1e-6:
            raise CheckError(f"{library.name} is at {nominal.group(1)} V, corner {corner} at {volts} V")
    return corner, volts, figure


def read_power(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path.name} has no column {', '.join(missing)}")
        columns = [header.index(column) for column in POWER_COLUMNS]
        for line, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise CheckError(f"{path.name} line {line}: {len(row)} fields, expected {len(header)}")
            name, cell, watts = (row[column] for column in columns)
            watts = number(watts, f"{path.name} line {line}")
            if not math.isfinite(watts):
                raise CheckError(f"{path.name} line {line}: power {watts}")
            if name in power:
                raise CheckError(f"{path.name}: {name} is listed twice")
            power[name] = (cell, watts)
    if not power:
        raise CheckError(f"{path.name} lists no instances")
    return power


def read_rows(path):
    rows = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            if line.startswith("ROW "):
                items = line.split()
                x, y, orientation = int(items[3]), int(items[4]), items[5]
                count = int(items[7]) if items[6] == "DO" else 1
                step = int(items[11]) if len(items) > 11 and items[10] == "STEP" else 0
                rows[y].append((x, x + count * step, orientation))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        raise CheckError(f"{path.name} has no ROW")
    return rows


# Find the rail shape of a cell's supply pin, the one that spans the cell
def pin_rail_y(macro, pin, size, orientation, offset, units):
    found = None
    for layer, rect in macro["pins"].get(pin, ()):
        if layer != RAIL_LAYER or rect[2] - rect[0] < 0.9 * macro["size"][0]:
            continue
        box = place_rect(tuple(value * units for value in rect), size, orientation, offset)
        found = round((box[1] + box[3]) / 2)
    return found


# Follow the vias of a stack up from Metal1 and find the strap it lands on
def stack_top(point, vias_here, wires, net):
    layer, seen = RAIL_LAYER, set()
    while True:
        step = [top for bottom, top in vias_here if bottom == layer]
        if len(step) != 1 or layer in seen:
            return None
        seen.add(layer)
        layer = step[0]
        if any(True for _ in wires.at((net, layer), point[0], point[1], 0)):
            return layer


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Current density of the Metal1 supply rails from the cells' power")
    parser.add_argument("power", nargs="?", type=Path, default=root / "build/signoff/chnl/power/instances.tsv",
                        help="sign-off's per-instance power table")
    parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json, by default beside power/")
    parser.add_argument("--def", dest="layout", type=Path,
                        default=root / "build/flow/results/ihp-sg13g2/chnl_top/base_eco/6_final.def")
    kit_arguments(parser)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", type=Path, default=root / "build/em/rail_check.rpt")
    parser.add_argument("--moves", type=Path,
                        help="write the cells to move off the spans over the limit, one row away from the rail, "
                             "and pass when that list is written")
    options = parser.parse_args()

    report = Report("rail_check", options.report)
    say, finish = report.say, report.finish
    try:
        return finish(check(options, say))
    except CheckError as error:
        say(f"rail_check: FAIL: {error}")
        return finish(False)
    except BrokenPipeError:
        raise
    except (OSError, csv.Error, IndexError, KeyError, ValueError, json.JSONDecodeError) as error:
        say(f"rail_check: FAIL: unreadable input ({type(error).__name__}: {error})")
        return finish(False)


def check(options, say):
    report_path = options.signoff_report or options.power.parent.parent / "report.json"
    say("Metal1 rail current check")
    say(f"Power: {options.power}")
    say(f"Layout: {options.layout}")
    say(f"Rules: {options.tech_lef}")

    # Read the power and its supply voltage
    corner, volts, figure = supply_voltage(report_path, options.power.parent / "power.tcl")
    power = read_power(options.power)
    total_mw = sum(watts for _, watts in power.values()) * 1e3
    if abs(total_mw - figure) > 1e-6 * figure:
        raise CheckError(f"{options.power.name} sums to {total_mw:.6g} mW, sign-off's power figure is {figure:.6g} mW")
    say(f"Each cell draws {POWER_SCALE} times its power at {corner} ({total_mw:.2f} mW in all) from {volts:g} V, "
        f"held to {RULE_SHARE:.2f} times the {RAIL_LAYER} DCCURRENTDENSITY for the rail's width.")
    print(f"rail_check: {len(power)} instances in the power table", flush=True)

    # Read the rules, the cells and the layout
    for path in [options.tech_lef, options.layout, *options.lef]:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    layers, tech_vias = read_tech_lef(options.tech_lef)
    rule = layers.get(RAIL_LAYER)
    if rule is None or rule["type"] != "ROUTING":
        raise CheckError(f"{RAIL_LAYER} is no routing layer of the technology LEF")
    if rule["table"] or rule["density"] is None:
        raise CheckError(f"{RAIL_LAYER} has no single DCCURRENTDENSITY AVERAGE in the technology LEF")
    macros = {}
    for path in options.lef:
        macros.update(read_macro_lef(path))
    sections = def_sections(options.layout)
    for name in ("UNITS", "COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{options.layout.name} has no {name} section")
    units = number(sections["UNITS"].split()[3], "DEF units")
    rows = read_rows(options.layout)
    vias = read_def_vias(sections.get("VIAS", ""), layers)
    nets = set(options.nets)
    wires, placed, wildcards, members = read_special_nets(sections["SPECIALNETS"], nets)
    print("rail_check: layout read", flush=True)

    # Collect the rails of each net, joining pieces that touch
    straps = Index()
    rails = defaultdict(list)
    for net in sorted(nets):
        if not wires[net]:
            raise CheckError(f"{net} has no special wiring in {options.layout.name}")
        pieces = defaultdict(list)
        for layer, box in wires[net]:
            straps.add((net, layer), box, None)
            if layer != RAIL_LAYER:
                continue
            if box[2] - box[0] < box[3] - box[1]:
                raise CheckError(f"{net} has a vertical {RAIL_LAYER} wire at {box}, which is not read as a rail")
            pieces[(round((box[1] + box[3]) / 2), round(box[3] - box[1]))].append((box[0], box[2]))
        for (y, width), spans in pieces.items():
            for start, end in sorted(spans):
                line = rails[(net, y)]
                if line and line[-1]["width"] == width and start <= line[-1]["end"]:
                    line[-1]["end"] = max(line[-1]["end"], end)
                else:
                    line.append({"net": net, "y": y, "width": width, "start": start, "end": end,
                                 "stacks": [], "loads": []})
        if not any(net == key[0] for key in rails):
            raise CheckError(f"{net} has no {RAIL_LAYER} rail")
    for line in rails.values():
        line.sort(key=lambda rail: rail["start"])

    def rail_at(net, x, y):
        line = rails.get((net, y), [])
        index = bisect.bisect_right([rail["start"] for rail in line], x) - 1
        if index >= 0 and x <= line[index]["end"]:
            return line[index]
        return None

    # Find the via stacks from each rail up to the grid
    dangling = []
    for net in sorted(nets):
        by_point = defaultdict(list)
        for name, point in placed[net]:
            if name not in vias and name in tech_vias:
                vias[name] = via_from_shapes(name, tech_vias[name], layers, units)
            if name not in vias:
                raise CheckError(f"via {name} of {net} is defined neither in the DEF nor in the technology LEF")
            bottom, _, top = vias[name][:3]
            bottom, top = sorted((bottom, top), key=lambda layer: layers[layer]["order"])
            by_point[(round(point[0]), round(point[1]))].append((bottom, top))
        for point, here in by_point.items():
            if not any(bottom == RAIL_LAYER for bottom, _ in here):
                continue
            rail = rail_at(net, point[0], point[1])
            top = stack_top(point, here, straps, net)
            if rail is None or top is None:
                dangling.append(f"{net} ({point[0] / units:g}, {point[1] / units:g})"
                                + (" on no rail" if rail is None else " reaches no strap"))
                continue
            rail["stacks"].append(point[0])
    if dangling:
        raise CheckError(f"{len(dangling)} {RAIL_LAYER} vias join no rail to the grid, such as {', '.join(dangling[:3])}")
    stack_count = sum(len(rail["stacks"]) for line in rails.values() for rail in line)
    print(f"rail_check: {sum(len(line) for line in rails.values())} rails, {stack_count} via stacks", flush=True)

    # Place every cell's current on the rails of its row
    components = list(statements(sections["COMPONENTS"]))
    cells = read_components(sections["COMPONENTS"], macros)
    if len(cells) != len(components):
        unknown = sorted({items[2] for items in components if len(items) > 2 and items[2] not in macros})
        raise CheckError(f"{len(components) - len(cells)} components have no LEF macro, such as {', '.join(unknown[:3])}")
    names = {instance.replace("\\", "") for instance, *_ in cells}
    only_layout = sorted(names - set(power))
    only_power = sorted(set(power) - names)
    if only_layout or only_power:
        raise CheckError(f"{len(only_layout)} instances of the DEF are not in the power table and {len(only_power)} "
                         f"of the power table not in the DEF, such as {(only_layout + only_power)[0]}")
    supply_pins = {net: set(wildcards[net]) for net in nets}
    macro_count, macro_mw, idle, placed_count = 0, 0.0, 0, 0
    unplaced, bottom_net, away = [], defaultdict(set), {}
    largest = (0.0, None)
    for instance, master, at, orientation in cells:
        name = instance.replace("\\", "")
        cell, watts = power[name]
        if cell != master:
            raise CheckError(f"{name} is {master} in the DEF and {cell} in the power table")
        macro = macros[master]
        if macro["block"]:
            if any(layer == RAIL_LAYER for pin in macro["pins"].values() for layer, _ in pin):
                raise CheckError(f"macro {name} has {RAIL_LAYER} supply pins, which are not placed on rails")
            macro_count += 1
            macro_mw += watts * 1e3
            continue
        if watts == 0.0:
            idle += 1
            continue
        current = POWER_SCALE * watts / volts * 1e3
        if current > largest[0]:
            largest = (current, f"{name} ({master})")
        offset = (at[0] - macro["origin"][0] * units, at[1] - macro["origin"][1] * units)
        size = (macro["size"][0] * units, macro["size"][1] * units)
        box = place_rect((0, 0, *size), size, orientation, offset)
        row = [entry for entry in rows.get(round(box[1]), ()) if entry[0] <= box[0] and box[2] <= entry[1]]
        if not row:
            unplaced.append(f"{name} stands in no row")
            continue
        boundaries = {round(box[1]): "bottom", round(box[3]): "top"}
        for net in sorted(nets):
            pins = [pin for pin in macro["pins"] if pin in supply_pins[net] or (instance, pin) in members[net]]
            ys = {pin_rail_y(macro, pin, size, orientation, offset, units) for pin in pins} - {None}
            if len(ys) != 1:
                unplaced.append(f"{name} has {len(ys)} {RAIL_LAYER} rail shapes of {net}")
                continue
            y = ys.pop()
            if y not in boundaries:
                unplaced.append(f"{name} has its {net} pin at y {y / units:g}, off its row's edges")
                continue
            if boundaries[y] == "bottom":
                bottom_net[row[0][2]].add(net)
            rail = rail_at(net, box[0], y)
            if rail is None or box[2] > rail["end"]:
                unplaced.append(f"{name} has no {net} rail under it at y {y / units:g}")
                continue
            rail["loads"].append((box[0], box[2], current, name))
            away[(name, net)] = "up" if boundaries[y] == "bottom" else "down"
        placed_count += 1
    mixed = {orientation: sorted(found) for orientation, found in bottom_net.items() if len(found) > 1}
    if mixed:
        raise CheckError(f"rows of orientation {', '.join(mixed)} have cells with different nets at the bottom")
    if unplaced:
        raise CheckError(f"{len(unplaced)} cells that draw current are not on a rail, such as {'; '.join(unplaced[:3])}")
    if placed_count == 0:
        raise CheckError("no cell draws current")
    say(f"Skipped {macro_count} macros ({macro_mw:.2f} mW), whose supply pins are not on {RAIL_LAYER} rails, "
        f"and {idle} cells without power.")
    print(f"rail_check: {placed_count} cells placed on rails", flush=True)

    # Solve each span between two stacks as a ladder with both stacks at one potential
    # Spread each cell's current evenly over its width and split it at the
    # stacks, so that a cell across a stack loads both spans. The reactions of
    # an even load equal those of its total at its middle.
    spans, floating = [], []
    for line in rails.values():
        for rail in line:
            if not rail["loads"]:
                continue
            stacks = sorted(set(rail["stacks"]))
            if not stacks:
                floating.append(f"{rail['net']} at y {rail['y'] / units:g} from {rail['start'] / units:g} um")
                continue
            edges = [rail["start"], *stacks, rail["end"]]
            pieces = defaultdict(list)
            for start, end, current, name in rail["loads"]:
                index = max(0, bisect.bisect_right(edges, start) - 1)
                while index < len(edges) - 1 and edges[index] < end:
                    low, high = max(start, edges[index]), min(end, edges[index + 1])
                    if high > low:
                        pieces[index].append(((low + high) / 2, current * (high - low) / (end - start), name))
                    index += 1
            for index, here in sorted(pieces.items()):
                here.sort()
                left, right = edges[index], edges[index + 1]
                length = right - left
                amps = sum(current for _, current, _ in here)

                # Walk the span and keep the largest segment current
                if index in (0, len(edges) - 2):
                    worst = abs(amps)
                else:
                    flow = sum(current * (right - position) / length for position, current, _ in here)
                    worst = abs(flow)
                    for _, current, _ in here:
                        flow -= current
                        worst = max(worst, abs(flow))
                limit = RULE_SHARE * rule["density"] * rail["width"] / units
                spans.append({"rail": rail, "left": left, "right": right, "length": length, "loads": here,
                              "amps": amps, "worst": worst, "limit": limit, "ratio": worst / limit,
                              "end": index in (0, len(edges) - 2)})
    if floating:
        raise CheckError(f"{len(floating)} rails with cells have no via stack, such as {', '.join(floating[:3])}")
    if not spans:
        raise CheckError("no span carries current")

    # Write the summary and the worst spans
    over = [span for span in spans if span["ratio"] > 1.0]
    worst = max(spans, key=lambda span: span["ratio"])
    loaded = defaultdict(int)
    for (net, _), line in rails.items():
        loaded[net] += sum(1 for rail in line if rail["loads"])
    say()
    say(f"Rails with cells: {sum(loaded.values())} ({', '.join(f'{net} {loaded[net]}' for net in sorted(nets))})")
    say(f"Via stacks on rails: {stack_count}")
    say(f"Spans with current: {len(spans)} ({sum(1 for span in spans if span['end'])} at rail ends)")
    say(f"Cells on rails: {placed_count}, {sum(span['amps'] for span in spans) / len(nets):.2f} mA a net at "
        f"{POWER_SCALE} times")
    say(f"Largest cell current: {largest[0] * 1e3:.1f} uA, {largest[1]}")
    say(f"Limit: {worst['limit']:.4g} mA for {worst['rail']['width'] / units:g} um rails "
        f"({RULE_SHARE:.2f} x {rule['density']:g} mA/um)")
    say(f"Worst ratio: {worst['ratio']:.3f}, spans over: {len(over)}")
    say()
    say(f"{'Net':<4} {'y um':>8} {'Span x um':>19} {'Stacks um':>9} {'Cells':>5} {'Span mA':>8} "
        f"{'Worst mA':>8} {'Limit mA':>8} {'Ratio':>6}  Largest cells (uA)")
    for span in sorted(spans, key=lambda span: -span["ratio"])[:WORST_SHOWN]:
        rail = span["rail"]
        biggest = sorted(span["loads"], key=lambda load: -load[1])[:3]
        where = f"{span['left'] / units:.2f}-{span['right'] / units:.2f}"
        distance = f"{span['length'] / units:.2f}" + ("e" if span["end"] else "")
        say(f"{rail['net']:<4} {rail['y'] / units:>8.2f} {where:>19} {distance:>9} {len(span['loads']):>5} "
            f"{span['amps']:>8.4f} {span['worst']:>8.4f} {span['limit']:>8.4f} {span['ratio']:>6.3f}  "
            + ", ".join(f"{name} {current * 1e3:.1f}" for _, current, name in biggest))
    say("Stacks um is the distance between the span's two stacks, or with e from a rail end to its one stack.")
    say()
    if options.moves:
        write_moves(options.moves, over, away, units, say)
        return True
    if over:
        say(f"rail_check: FAIL: {len(over)} of {len(spans)} spans are over the limit")
        return False
    say(f"rail_check: PASS, worst ratio {worst['ratio']:.3f}")
    return True


# Take the largest cells off each span over the limit until the rest is at
# most MOVE_TARGET of it. A span's worst segment carries at most the span's
# whole current, so the whole current is held to the target. Each cell moves
# one row away from the span's rail, to the side of the cell that the rail
# is not on.
def write_moves(path, over, away, units, say):
    moves = {}
    for span in sorted(over, key=lambda span: -span["ratio"]):
        rail = span["rail"]
        cells = defaultdict(float)
        for _, current, name in span["loads"]:
            cells[name] += current
        left = sum(cells.values())
        for name, current in sorted(cells.items(), key=lambda item: -item[1]):
            if left <= MOVE_TARGET * span["limit"]:
                break
            if name in moves:
                left -= current
                continue
            moves[name] = (away[(name, rail["net"])], current, rail["net"], rail["y"] / units,
                           span["left"] / units, span["right"] / units)
            left -= current
        if left > MOVE_TARGET * span["limit"]:
            raise CheckError(f"the {rail['net']} span at y {rail['y'] / units:g} um stays over "
                             f"{MOVE_TARGET} of its limit with every cell moved")
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as out:
        out.write("instance\tdirection\tcurrent_ua\tnet\trail_y_um\tspan_from_um\tspan_to_um\n")
        for name, (direction, current, net, y, left, right) in sorted(moves.items()):
            out.write(f"{name}\t{direction}\t{current * 1e3:.1f}\t{net}\t{y:.2f}\t{left:.2f}\t{right:.2f}\n")
    say(f"rail_check: {len(moves)} cells to move off {len(over)} spans over the limit, written to {path}")


if __name__ == "__main__":
    sys.exit(main())
