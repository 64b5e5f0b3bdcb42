#!/usr/bin/env python3
"""Draws a routed top with its spare cells marked: every spare, the used ones, and new wires."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

BLOCKS = ("RM_IHPSG13_", "ec_lane")
LAYERS = {                     # picture layer: (colour, name)
    1: (0xb0b0b0, "macros"),
    2: (0x3070e0, "spare cells"),
    3: (0xe02020, "used spares"),
    4: (0xe02020, "new wires"),
}


def read_def(path, net_pattern):
    """Components with their places and sizes unknown, and the routed points of matching nets."""
    units = 1000
    components = {}
    wires = []
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    die = re.search(r"DIESIZE|DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            placed = statement.find("PLACED") if "PLACED" in statement else statement.find("FIXED")
            point = re.search(r"\( (-?\d+) (-?\d+) \)", statement[placed:]) if placed >= 0 else None
            if point:
                components[words[1]] = (words[2], int(point.group(1)), int(point.group(2)))
        if section == "NETS" and words[:1] == ["-"] and re.fullmatch(net_pattern, words[1]):
            for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                points = []
                last = None
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                if len(points) >= 2:
                    wires.append(points)
    return units, (int(die.group(1)), int(die.group(2)), int(die.group(3)), int(die.group(4))), components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--used", help="the ECO's table of used spares")
    parser.add_argument("--nets", default="rev2_.*", help="new nets, as a regular expression")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that give the macros' sizes")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))

    units, die, components, wires = read_def(args.def_file, args.nets)
    used = set()
    if args.used:
        for line in open(args.used):
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[-2])

    picture = db.Layout()
    picture.dbu = 1.0 / units
    cell = picture.create_cell("picture")
    layer = {number: picture.layer(number, 0) for number in LAYERS}
    cell.shapes(layer[1]).insert(db.Path([db.Point(die[0], die[1]), db.Point(die[0], die[3]), db.Point(die[2], die[3]),
                                          db.Point(die[2], die[1]), db.Point(die[0], die[1])], 4 * units))
    marker = 6 * units
    spares = 0
    for name, (master, x, y) in components.items():
        if master.startswith(BLOCKS):
            if master in sizes:
                width, height = (round(size * units) for size in sizes[master])
                cell.shapes(layer[1]).insert(db.Path([db.Point(x, y), db.Point(x, y + height), db.Point(x + width, y + height),
                                                      db.Point(x + width, y), db.Point(x, y)], 4 * units))
            continue
        if name.startswith("spare_"):
            spares += 1
            target = 3 if name in used else 2
            cell.shapes(layer[target]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))
    if spares == 0:
        raise SystemExit(f"spare_picture: no spare cell in {args.def_file}")
    missing = used - set(components)
    if missing:
        raise SystemExit(f"spare_picture: {len(missing)} used spares are not in the layout, such as {sorted(missing)[0]}")
    for points in wires:
        cell.shapes(layer[4]).insert(db.Path([db.Point(*point) for point in points], 3 * units))
    if args.used and not wires:
        raise SystemExit(f"spare_picture: no routed net matches {args.nets}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, (colour, name) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"spare_picture: {spares} spares, {len(used)} used, {len(wires)} new wire segments")


if __name__ == "__main__":
    main()
