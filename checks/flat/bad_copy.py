#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# SPEF
def scale_spef(source, target, factor, net):
    """Copies a SPEF with the capacitance of one net, or of every net, multiplied by factor."""
    lines = Path(source).read_text().splitlines(keepends=True)
    if net is None:
        for index, line in enumerate(lines):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                lines[index] = f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n"
                Path(target).write_text("".join(lines))
                return f"every capacitance times {factor}"
        raise SystemExit(f"{source}: no *C_UNIT line")

    # The net is named through the name map where the file has one.
    key = net
    for line in lines:
        match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
        if match and match.group(2) == net:
            key = match.group(1)
            break

    inside = False
    in_caps = False
    found = False
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == key
            in_caps = False
            if inside:
                found = True
                lines[index] = f"*D_NET {key} {float(fields[2]) * factor:g}\n"
        elif inside and line.startswith("*CAP"):
            in_caps = True
        elif inside and line.startswith("*"):
            in_caps = False
            inside = not line.startswith("*END")
        elif in_caps and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[index] = " ".join(fields) + "\n"
    if not found:
        raise SystemExit(f"{source}: net {net} not found")
    Path(target).write_text("".join(lines))
    return f"net {net} ({key}) capacitance times {factor}"


# NETLIST
def drop_instance(source, target, pattern):
    """Copies a Verilog netlist without the first instance whose name matches pattern."""
    text = Path(source).read_text()
    for match in re.finditer(r"^ *(\S+) +(\\\S+ |\S+) *\(.*?\);\n", text, re.M | re.S):
        name = match.group(2).strip()
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        if re.search(pattern, name):
            Path(target).write_text(text[:match.start()] + text[match.end():])
            return f"instance {name} ({match.group(1)}) removed"
    raise SystemExit(f"{source}: no instance matches {pattern}")


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a SPEF or netlist for the flat checks.")
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("source")
    spef.add_argument("target")
    spef.add_argument("--factor", type=float, required=True)
    spef.add_argument("--net", help="the one net to scale; every net when left out")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--drop", required=True, help="regular expression on instance names")
    arguments = parser.parse_args()

    if arguments.command == "spef":
        print(scale_spef(arguments.source, arguments.target, arguments.factor, arguments.net))
    else:
        print(drop_instance(arguments.source, arguments.target, arguments.drop))
    return 0


if __name__ == "__main__":
    sys.exit(main())
