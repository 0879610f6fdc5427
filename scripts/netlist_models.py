#!/usr/bin/env python3
"""Gate-level simulation support: cell models and scan chain tracing."""

import argparse
import glob
import os
import re
import sys

CLOCK_TO_Q_NS = 0.1

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(match.group(kind))
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(tokens):
    """Name of a scalar connection, or None for a bus, a constant or nothing."""
    if not tokens:
        return None
    if tokens[0] == "{" or "'" in tokens[0] or tokens[0][0].isdigit():
        return None
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


class Netlist:
    def __init__(self, path):
        self.top = None
        self.instances = {}
        self.aliases = {}
        self.cells = set()
        with open(path) as handle:
            tokens = tokenize(handle.read())
        for statement in split_statements(tokens):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                if self.top is None:
                    self.top = statement[1]
                continue
            if head == "endmodule":
                continue
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                equal = statement.index("=")
                left = net_name(statement[1:equal])
                right = net_name(statement[equal + 1:])
                if left and right:
                    self.aliases[left] = right
                continue
            self.add_instance(statement)

    def add_instance(self, statement):
        cell, name = statement[0], statement[1]
        if name == "#":
            raise SyntaxError(f"parameterized instance of {cell} is not supported")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = statement[start:end]
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        self.cells.add(cell)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# Cell models

def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    return {
        "cells": os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "primitives": os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "memories": os.path.join(library, "sg13g2_sram", "verilog"),
        "lefs": sorted(glob.glob(os.path.join(flow, "platforms", "ihp-sg13g2", "lef", "*.lef"))),
    }


def simulation_cells(source):
    """The kit's cell models without specify blocks, with a clock-to-output delay.

    Icarus rejects the models' edge-sensitive ifnone paths, so the specify
    blocks go, and with them the timing checks that drive the delayed_*
    nets; those become plain copies of their pins. A small delay on every
    register output keeps data from racing through a zero-delay clock tree.
    """
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)

    def copy_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        copies = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
        return match.group(0) + copies

    text = re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", copy_delayed, text, flags=re.MULTILINE)
    text = re.sub(r"^(\s*)buf\s*\((Q|Q_N)\s*,", rf"\1buf #({CLOCK_TO_Q_NS}) (\2,", text, flags=re.MULTILINE)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE))
    return text, modules


def memory_stub(path, name):
    """A macro with its kit model's ports and every output unknown."""
    with open(path) as handle:
        text = handle.read()
    header = text.split("`ifdef", 1)[0]
    ports = re.search(rf"module\s+{name}\s*\((.*?)\);", header, flags=re.DOTALL).group(1)
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, flags=re.MULTILINE)
    lines = [f"module {name} ({' '.join(ports.split())});"]
    for direction, width, port in declarations:
        lines.append(f"  {direction} {width} {port};".replace("  ;", ";"))
        if direction == "output":
            bits = 1
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = abs(high - low) + 1
            lines.append(f"  assign {port} = {{{bits}{{1'bx}}}};")
    lines.append("endmodule")
    return "\n".join(lines)


def lef_stub(lefs, name):
    """A cell from its LEF pins, outputs unknown, or None if no LEF has it."""
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$",
                          text, flags=re.MULTILINE | re.DOTALL)
        if not match:
            continue
        pins = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1),
                               flags=re.MULTILINE | re.DOTALL):
            body = pin.group(2)
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            pins.append((pin.group(1), (direction.group(1) if direction else "INPUT").lower()))
        lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
            if direction == "output":
                lines.append(f"  assign {pin} = 1'bx;")
        lines.append("endmodule")
        return "\n".join(lines)
    return None


