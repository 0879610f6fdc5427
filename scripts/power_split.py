#!/usr/bin/env python3
# Workload power by part of the block

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, Liberty, ReadError, fingerprint, spef_wire_capacitance, table  # noqa: E402

TOLERANCE = 0.001
CLOCK_PORTS = ("clk", "tck")

PARTS = [
    ("trunk", "Clock trunk buffers (``clk_trunk_*``)"),
    ("taps", "Clock tap buffers (``clk_tap_*``)"),
    ("leaves_clk", "clk leaf buffers"),
    ("leaves_tck", "tck tree buffers"),
    ("gates", "Clock gates"),
    ("dummies", "Clock tree dummy loads"),
    ("macros", "SRAM macros"),
    ("flops", "Flops"),
    ("logic", "Other logic"),
    ("ties", "Tie cells"),
    ("antennas", "Antenna diodes"),
    ("fill", "Fill cells"),
]
CLOCK_PARTS = ("trunk", "taps", "leaves_clk", "leaves_tck", "gates", "dummies")

# Units by instance name. Synthesis keeps the hierarchy in the names of flops,
# macros and the clock gate. Every other cell is given the unit of the named
# cells that its outputs reach first (see unit_of_logic).
COLLAR = r"u_(?:pfb\.(?:hist|tap)_ram_\d|binbuf\.bin_ram|tone\.(?:state|sine|resamp)_ram)\.u_collar\..+"
UNITS = [
    (r"u_pfb\..+", "u_pfb"),
    (r"u_fft\..+", "u_fft"),
    (r"u_binbuf\..+", "u_binbuf"),
    (r"u_tone\..+", "u_tone"),
    (r"u_cfg\..+", "u_cfg"),
    (r"u_mbist\..+", "u_mbist"),
    (COLLAR, "SRAM collars"),
    (r"u_tap\..+", "u_tap"),
    (r"u_adc_in\..+", "u_adc_in"),
    (r"u_out\..+", "u_out"),
    (None, "Clock tree"),
    (r"u_clk_reset\..+|u_datapath_reset\..+", "Top-level logic"),
    (None, "Fill, tie and antenna cells"),
]
PHYSICAL = UNITS[-1][1]
TOP_LEVEL = "Top-level logic"
PHYSICAL_PARTS = ("ties", "antennas", "fill")

LOADS = [
    ("flop", "Flop clock pins"),
    ("macro", "Macro clock pins"),
    ("tree", "Clock tree cell inputs"),
    ("other", "Other pins"),
    ("wire", "Wire"),
]


def milliwatts(value, digits=2):
    text = f"{value * 1e3:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def read_power(path):
    power = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            raise ReadError(f"{path}: columns {reader.fieldnames}, expected {sorted(expected)}")
        for row in reader:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise ReadError(f"{path}: {row['instance']} total is not the sum of its parts")
            power[row["instance"]] = {"cell": row["cell"], "internal": values[0], "switching": values[1],
                                      "leakage": values[2], "total": values[3]}
    if not power:
        raise ReadError(f"{path}: no instances")
    return power


