#!/usr/bin/env python3
"""Worst setup and hold path of every mode and corner in a sign-off folder's timing reports."""
import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.S | re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_")


def paths(report):
    text = report.read_text()
    found = [(float(slack), SUFFIX.sub("", start), SUFFIX.sub("", end)) for start, end, slack in PATH.findall(text)]
    if text.count("Startpoint:") != len(found):
        sys.exit(f"worst_paths: {report} holds {text.count('Startpoint:')} paths, {len(found)} read")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="+", help="LEVEL=FOLDER, a sign-off output folder")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    arguments = parser.parse_args()

    rows = []
    for entry in arguments.signoff:
        level, folder = entry.split("=", 1)
        timing = pathlib.Path(folder) / "timing"
        corners = sorted(path for path in timing.glob("*/*") if path.is_dir())
        if not corners:
            sys.exit(f"worst_paths: no timing reports in {timing}")
        for corner in corners:
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = corner / name
                if not report.exists():
                    sys.exit(f"worst_paths: {report} is missing")
                found = paths(report)
                if not found:
                    sys.exit(f"worst_paths: no path in {report}")
                slack, start, end = found[0]
                rows.append((level, corner.parent.name, corner.name.split("_")[0], check, slack, start, end))

    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [("level", "mode", "corner", "check", "slack (ns)", "path")] + rows:
            level, mode, corner, check, slack, *ends = row
            path = f"{ends[0]} to {ends[1]}" if len(ends) == 2 else ends[0]
            slack = f"{slack:+.3f}" if isinstance(slack, float) else slack
            print("\n".join([f"   * - {level}"] + [f"     - {cell}" for cell in (mode, corner, check, slack, path)]))
    else:
        for level, mode, corner, check, slack, start, end in rows:
            print(f"{level:10} {mode:10} {corner:5} {check:5} {slack:+8.3f}  {start} to {end}")


if __name__ == "__main__":
    main()
