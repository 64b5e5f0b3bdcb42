#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def read_cell_report(path):
    """Return {cell: (count, area)} from a flat cell-usage report."""
    cells = {}
    line_pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = line_pattern.match(line)
            if match and match.group(3) != "cells":
                cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit(f"outline: no cells read from {path}")
    return cells


def split_areas(cells):
    macro_area = sum(area for name, (_, area) in cells.items() if name.startswith("RM_IHPSG13"))
    lane_count = sum(count for name, (count, _) in cells.items() if name == "ec_lane")
    std_area = sum(area for name, (_, area) in cells.items()
                   if not name.startswith("RM_IHPSG13") and name != "ec_lane")
    std_count = sum(count for name, (count, _) in cells.items()
                    if not name.startswith("RM_IHPSG13") and name != "ec_lane")
    return std_count, std_area, macro_area, lane_count


def macro_size(path):
    """Width and height of the one macro in a LEF file."""
    with open(path) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
    if not match:
        sys.exit(f"outline: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def die_height(path):
    with open(path) as outline:
        match = re.search(r"^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)", outline.read(), re.M)
    if not match:
        sys.exit(f"outline: no DIE_AREA in {path}")
    return float(match.group(4)) - float(match.group(2))


def write_outline(path, die, core, notes):
    with open(path, "w") as out:
        for note in notes:
            out.write(f"# {note}\n")
        out.write("export DIE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*die))
        out.write("export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*core))


def lane_outline(args):
    count, std_area, bank_area, _ = split_areas(read_cell_report(args.cells))
    core_width = snap_up(macro_size(args.bank_lef)[0] + 2 * args.bank_side, SITE_WIDTH)
    core_area = (std_area + bank_area) / args.utilization
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    margin_x = 10 * SITE_WIDTH
    margin_y = ROW_HEIGHT
    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    utilization = (std_area + bank_area) / (core_width * core_height)
    notes = [
        f"lane cells {count}, cell area {std_area:.1f} um2, bank {bank_area:.1f} um2",
        f"core {core_width:.2f} x {core_height:.2f} um at {100 * utilization:.1f}% starting utilization",
        f"outline {die[2]:.2f} x {die[3]:.2f} um",
    ]
    write_outline(args.output, die, core, notes)
    print("\n".join(notes))


def top_outline(args):
    count, std_area, sram_area, lane_count = split_areas(read_cell_report(args.cells))
    lane_count_cells, lane_std, lane_bank, _ = split_areas(read_cell_report(args.lane_cells))
    lanes = args.lanes
    if lane_count and lane_count != lanes:
        sys.exit(f"outline: netlist has {lane_count} lanes, {lanes} were asked for")
    counted = std_area + sram_area + lanes * (lane_std + lane_bank)
    core_area = counted / args.utilization

    # Die is width x 1.5 width; the core sits a margin inside on every side.
    margin = args.margin
    width = (5 * margin + math.sqrt(25 * margin ** 2 - 6 * (4 * margin ** 2 - core_area))) / 3
    width = snap_up(width - 2 * margin, SITE_WIDTH) + 2 * margin

    # The east column stacks the lanes from the south edge. With the capture RAMs in it (capture),
    # they stand against the north edge with the delay line between, one channel apart at least.
    # With the capture RAMs in the west strip (delay), the delay line tops the lanes over its own
    # wider channel, with one channel above it.
    column = None
    if args.lane_outline and args.delay_lef and (args.capture_lef or args.column == "delay"):
        lane_height = die_height(args.lane_outline)
        delay_height = macro_size(args.delay_lef)[1]
        if args.column == "capture":
            capture_height = macro_size(args.capture_lef)[1]
            column = lanes * lane_height + (lanes + 1) * args.channel + delay_height + capture_height
        else:
            column = lanes * lane_height + lanes * args.channel + args.delay_channel + delay_height

    # Rows start on a whole number of rows from the die's edge, as the floorplan snaps them,
    # so the width grows a site at a time until the rows hold the counted area and the column.
    margin_y = snap_up(margin, ROW_HEIGHT)
    area_width = None
    while True:
        height = round(1.5 * width / GRID) * GRID
        core_width = width - 2 * margin
        core_height = snap_down(height - 2 * margin_y, ROW_HEIGHT)
        if core_width * core_height >= core_area:
            area_width = area_width or width
            if column is None or core_height >= column + ROW_HEIGHT:
                break
        width += SITE_WIDTH
    die = (0.0, 0.0, width, height)
    core = (margin, margin_y, margin + core_width, margin_y + core_height)
    utilization = counted / (core_width * core_height)

    notes = [
        f"top cells {count}, cell area {std_area:.1f} um2, SRAMs {sram_area:.1f} um2",
        f"{lanes} lanes of {lane_count_cells} cells, {lane_std:.1f} um2 of cells and {lane_bank:.1f} um2 of bank each",
        f"counted area {counted:.1f} um2 at {100 * args.utilization:.0f}% gives {core_area:.1f} um2 of core",
        f"die {width:.2f} x {height:.2f} um, core {core_width:.2f} x {core_height:.2f} um "
        f"at {100 * utilization:.1f}% starting utilization",
        f"all cells as placed {count + lanes * lane_count_cells}",
    ]
    if column is not None:
        binds = "the cell area sets the die" if width == area_width else \
            f"the column sets the die, {width - area_width:.2f} um wider than the cell area needs"
        notes.append(f"east column ({args.column}) {column:.1f} um high with {args.channel:g} um channels, {lanes} lanes of "
                     f"{lane_height:.2f} um: {core_height - column:.1f} um to spare around the delay line, {binds}")
    write_outline(args.output, die, core, notes)
    print("\n".join(notes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--cells", required=True, help="flat cell report of this level")
    parser.add_argument("--lane-cells", help="flat cell report of the lane")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--bank-lef", help="the bank's LEF, for the lane's width")
    parser.add_argument("--lane-outline", help="the lane's outline, for the east column")
    parser.add_argument("--capture-lef", help="a capture RAM's LEF, for the east column")
    parser.add_argument("--delay-lef", help="the delay line's LEF, for the east column")
    parser.add_argument("--channel", type=float, default=40.0, help="least channel between macros in the column")
    parser.add_argument("--column", choices=["capture", "delay"], default="capture",
                        help="what tops the lane stack in the east column: the capture RAMs over the delay line, "
                             "or the delay line alone")
    parser.add_argument("--delay-channel", type=float, default=110.0, help="channel under the delay line (column delay)")
    parser.add_argument("--bank-side", type=float, default=7.68)
    parser.add_argument("--margin", type=float, default=9.6)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.level == "lane":
        if not args.bank_lef:
            parser.error("lane needs --bank-lef")
        lane_outline(args)
    else:
        if not args.lane_cells:
            parser.error("top needs --lane-cells")
        top_outline(args)


if __name__ == "__main__":
    main()
