#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib


def read_def(path):
    """Return the die box and the placed blocks' boxes (in um) of a DEF."""
    units = 1000.0
    die = None
    components = []
    with open(path) as text:
        body = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", body)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", body, re.S | re.M)
    for entry in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1) if section else ""):
        components.append((entry.group(2), int(entry.group(3)) / units, int(entry.group(4)) / units,
                           entry.group(5)))
    return die, components


def read_sizes(lef_paths):
    """Return {master: (width, height, is_block)} of every macro in the LEF files."""
    sizes = {}
    for path in lef_paths:
        with open(path) as text:
            body = text.read()
        for macro in re.finditer(r"MACRO (\S+)(.*?)END \1", body, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            # Fill cells are left out, so that a routed layout shows its logic.
            if size and not re.search(r"CLASS CORE SPACER", macro.group(2)):
                block = re.search(r"CLASS BLOCK", macro.group(2)) is not None
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_congestion(path):
    """Return (overflow, box) of each congested gcell; the router writes no report without any."""
    boxes = []
    if path is None or not os.path.exists(path):
        return boxes
    with open(path) as text:
        body = text.read()
    for entry in re.finditer(r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", body):
        overflow = int(entry.group(2))
        boxes.append((overflow, *(float(entry.group(k)) for k in range(3, 7))))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report", help="the global router's congestion report, if any")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    boxes = read_congestion(args.report)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [[0x10, 0x10, 0x30] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height - int((y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale)))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = colour * (right - left)

    # Cell density in bins of four rows, from dark blue (empty) to white (full).
    bin_size = 15.12
    columns = int((die[2] - die[0]) / bin_size) + 1
    rows = int((die[3] - die[1]) / bin_size) + 1
    density = [[0.0] * columns for _ in range(rows)]
    for master, x, y, orient in components:
        if master in sizes and not sizes[master][2]:
            w, h = sizes[master][:2]
            density[int((y - die[1]) / bin_size)][int((x - die[0]) / bin_size)] += w * h
    for row in range(rows):
        for column in range(columns):
            share = min(1.0, density[row][column] / bin_size ** 2)
            if share > 0:
                level = int(0x30 + share * 0xA0)
                fill(die[0] + column * bin_size, die[1] + row * bin_size,
                     die[0] + (column + 1) * bin_size, die[1] + (row + 1) * bin_size, [level, level, 0x40 + level // 2])

    for master, x, y, orient in components:
        if master in sizes and sizes[master][2]:
            w, h = sizes[master][:2]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            fill(x, y, x + w, y + h, [0x50, 0x70, 0x50])
    # Overflow of one track is orange, two or more red.
    for overflow, x0, y0, x1, y1 in boxes:
        fill(x0, y0, x1, y1, [0xFF, 0x30, 0x20] if overflow >= 2 else [0xFF, 0xA0, 0x20])
    write_png(args.output, args.width, height, pixels)
    print(f"{len(boxes)} congested gcells, total overflow {sum(box[0] for box in boxes)}")


if __name__ == "__main__":
    main()
