#!/usr/bin/env python3
"""Lists the worst setup and hold endpoints of each mode and corner from sign-off's timing reports."""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")


def read_paths(report):
    paths = []
    path = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "end": None, "group": "", "arrival": [], "slack": None, "open": True}
            paths.append(path)
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            path["open"] = False
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line).group(1))
        elif path["open"]:
            match = ROW.match(line)
            if match:
                delay, _, pin, cell = match.groups()
                path["arrival"].append((pin, cell, float(delay)))
    if any(p["slack"] is None or p["end"] is None for p in paths):
        sys.exit(f"worst_paths: unparsed path in {report}")

    # The data path begins at the startpoint's own pin, after the launching clock's tree.
    for path in paths:
        rows = path.pop("arrival")
        first = next((i for i, row in enumerate(rows)
                      if row[0] == path["start"] or row[0].startswith(path["start"] + "/")), 0)
        path["rows"] = rows[first:]
        del path["open"]
    return paths


def unit(name):
    parts = name.split("/")
    if parts[0].startswith("u_lane"):
        return "ec_lane (" + parts[0] + ")"
    if len(parts) == 1:
        return "port" if "$" not in name else "own register"
    return "/".join(parts[:2]) if parts[0] == "u_live" and len(parts) > 2 else parts[0]


def binding(path, side):
    rows = path["rows"]
    total = sum(delay for _, _, delay in rows) or 1e-9
    padding = sum(delay for pin, _, delay in rows if pin.startswith("hold") or "_hold" in pin)
    cells = [row for row in rows if "/" in row[0]]
    macro_start = bool(rows) and rows[0][1].startswith("RM_IHPSG13")
    macro_end = bool(rows) and rows[-1][1].startswith("RM_IHPSG13")
    macro = macro_start
    lane = any(pin.startswith("u_lane") and pin.count("/") == 1 for pin, _, _ in rows)
    if side == "hold":
        if macro_end:
            return f"SRAM input hold time, met with {padding:.2f} ns of padding"
        if padding / total > 0.3:
            return f"hold padding ({padding:.2f} of {total:.2f} ns)"
        if macro:
            return "SRAM clock-to-output"
        return f"short path, {len(cells)} cells"
    if padding / total > 0.3:
        return f"hold padding ({padding:.2f} of {total:.2f} ns)"
    if macro:
        return "SRAM clock-to-output"
    if lane:
        return "lane port and wire along the stack"
    if len(cells) >= 20:
        return f"logic depth ({len(cells)} cells)"
    return f"wire and fanout ({len(cells)} cells)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="sign-off's timing folder of one design")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    modes = sorted(p for p in args.timing.iterdir() if p.is_dir())
    if not modes:
        sys.exit(f"worst_paths: no mode folders in {args.timing}")
    for mode in modes:
        for corner in sorted(p for p in mode.iterdir() if p.is_dir()):
            for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = corner / name
                if not report.exists():
                    continue
                paths = sorted(read_paths(report), key=lambda p: p["slack"])
                if not paths:
                    sys.exit(f"worst_paths: no paths in {report}")
                print(f"{mode.name} {corner.name} {side}")
                for path in paths[: args.count]:
                    print(f"  {path['slack']:+.3f}  {path['start']} -> {path['end']}  [{path['group']}]"
                          f"  unit {unit(path['end']) if unit(path['end']) != 'port' else unit(path['start'])}  binds: {binding(path, side)}")


if __name__ == "__main__":
    main()
