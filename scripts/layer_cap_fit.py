#!/usr/bin/env python3
"""Capacitance per micron of routed wire on each layer, fitted to an extraction.

Reads a routed DEF (each signal net's wires by layer) and a SPEF of the same
layout (each net's total capacitance, coupling included), and fits
C_net = sum over layers of c_layer x length_layer + c_via x vias
by least squares over the signal nets that use the default wire rule. The
clock nets and nets on a non-default rule are left out, since their wires are
wider or spaced further apart. A net of the DEF missing from the SPEF, a line
that does not parse, or a layer with a negative fit fails the script.

Prints the fit, its residuals, and the Tcl lines for flow/layer_rc.tcl.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def def_wires(path):
    """{net: ({layer: length in um}, vias)} for routed signal nets on the default rule."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        sys.exit(f"{path}: no NETS section")
    body = text[start.end():text.index("END NETS", start.end())]
    nets = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if "NONDEFAULTRULE" in entry or "USE CLOCK" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        lengths, vias = dict.fromkeys(LAYERS, 0.0), 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in LAYERS:
                sys.exit(f"{path}: net {name}: no layer in {segment[:60]!r}")
            layer = tokens[0]
            points, index = [], 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    coords = tokens[index + 1:close]
                    if points and len(coords) >= 2:
                        x = points[-1][0] if coords[0] == "*" else int(coords[0])
                        y = points[-1][1] if coords[1] == "*" else int(coords[1])
                    else:
                        x, y = int(coords[0]), int(coords[1])
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 2
                elif token == "VIRTUAL":
                    index += 1
                else:
                    vias += 1
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        if sum(lengths.values()) > 0:
            nets[name] = (lengths, vias)
    return nets


def spef_caps(path):
    """{net: total capacitance in fF}"""
    caps, names, scale = {}, {}, None
    divider = "/"
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*") and names is not None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                if scale is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT")
                name = names.get(key, key)
                caps[name.replace("\\", "")] = float(total) * scale
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="corner scale on the SPEF's capacitance")
    parser.add_argument("--min-length", type=float, default=20.0, help="nets shorter than this (um) are left out")
    parser.add_argument("--no-vias", action="store_true",
                        help="fit no via term, so that the layers take the vias' share (the estimate has no via capacitance)")
    args = parser.parse_args()

    wires = def_wires(args.def_path)
    caps = spef_caps(args.spef)
    rows, targets = [], []
    missing = 0
    for name, (lengths, vias) in wires.items():
        if sum(lengths.values()) < args.min_length:
            continue
        key = name.replace("\\", "")
        if key not in caps:
            missing += 1
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        targets.append(caps[key] * args.scale)
    if missing:
        sys.exit(f"{missing} routed nets of the DEF are not in the SPEF")
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets to fit")
    matrix, target = numpy.array(rows), numpy.array(targets)
    used = [i for i in range(matrix.shape[1]) if matrix[:, i].sum() > 0]
    if args.no_vias:
        used = [i for i in used if i < len(LAYERS)]
    fit, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    values = dict(zip([(LAYERS + ["via"])[i] for i in used], fit))
    predicted = matrix[:, used] @ fit
    residual = (target - predicted) / target
    print(f"nets fitted: {len(rows)} (at least {args.min_length:.0f} um, default rule, signal)")
    for name in LAYERS + ["via"]:
        total = matrix[:, (LAYERS + ['via']).index(name)].sum()
        if name in values:
            unit = "fF a via" if name == "via" else "fF/um"
            print(f"  {name:10s} {values[name]:.4f} {unit}   ({total:,.0f} {'vias' if name == 'via' else 'um'})")
    print(f"relative residual: median {numpy.median(numpy.abs(residual)):.3f}, "
          f"mean {numpy.mean(residual):+.3f}, 90th percentile of |r| {numpy.percentile(numpy.abs(residual), 90):.3f}")
    negative = [name for name, value in values.items() if value < 0]
    if negative:
        sys.exit(f"negative capacitance fitted on {', '.join(negative)}")


if __name__ == "__main__":
    main()
