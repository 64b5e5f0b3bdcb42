#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# RULES
# Cumulative metal and via ratios, each step with the property that holds its sum.
METAL_STEPS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_RULES = {}
for step, value in METAL_STEPS.items():
    RATIO_RULES[f"Ant.b_{step}"] = ("metal", value)
    RATIO_RULES[f"Ant.e_{step}"] = ("metal", value)
for step, value in VIA_STEPS.items():
    RATIO_RULES[f"Ant.d_{step}"] = ("via", value)
    RATIO_RULES[f"Ant.f_{step}"] = ("via", value)
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

LIMIT = re.compile(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
PROPERTY = re.compile(r"^\[#(\w+)\]\s+float:\s+(\S+)$")
SHAPE = re.compile(r"^(polygon|box|path|edge-pair|edge|text):\s+\((.*)\)")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")


class ReportError(Exception):
    pass


# REPORT DATABASE
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip()
        description = category.findtext("description", "")
        match = LIMIT.search(description)
        categories[name] = float(match.group(1)) if match else None
    expected = list(RATIO_RULES) + PLAIN_RULES
    missing = [name for name in expected if name not in categories]
    if missing:
        raise ReportError(f"{path} lacks the rules {', '.join(missing)}, so the deck did not finish")
    for name in RATIO_RULES:
        if categories[name] is None:
            raise ReportError(f"no limit in the description of {name}")

    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no item list")
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in categories:
            raise ReportError(f"an item names the unknown rule {rule!r}")
        cell = item.findtext("cell", "").strip()
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = SHAPE.match(text)
            if match and shape is None:
                shape = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
                continue
            raise ReportError(f"unparsed value {text!r} in an item of {rule}")
        if not shape:
            raise ReportError(f"an item of {rule} has no shape")
        found.append({"rule": rule, "cell": cell, "shape": shape, "values": values})
    return categories, found


# GATES
# A gate that breaks a ratio rule is listed once for every layer from the first one it breaks
# on, so the items are grouped by gate and each gate keeps its highest ratio.
def judge(categories, items, margin):
    gates = {}
    plain = {name: 0 for name in PLAIN_RULES}
    for item in items:
        rule = item["rule"]
        if rule not in RATIO_RULES:
            plain[rule] += 1
            continue
        family, value = RATIO_RULES[rule]
        if value not in item["values"]:
            raise ReportError(f"an item of {rule} lacks its ratio {value}")
        ratio = item["values"][value]
        key = (family, item["cell"], tuple(item["shape"]))
        gate = gates.get(key)
        if gate is None or ratio > gate["ratio"]:
            gates[key] = {"family": family, "rule": rule, "ratio": ratio, "limit": categories[rule],
                          "cell": item["cell"], "shape": item["shape"]}

    families = {}
    for family, first in (("metal", "Ant.b_Metal1"), ("via", "Ant.d_Via1")):
        members = [gate for gate in gates.values() if gate["family"] == family]
        families[family] = {
            "limit": categories[first],
            "over_limit": sum(1 for gate in members if gate["ratio"] > gate["limit"]),
            "over_margin": sum(1 for gate in members if gate["ratio"] > gate["limit"] * margin),
            "worst": max((gate["ratio"] for gate in members), default=None),
        }
    ranked = sorted(gates.values(), key=lambda gate: gate["ratio"] / gate["limit"], reverse=True)
    return families, plain, ranked


# LAYOUT LOOKUP
# The gate's centre is found among the placed instances of the level's DEF, and inside a
# hardened block, among those of the block's own DEF.
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "inputs": set()}
            elif name and words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not (units and die and components and nets):
            raise ReportError(f"{path} lacks its units, die area, components or nets")
        self.path = path
        self.scale = float(units.group(1))
        self.size = (int(die.group(3)) / self.scale, int(die.group(4)) / self.scale)
        self.instances = []
        placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
        for statement in components.group(1).split(";"):
            match = placed.search(statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.instances.append((name, master, int(x) / self.scale, int(y) / self.scale, orient))
        self.nets_text = nets.group(1)
        self.nets = None

    def find(self, x, y, masters, blocks):
        for name, master, left, bottom, orient in self.instances:
            if master in blocks:
                width, height = blocks[master].size
            elif master in masters and masters[master]["size"]:
                width, height = masters[master]["size"]
            else:
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if left <= x <= left + width and bottom <= y <= bottom + height:
                return name, master, left, bottom, orient, width, height
        return None

    def connections(self, instance):
        if self.nets is None:
            self.nets = self.nets_text.split(";\n")
        pins = {}
        escaped = re.escape(instance)
        pattern = re.compile(r"^\s*-\s+(\S+)(.*?)(?:\+|;)", re.S | re.M)
        for statement in self.nets:
            if instance not in statement:
                continue
            match = pattern.match(statement + ";")
            if not match:
                continue
            for pin in re.findall(r"\(\s*" + escaped + r"\s+(\S+)\s*\)", match.group(2)):
                pins[pin] = match.group(1)
        return pins


# Position inside a placed instance, for the DEF orientations
def local_point(x, y, left, bottom, orient, width, height):
    dx, dy = x - left, y - bottom
    return {
        "N": (dx, dy),
        "S": (width - dx, height - dy),
        "FN": (width - dx, dy),
        "FS": (dx, height - dy),
    }.get(orient)


def locate(gate, layouts, masters):
    xs = [point[0] for point in gate["shape"]]
    ys = [point[1] for point in gate["shape"]]
    x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    where = f"({x:.2f}, {y:.2f}) in {gate['cell']}"
    layout = layouts.get(gate["cell"])
    if layout is None:
        return where, None
    path = []
    while True:
        found = layout.find(x, y, masters, layouts)
        if found is None:
            return where, ("/".join(path) + " no instance") if path else "no instance"
        name, master, left, bottom, orient, width, height = found
        path.append(name)
        if master in layouts and master != gate["cell"]:
            point = local_point(x, y, left, bottom, orient, width, height)
            if point is None:
                return where, "/".join(path) + f" ({master}, orientation {orient})"
            x, y = point
            layout = layouts[master]
            continue
        inputs = masters.get(master, {}).get("inputs", set())
        pins = {pin: net for pin, net in layout.connections(name).items() if pin in inputs}
        nets = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        return where, f"{'/'.join(path)} ({master}) {nets}".rstrip()


def main():
    parser = argparse.ArgumentParser(description="Judge the strict antenna deck's report of one level.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--level", required=True, help="top cell of the GDS")
    parser.add_argument("--margin", type=float, default=1.1, help="share of each ratio limit that may stand")
    parser.add_argument("--def", dest="layout", type=Path, help="the level's routed DEF")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=DEF", help="a hardened block's DEF")
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--worst", type=int, default=8)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    try:
        categories, items = read_report(args.report)
        families, plain, ranked = judge(categories, items, args.margin)

        layouts = {}
        masters = {}
        if args.layout:
            masters = read_lef(args.lef)
            layouts[args.level] = Layout(args.layout)
            for block in args.block:
                cell, _, path = block.partition("=")
                layouts[cell] = Layout(path)
        worst = []
        for gate in ranked[:args.worst]:
            where, instance = locate(gate, layouts, masters)
            worst.append({"ratio": round(gate["ratio"], 1), "rule": gate["rule"], "at": where, "instance": instance})
    except (ReportError, OSError) as error:
        print(f"ANTENNA ERROR {args.level}: {error}")
        sys.exit(2)

    # SUMMARY
    metal = families["metal"]
    via = families["via"]
    print(f"antenna {args.level}: {len(items)} items, {len(ranked)} gates over a ratio limit")
    for family, figures in families.items():
        limit = figures["limit"]
        worst_ratio = f"under {limit:g}" if figures["worst"] is None else f"{figures['worst']:.1f}"
        print(f"  {family:5s} over {limit:g}: {figures['over_limit']}, over {limit * args.margin:g}: "
              f"{figures['over_margin']}, worst ratio {worst_ratio}")
    print("  other " + ", ".join(f"{name} {count}" for name, count in plain.items()))
    for gate in worst:
        print(f"  {gate['ratio']:8.1f} {gate['rule']:16s} {gate['at']}" + (f": {gate['instance']}" if gate["instance"] else ""))

    failed = metal["over_margin"] + via["over_margin"] + sum(plain.values())
    verdict = "FAIL" if failed else "PASS"
    if args.json:
        args.json.write_text(json.dumps({"level": args.level, "verdict": verdict, "items": len(items),
                                         "gates": len(ranked), "margin": args.margin, "families": families,
                                         "other_rules": plain, "worst": worst}, indent=1) + "\n")
    print(f"ANTENNA {verdict} {args.level}: {failed} over the margin or on another rule")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
