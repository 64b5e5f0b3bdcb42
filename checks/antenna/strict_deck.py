#!/usr/bin/env python3
import argparse
import pathlib
import sys

# EDITS
# Each pair is (text in the kit's deck, its replacement), and each text must occur exactly once.
# The kit's deck joins every metal before it asks whether a gate's net reaches a diffusion, so a
# gate counts as protected even where only a higher metal reaches the driver or diode. The copy
# judges every gate against the limit without a diode, and drops a layer's area from the sum
# once the net, joined up to that layer, already reaches more than 0.16 um2 of diffusion.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)",
     "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def main():
    parser = argparse.ArgumentParser(description="Write the stricter copy of the kit's antenna deck.")
    parser.add_argument("kit_deck", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        text = args.kit_deck.read_text()
    except OSError as error:
        sys.exit(f"antenna deck: cannot read {args.kit_deck}: {error}")

    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            sys.exit(f"antenna deck: {old!r} occurs {found} times in {args.kit_deck}, not once")
        text = text.replace(old, new)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"antenna deck: {args.output} written from {args.kit_deck}, {len(EDITS)} edits")


if __name__ == "__main__":
    main()
