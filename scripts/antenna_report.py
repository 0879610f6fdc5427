"""Report and judge the strict antenna check's results (scripts/antenna_strict.sh).

Reads the KLayout report database that the check wrote, groups its items by
gate, gives each flagged gate its worst cumulative ratio, the first layer at
which it is over the limit and the instance that holds it (from the DEF and
the LEF sizes), and exits 1 if any gate is flagged. A report without the
deck's rule categories, or an item that can't be read, fails as well.

usage: python3 scripts/antenna_report.py LYRDB --def DEF --lef LEF... --report OUT
       python3 scripts/antenna_report.py LYRDB --expect LISTING --report OUT
With --expect (scripts/antenna_test_layout.py's listing), the flagged gates
must be exactly those inside the structures listed as flagged, and the exit
status says whether they are.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, ReadError, place, turned  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's name for the cumulative ratio that each rule judges
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
REQUIRED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS] +
            [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


class CheckError(Exception):
    pass


def read_lyrdb(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"{path}: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = (category.findtext("description") or "").strip()
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        raise CheckError(f"{path}: the report lacks the rules {', '.join(missing)}")
    items = []
    items_node = root.find("items")
    if items_node is None:
        raise CheckError(f"{path}: the report has no items section")
    top = (root.findtext("top-cell") or "").strip()
    for item in items_node.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or top).strip()
        if rule not in categories:
            raise CheckError(f"{path}: an item names the unknown rule {rule!r}")
        polygon, props = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                props[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text.split(": ", 1)[1])
                if not points:
                    raise CheckError(f"{path}: unreadable shape {text!r}")
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = (min(xs), min(ys), max(xs), max(ys))
            else:
                raise CheckError(f"{path}: unreadable value {text!r} in a {rule} item")
        if polygon is None:
            raise CheckError(f"{path}: a {rule} item has no shape")
        # A shape in a cell other than the top is in that cell's own frame
        items.append((rule, (cell if cell != top else "", polygon), props))
    return categories, items


def rule_limit(description):
    match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?$", description)
    return float(match.group(1)) if match else None


def gates(categories, items):
    """Flagged gates by shape: worst ratio, first rule over, rules"""
    found = {}
    for rule, polygon, props in items:
        layer = rule.split("_", 1)[1] if "_" in rule else None
        key = RATIO_KEYS.get(layer)
        if key is not None and key not in props:
            raise CheckError(f"a {rule} item lacks its ratio {key}")
        ratio = props.get(key) if key else None
        entry = found.setdefault(polygon, {"rules": [], "worst": None, "first": None})
        entry["rules"].append(rule)
        if ratio is not None:
            if entry["worst"] is None or ratio > entry["worst"][0]:
                entry["worst"] = (ratio, rule, rule_limit(categories[rule]))
        order = METALS + VIAS
        if entry["first"] is None or (layer in order and entry["first"] in order and
                                      order.index(layer) < order.index(entry["first"])):
            entry["first"] = layer or rule
    return found


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def holder(design, sizes, point):
    x, y = point
    best = None
    for name, item in design.components.items():
        size = sizes.get(item["cell"])
        if size is None or item["location"] is None:
            continue
        width, height = turned(size, item["orientation"])
        x0, y0 = item["location"]
        if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
            area = width * height
            if best is None or area < best[0]:
                best = (area, name, item["cell"])
    return (best[1], best[2]) if best else ("(no instance)", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--expect")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        categories, items = read_lyrdb(args.lyrdb)
        found = gates(categories, items)
        by_rule = {}
        for rule, _, _ in items:
            by_rule[rule] = by_rule.get(rule, 0) + 1
        lines.append(f"Strict antenna check of {args.lyrdb}")
        lines.append(f"{len(items)} items on {len(found)} gate shapes (a shape that the deck reports in a cell "
                     "other than the top stands for every placement of that cell)")
        for rule in sorted(by_rule):
            lines.append(f"  {rule}: {by_rule[rule]} items")

        design = sizes = None
        if args.def_path:
            design = Def(args.def_path)
            sizes = lef_sizes(args.lef)
            if not sizes:
                raise CheckError("no LEF sizes read: give the cells' LEF files with --lef")
        rows = []
        for polygon, entry in sorted(found.items(), key=lambda kv: -(kv[1]["worst"] or (0,))[0]):
            cell, box = polygon
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            ratio = f"{entry['worst'][0]:.1f} ({entry['worst'][1]}, limit {entry['worst'][2]:g})" \
                if entry["worst"] else "no ratio"
            where = ""
            if cell:
                where = f" in cell {cell}'s own frame, at each placement of it"
            elif design is not None:
                name, cell = holder(design, sizes, center)
                where = f" in {name} ({cell})" if cell else f" {name}"
            rows.append((center if not cell else None, f"  gate at ({center[0]:.3f}, {center[1]:.3f}) um{where}: worst {ratio}, "
                                 f"first over on {entry['first']}, {len(entry['rules'])} rules"))
        lines.append("Flagged gates, worst first:" if rows else "No gate is flagged.")
        lines.extend(row for _, row in rows)

        status = 1 if rows else 0
        if args.expect:
            expected = []
            with open(args.expect) as stream:
                for line in stream:
                    name, expect, *box = line.split("\t")
                    expected.append((name, expect, [float(v) for v in box]))
            status = 0
            for name, expect, (x1, y1, x2, y2) in expected:
                hits = [c for c, _ in rows if c and x1 <= c[0] <= x2 and y1 <= c[1] <= y2]
                ok = bool(hits) == (expect == "flagged")
                lines.append(f"Expected {name} {expect}: {'flagged' if hits else 'clean'} "
                             f"({'as expected' if ok else 'NOT as expected'})")
                status |= 0 if ok else 1
            outside = [c for c, _ in rows if not c or not any(x1 <= c[0] <= x2 and y1 <= c[1] <= y2
                                                     for _, _, (x1, y1, x2, y2) in expected)]
            if outside:
                lines.append(f"{len(outside)} flagged gates lie outside every listed structure")
                status = 1
            lines.append("PASS: the check flags what it must" if status == 0 else "FAIL")
        else:
            lines.append("PASS: no gate over its antenna limit" if status == 0 else
                         f"FAIL: {len(rows)} gate shapes over their antenna limit")
    except (CheckError, ReadError, OSError, ValueError) as error:
        lines.append(f"FAIL: {error}")
        status = 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
