#!/usr/bin/env python3
import argparse
import fnmatch

import klayout.db as db
import klayout.lay as lay

# SG13G2 routing layers (GDS layer, drawing datatype) and their colours, lowest first
ROUTING = [
    ("Metal2", 10, 0xd08030),
    ("Metal3", 30, 0x40a040),
    ("Metal4", 50, 0x4070e0),
    ("Metal5", 67, 0xc050c0),
    ("TopMetal1", 126, 0xd0d0d0),
]
OUTLINE = (1000, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_*", "ec_lane"])
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()

    # The top cell's own wires, and an outline of each macro, in a layout of their own. The
    # standard cells are left out, so that the wiring between the macros shows.
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    for _, number, _ in ROUTING:
        source_layer = source.find_layer(number, 0)
        if source_layer is not None:
            cell.shapes(picture.layer(number, 0)).insert(top.shapes(source_layer))
    outline_layer = picture.layer(*OUTLINE)
    macros = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.macros):
            box = instance.bbox()
            cell.shapes(outline_layer).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                      db.Point(box.right, box.bottom), box.p1],
                                                     int(8 / source.dbu)))
            macros += 1
    if macros == 0:
        raise SystemExit(f"routed_picture: no macro matches {args.macros} in {args.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, number, colour in ROUTING + [("outline", OUTLINE[0], 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"routed_picture: {macros} macros outlined, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
