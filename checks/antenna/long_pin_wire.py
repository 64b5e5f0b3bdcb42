#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def main():
    parser = argparse.ArgumentParser(
        description="Copy a GDS with a long wire drawn from one pin, on the pin's own layer.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer of the pin")
    parser.add_argument("--length", type=float, default=600.0, help="um, drawn away from the pin's outer edge")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    labels = layout.find_layer(args.layer, LABEL_DATATYPE)
    pins = layout.find_layer(args.layer, PIN_DATATYPE)
    if labels is None or pins is None:
        sys.exit(f"long wire: {args.gds} has no pins or labels on layer {args.layer}")

    # PIN SHAPE
    spot = None
    for shape in top.shapes(labels).each():
        if shape.is_text() and shape.text_string == args.pin:
            spot = shape.text.trans.disp
    if spot is None:
        sys.exit(f"long wire: no label {args.pin} on layer {args.layer}")
    pin = None
    for shape in top.shapes(pins).each_overlapping(db.Box(spot, spot)):
        pin = shape.bbox()
    if pin is None:
        sys.exit(f"long wire: no pin shape under the label {args.pin}")

    # WIRE
    # Drawn outward from the nearest edge of the cell, as the top's route would arrive.
    length = int(round(args.length / layout.dbu))
    outline = top.bbox()
    if pin.left - outline.left <= outline.right - pin.right:
        wire = db.Box(pin.left - length, pin.bottom, pin.right, pin.top)
    else:
        wire = db.Box(pin.left, pin.bottom, pin.right + length, pin.top)
    top.shapes(layout.layer(args.layer, 0)).insert(wire)
    layout.write(args.output)
    area = wire.width() * wire.height() * layout.dbu ** 2
    print(f"long wire: {args.pin} on layer {args.layer}, {wire.to_s()} in dbu, {area:.1f} um2 added")


if __name__ == "__main__":
    main()