def write_models(netlist_path, folder):
    paths = kit_paths()
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(netlist_path)
    print(f"Netlist {netlist_path}: top {netlist.top}, {len(netlist.instances)} instances, "
          f"{len(netlist.cells)} cell types")

    cells, modules = simulation_cells(paths["cells"])
    cells_path = os.path.join(folder, "sg13g2_stdcell_sim.v")
    with open(cells_path, "w") as handle:
        handle.write(cells)

    stubs = []
    missing = []
    for cell in sorted(netlist.cells - modules):
        memory = os.path.join(paths["memories"], f"{cell}.v")
        if os.path.exists(memory):
            stubs.append(memory_stub(memory, cell))
            print(f"Stub for {cell} from its kit model, outputs unknown")
            continue
        stub = lef_stub(paths["lefs"], cell)
        if stub:
            stubs.append(stub)
            print(f"Stub for {cell} from its LEF, outputs unknown")
            continue
        missing.append(cell)
    if missing:
        print(f"ERROR: no model for {', '.join(missing)}")
        return 1

    stubs_path = os.path.join(folder, "stubs.v")
    with open(stubs_path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n\n".join(stubs) + "\n")
    with open(os.path.join(folder, "models.f"), "w") as handle:
        handle.write("\n".join([paths["primitives"], cells_path, stubs_path]) + "\n")
    print(f"Models in {folder}")
    return 0


# Scan chains

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def trace_chains(netlist, count):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, connection in pins.items():
            net = net_name(connection)
            if net is not None and pin not in ("Q", "Q_N", "X", "Y", "GCLK"):
                loads.setdefault(netlist.resolve(net), []).append((name, pin))

    def scan_loads(net):
        """Scan inputs behind a net, through buffers and inverters."""
        found = []
        pending = [(netlist.resolve(net), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if pin == "SCD":
                    found.append((name, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = net_name(pins.get("X") or pins.get("Y") or [])
                    if output:
                        pending.append((netlist.resolve(output), inversions + bool(INVERTER.match(cell))))
        return found

    chains = []
    for bit in range(count):
        net = f"scan_in[{bit}]"
        flops = []
        inversions = 0
        problem = None
        seen = set()
        while True:
            found = scan_loads(net)
            if not found:
                break
            if len(found) > 1:
                problem = f"branches to {len(found)} scan inputs after position {len(flops)}"
                break
            name, step = found[0]
            if name in seen:
                problem = f"loops back to {name}"
                break
            seen.add(name)
            flops.append(name)
            inversions += step
            output = net_name(netlist.instances[name][1].get("Q", []))
            if output is None:
                problem = f"{name} has no Q net"
                break
            net = output
        chains.append({"flops": flops, "inversions": inversions, "problem": problem})
    return chains


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+(clk|tck)\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def check_chains(netlist_path, report_path, count, plusargs_path):
    netlist = Netlist(netlist_path)
    chains = trace_chains(netlist, count)
    report = read_report(report_path)
    failed = False
    if sorted(report) != list(range(count)):
        print(f"ERROR: {report_path} lists chains {sorted(report)}, expected 0 to {count - 1}")
        return 1

    print(f"{'chain':>5}  {'domain':6}  {'report':>6}  {'netlist':>7}  first flop, last flop")
    scan_flops = sum(1 for cell, pins in netlist.instances.values() if "SCD" in pins)
    traced = 0
    for bit, chain in enumerate(chains):
        domain, length = report[bit]
        flops = chain["flops"]
        traced += len(flops)
        ends = f"{flops[0]}, {flops[-1]}" if flops else "-"
        print(f"{bit:5d}  {domain:6}  {length:6d}  {len(flops):7d}  {ends}")
        if chain["problem"]:
            print(f"ERROR: chain {bit} {chain['problem']}")
            failed = True
        if len(flops) != length:
            print(f"ERROR: chain {bit} holds {len(flops)} flops in the netlist, the stitch report says {length}")
            failed = True
        if chain["inversions"] % 2:
            print(f"ERROR: chain {bit} inverts its data")
            failed = True
    if traced != scan_flops:
        print(f"ERROR: the chains hold {traced} of {scan_flops} scan flops")
        failed = True
    else:
        print(f"The chains hold all {scan_flops} scan flops")

    with open(plusargs_path, "w") as handle:
        for bit in range(count):
            handle.write(f"+length{bit}={report[bit][1]}\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write the cell models and stubs for a netlist")
    models.add_argument("netlist")
    models.add_argument("folder")
    chains = commands.add_parser("chains", help="trace the scan chains and compare them with the stitch report")
    chains.add_argument("netlist")
    chains.add_argument("report")
    chains.add_argument("plusargs")
    chains.add_argument("--count", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.command == "models":
        return write_models(arguments.netlist, arguments.folder)
    return check_chains(arguments.netlist, arguments.report, arguments.count, arguments.plusargs)


if __name__ == "__main__":
    sys.exit(main())
