#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \$sdc_dir (\S+)\]\s*$")


def inline(path, seen):
    """Returns the file's lines with every neighbour that it sources put in its place."""
    if path in seen:
        sys.exit(f"flatten: {path} sources itself through {' '.join(str(name) for name in seen)}")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if match:
            neighbour = path.parent / match.group(1)
            if not neighbour.is_file():
                sys.exit(f"flatten: {path}:{number} sources {neighbour}, which is missing")
            lines.append(f"# {match.group(1)}")
            lines.extend(inline(neighbour, seen + [path]))
            continue
        if re.match(r"^\s*source\b", line):
            sys.exit(f"flatten: {path}:{number} sources a file in a form not understood: {line.strip()}")
        if line.rstrip().endswith("\\"):
            sys.exit(f"flatten: {path}:{number} continues on the next line, which is not handled")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a mode's constraints as one file.")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    lines = inline(arguments.sdc.resolve(), [])

    # The sourced files found their neighbours by this variable, which no line needs now.
    lines = [line for line in lines if not re.match(r"^\s*set sdc_dir\b", line)]
    if any("sdc_dir" in line for line in lines):
        sys.exit(f"flatten: {arguments.sdc} still uses sdc_dir after inlining")

    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"flatten: {arguments.sdc.name} to {arguments.output} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
