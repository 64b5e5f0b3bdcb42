#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Metal1 to TopMetal2 of SG13G2, with pin shapes on datatype 2 and drawn metal on datatype 0.
METALS = [8, 10, 30, 50, 67, 126, 134]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="rewritten in place")
    parser.add_argument("--pin-datatype", type=int, default=2)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The design's own pin shapes, in its top cell, that the merge left on the pin datatype alone
    # are drawn as metal too, so that the design rule check and a parent's wires see them. The
    # cells' layouts come from the kit and from the blocks' own GDS, and are left as they are.
    pins = 0
    added = 0
    for layer_number in METALS:
        pin_layer = layout.find_layer(layer_number, args.pin_datatype)
        if pin_layer is None:
            continue
        pin_region = db.Region(top.shapes(pin_layer)).merged()
        pins += pin_region.count()
        drawing_layer = layout.layer(layer_number, args.drawing_datatype)
        missing = pin_region - db.Region(top.shapes(drawing_layer))
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
            added += missing.count()

    if pins == 0:
        sys.exit(f"gds_pins: no pin shapes on datatype {args.pin_datatype} in {args.gds}")
    # The file is written again in any case, without the writer's timestamps, so that two
    # builds of one commit give the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    print(f"gds_pins: {pins} pin shapes, {added} added on datatype {args.drawing_datatype}")


if __name__ == "__main__":
    main()