# Pass-through cells carry a clock on: buffers, inverters and clock gates
def kind_of(liberty, cell):
    entry = liberty.cells.get(cell)
    if entry is None:
        return None
    pins = entry["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if "clock_gating_integrated_cell" in entry["attributes"]:
        return "gate"
    if "ff" in entry["groups"] or "latch" in entry["groups"]:
        return "flop"
    if len(inputs) == 1 and len(outputs) == 1 and not entry["groups"] - {"pin", "leakage_power"}:
        return "buffer"
    return "logic"


def trace_clocks(layout, liberty):
    driven_by = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            cell = layout.components[instance]["cell"]
            if liberty.pin(cell, pin)["direction"] == "output":
                driven_by[net] = (instance, pin)

    tree = {}
    nets = {}
    for port in CLOCK_PORTS:
        port_nets = [net for net, connections in layout.nets.items() if ("PIN", port) in connections]
        if len(port_nets) != 1:
            raise ReadError(f"clock port {port} is on {len(port_nets)} nets")
        queue = [port_nets[0]]
        while queue:
            net = queue.pop()
            nets[net] = port
            for instance, pin in layout.nets[net]:
                if instance == "PIN" or (instance, pin) == driven_by.get(net):
                    continue
                cell = layout.components[instance]["cell"]
                kind = kind_of(liberty, cell)
                through = kind == "buffer" or (kind == "gate" and liberty.pin(cell, pin)["clock"])
                if not through:
                    continue
                if instance in tree:
                    raise ReadError(f"{instance} is reached twice in the clock tree")
                tree[instance] = {"root": port, "kind": kind, "outputs": []}
                for output, entry in liberty.cells[cell]["pins"].items():
                    if entry["direction"] == "output" and (instance, output) in net_of:
                        tree[instance]["outputs"].append(net_of[(instance, output)])
                        queue.append(net_of[(instance, output)])
    return tree, nets, driven_by


def classify(name, cell, liberty, macros, tree):
    if name in tree:
        node = tree[name]
        if name.startswith("clk_trunk"):
            return "trunk"
        if name.startswith("clk_tap"):
            return "taps"
        if node["kind"] == "gate":
            return "gates"
        if not node["outputs"]:
            return "dummies"
        return "leaves_clk" if node["root"] == "clk" else "leaves_tck"
    if name.startswith(("clk_trunk", "clk_tap")):
        raise ReadError(f"{name} is named as a trunk buffer but drives no clock net")
    if name in macros:
        return "macros"
    lowered = cell.lower()
    if "fill" in lowered or "decap" in lowered:
        return "fill"
    if "antenna" in lowered:
        return "antennas"
    if "tie" in lowered:
        return "ties"
    kind = kind_of(liberty, cell)
    if kind is None:
        raise ReadError(f"{name}: no Liberty cell {cell}")
    if kind in ("flop", "gate"):
        return "flops"
    return "logic"


def unit_of_name(name):
    if name.startswith("u_") and "." in name:
        hits = [unit for pattern, unit in UNITS if pattern and re.fullmatch(pattern, name)]
        # A collar cell also matches its unit, and the collar row takes it
        if "SRAM collars" in hits:
            return "SRAM collars"
        if len(hits) == 1:
            return hits[0]
    return None


# Give each unnamed cell the unit that most of the nearest named loads on its
# outputs belong to, walking back from flops, macros and output ports. Cells
# whose outputs reach nothing named take the unit of their inputs.
def unit_of_logic(layout, liberty, units, clock_nets, driven_by):
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    output_ports = set()
    for net, connections in layout.nets.items():
        if net in clock_nets:
            continue
        driver = driven_by.get(net)
        for instance, pin in connections:
            if instance == "PIN":
                if driver is not None:
                    output_ports.add(net)
                continue
            if (instance, pin) == driver:
                outputs[instance].append(net)
            else:
                inputs[instance].append(net)
    directions = {pin["name"]: pin["direction"] for pin in layout.pins}
    for net in list(output_ports):
        ports = [pin for instance, pin in layout.nets[net] if instance == "PIN"]
        if not any(directions.get(port) == "OUTPUT" for port in ports):
            output_ports.discard(net)

    labels = {instance: unit for instance, unit in units.items() if unit is not None}
    frontier = [(instance, unit) for instance, unit in labels.items() if unit != PHYSICAL]
    votes_for = defaultdict(lambda: defaultdict(int))
    for net in output_ports:
        votes_for[driven_by[net][0]][TOP_LEVEL] += 1
    pending = [instance for instance, unit in units.items() if unit is None]
    while True:
        votes = votes_for
        votes_for = defaultdict(lambda: defaultdict(int))
        for instance, unit in frontier:
            for net in inputs[instance]:
                driver = driven_by.get(net)
                if driver and driver[0] in units and driver[0] not in labels:
                    votes[driver[0]][unit] += 1
        frontier = []
        for instance, tally in votes.items():
            if instance in labels or instance not in units:
                continue
            unit = max(sorted(tally), key=lambda name: tally[name])
            labels[instance] = unit
            frontier.append((instance, unit))
        if not frontier:
            break

    # Forward from the drivers for cells that load nothing named
    changed = True
    while changed:
        changed = False
        for instance in pending:
            if instance in labels:
                continue
            tally = defaultdict(int)
            for net in inputs[instance]:
                driver = driven_by.get(net)
                if driver and driver[0] in labels:
                    tally[labels[driver[0]]] += 1
            if tally:
                labels[instance] = max(sorted(tally), key=lambda name: tally[name])
                changed = True
    missing = [instance for instance in pending if instance not in labels]
    if missing:
        raise ReadError(f"{len(missing)} cells reach no flop, macro or port, such as {sorted(missing)[0]}")
    return labels


def main():
    parser = argparse.ArgumentParser(description="Split the workload power into clock tree, macros, flops and logic, and by unit")
    parser.add_argument("--power", required=True, help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="parasitics at the corner of the power figures")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"power_split: reading {args.power}", flush=True)
    power = read_power(args.power)
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw"):
        if key not in figures:
            raise ReadError(f"{args.report}: no figure {key}")
    total_w = figures["power_mw"] * 1e-3

    print(f"power_split: reading {args.def_file}", flush=True)
    layout = Def(args.def_file, nets=True)
    liberty = Liberty(args.liberty)
    missing = sorted(set(layout.components) ^ set(power))
    if missing:
        raise ReadError(f"{len(missing)} instances are in only one of the DEF and the power table, "
                        f"such as {missing[0]}")

    tree, clock_nets, driven_by = trace_clocks(layout, liberty)
    print(f"power_split: {len(tree)} clock tree cells on {len(clock_nets)} clock nets", flush=True)

    macros = layout.macros()
    parts = defaultdict(lambda: defaultdict(float))
    part_of = {}
    for name, entry in power.items():
        part = classify(name, entry["cell"], liberty, macros, tree)
        part_of[name] = part
        for key in ("internal", "switching", "leakage", "total"):
            parts[part][key] += entry[key]
        parts[part]["count"] += 1

    # Units
    units = {}
    for name, part in part_of.items():
        if part in CLOCK_PARTS:
            continue
        if part in PHYSICAL_PARTS:
            units[name] = PHYSICAL
            continue
        units[name] = unit_of_name(name)
        if units[name] is None and part != "logic":
            raise ReadError(f"cannot attribute {part} instance {name} to a unit")
    units.update(unit_of_logic(layout, liberty, units, clock_nets, driven_by))
    for name, part in part_of.items():
        if part in CLOCK_PARTS:
            units[name] = "Clock tree"
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, entry in power.items():
        unit = units.get(name)
        if unit is None:
            raise ReadError(f"cannot attribute instance {name} to a unit")
        row = by_unit[unit]
        row["count"] += 1
        row["flops"] += part_of[name] == "flops"
        kind = {"macros": "macro", "flops": "flop"}.get(part_of[name], "other")
        row[kind] += entry["total"]
        row["total"] += entry["total"]
    unit_sum = sum(row["total"] for row in by_unit.values())
    print(f"power_split: {len(by_unit)} units add up to {unit_sum * 1e3:.3f} mW", flush=True)

    # Split each tree cell's switching power over the loads of the nets it drives
    wire = spef_wire_capacitance(args.spef, {net for net in clock_nets if net in driven_by})
    loads = defaultdict(float)
    load_pins = defaultdict(int)
    macro_clock = defaultdict(float)
    for instance, node in tree.items():
        switching = power[instance]["switching"]
        shares = defaultdict(float)
        targets = defaultdict(float)
        for net in node["outputs"]:
            shares["wire"] += wire[net]
            for sink, pin in layout.nets[net]:
                if sink == "PIN" or (sink, pin) == driven_by.get(net):
                    continue
                cell = layout.components[sink]["cell"]
                entry = liberty.pin(cell, pin)
                capacitance = entry["capacitance"] or 0.0
                if sink in tree:
                    load = "tree"
                elif sink in macros:
                    load = "macro" if entry["clock"] else "other"
                    if entry["clock"]:
                        targets[sink] += capacitance
                elif entry["clock"] and kind_of(liberty, cell) == "flop":
                    load = "flop"
                else:
                    load = "other"
                shares[load] += capacitance
                load_pins[load] += 1
        capacitance = sum(shares.values())
        if switching > 0 and capacitance <= 0:
            raise ReadError(f"{instance} switches {switching} W into no capacitance")
        for load, value in shares.items():
            loads[load] += switching * value / capacitance if capacitance else 0.0
        for sink, value in targets.items():
            macro_clock[sink] += switching * value / capacitance

    clock_total = sum(parts[part]["total"] for part in CLOCK_PARTS)
    clock_internal = sum(parts[part]["internal"] for part in CLOCK_PARTS)
    clock_leakage = sum(parts[part]["leakage"] for part in CLOCK_PARTS)
    clock_switching = sum(parts[part]["switching"] for part in CLOCK_PARTS)
    split_sum = sum(parts[part]["total"] for part, _ in PARTS)
    unknown = set(parts) - {part for part, _ in PARTS}
    if unknown:
        raise ReadError(f"parts without a row: {sorted(unknown)}")

    # Checks
    error = abs(split_sum - total_w) / total_w
    print(f"power_split: parts add up to {split_sum * 1e3:.3f} mW against sign-off's {total_w * 1e3:.3f} mW "
          f"({error * 100:.4f}%)", flush=True)
    if error > TOLERANCE:
        raise ReadError(f"the parts add up to {split_sum * 1e3:.3f} mW, not {total_w * 1e3:.3f} mW "
                        f"within {TOLERANCE * 100:.1f}%")
    load_sum = sum(loads.values())
    if abs(load_sum - clock_switching) > TOLERANCE * clock_switching:
        raise ReadError(f"the clock loads take {load_sum * 1e3:.3f} mW of {clock_switching * 1e3:.3f} mW switching")
    clock_figure = figures["clock_power_mw"] * 1e-3
    print(f"power_split: clock tree {clock_total * 1e3:.3f} mW, sign-off's clock group "
          f"{clock_figure * 1e3:.3f} mW", flush=True)

    # Report
    rows = []
    for part, label in PARTS:
        entry = parts[part]
        if entry["count"]:
            rows.append((label, f"{int(entry['count']):,}", milliwatts(entry["internal"]),
                         milliwatts(entry["switching"]), milliwatts(entry["leakage"]), milliwatts(entry["total"]),
                         f"{entry['total'] / total_w * 100:.1f}%"))
        # The subtotal follows the last clock part, even where that part is
        # empty (a tree without dummy loads)
        if part == CLOCK_PARTS[-1]:
            rows.append(("**Clock tree**", f"{int(sum(parts[p]['count'] for p in CLOCK_PARTS)):,}",
                         milliwatts(clock_internal), milliwatts(clock_switching), milliwatts(clock_leakage),
                         milliwatts(clock_total), f"{clock_total / total_w * 100:.1f}%"))
    rows.append(("**Total**", f"{len(power):,}", milliwatts(sum(p["internal"] for p in parts.values())),
                 milliwatts(sum(p["switching"] for p in parts.values())),
                 milliwatts(sum(p["leakage"] for p in parts.values())), milliwatts(split_sum), "100.0%"))

    unit_rows = []
    for _, unit in UNITS:
        row = by_unit.get(unit)
        if not row:
            continue
        label = f"``{unit}``" if unit.startswith("u_") else unit
        unit_rows.append((label, f"{int(row['count']):,}", f"{int(row['flops']):,}", milliwatts(row["macro"]),
                          milliwatts(row["flop"]), milliwatts(row["other"]), milliwatts(row["total"]),
                          f"{row['total'] / total_w * 100:.1f}%"))
    unknown_units = set(by_unit) - {unit for _, unit in UNITS}
    if unknown_units:
        raise ReadError(f"units without a row: {sorted(unknown_units)}")
    unit_rows.append(("**Total**", f"{int(sum(row['count'] for row in by_unit.values())):,}",
                      f"{int(sum(row['flops'] for row in by_unit.values())):,}",
                      milliwatts(sum(row["macro"] for row in by_unit.values())),
                      milliwatts(sum(row["flop"] for row in by_unit.values())),
                      milliwatts(sum(row["other"] for row in by_unit.values())), milliwatts(unit_sum), "100.0%"))

    clock_rows = [("Clock tree cells' own (internal)", "", milliwatts(clock_internal),
                   f"{clock_internal / clock_total * 100:.1f}%")]
    for load, label in LOADS:
        count = f"{load_pins[load]:,}" if load != "wire" else ""
        clock_rows.append((f"{label} (switching)", count, milliwatts(loads[load]),
                           f"{loads[load] / clock_total * 100:.1f}%"))
    clock_rows.append(("Leakage", "", milliwatts(clock_leakage), f"{clock_leakage / clock_total * 100:.1f}%"))
    clock_rows.append(("**Clock tree**", "", milliwatts(clock_total), "100.0%"))

    masters = defaultdict(lambda: defaultdict(float))
    for instance in tree:
        entry = power[instance]
        masters[entry["cell"]]["count"] += 1
        for key in ("internal", "total"):
            masters[entry["cell"]][key] += entry[key]
    master_rows = [(cell, f"{int(entry['count']):,}", milliwatts(entry["internal"]), milliwatts(entry["total"]))
                   for cell, entry in sorted(masters.items(), key=lambda item: -item[1]["total"])]

    macro_rows = []
    for name in sorted(macros):
        entry = power[name]
        macro_rows.append((f"``{name.removesuffix('.u_macro')}``", entry["cell"].removeprefix("RM_IHPSG13_"),
                           milliwatts(entry["internal"], 3), milliwatts(entry["switching"], 3),
                           milliwatts(entry["leakage"], 3), milliwatts(entry["total"], 3),
                           milliwatts(macro_clock[name], 3)))

    lines = [
        f".. Generated by scripts/power_split.py from {args.power}",
        f"   (run {args.run}), {args.def_file} (sha256 {fingerprint(args.def_file)})",
        f"   and {args.spef}. Rerun make power-split instead of editing.",
        "",
        f"Run {args.run}: sign-off's workload power is {total_w * 1e3:.2f} mW, of which its clock group is "
        f"{clock_figure * 1e3:.2f} mW. Every instance of the power table falls into exactly one part below.",
        "",
    ]
    lines += table(["Part", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                    "Share"], rows)
    lines += [""]
    lines += [
        "By unit, cells without a hierarchical name (all logic but the flops, the macros and the clock gate) "
        "count with the unit that most of the nearest flops, macros or output ports on their outputs belong "
        "to. Logic whose nearest loads are output ports counts as top-level logic, as do the two reset "
        "synchronizers of the top level.",
        "",
    ]
    lines += table(["Unit", "Instances", "Flops", "Macros (mW)", "Flops (mW)", "Other cells (mW)", "Total (mW)",
                    "Share"], unit_rows)
    lines += [
        "",
        "The clock tree's switching power is the charge of the nets that its cells drive. It is split over "
        "the loads of each net in proportion to their capacitance (pin capacitance from the Liberty, wire "
        "capacitance from the extracted parasitics). The flops' own clock-pin power is internal power of "
        "the flops and is counted under Flops, not here.",
        "",
    ]
    lines += table(["Clock tree power", "Pins", "Power (mW)", "Share"], clock_rows)
    lines += ["", "The clock tree cells by type, with their own (internal) power and their total:", ""]
    lines += table(["Cell", "Instances", "Internal (mW)", "Total (mW)"], master_rows)
    lines += [
        "",
        "A macro's internal power is its access energy. The Liberty puts it on the clock pin, with the "
        "enables as conditions, and gives an idle clock edge no energy. The last column is the clock tree "
        "power that charges the macro's clock pins, which is counted in the clock tree above.",
        "",
    ]
    lines += table(["Macro", "Cell", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                    "Clock pin charge (mW)"], macro_rows)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("") + 1:]))
    print(f"power_split: wrote {args.output}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        sys.exit(1)
