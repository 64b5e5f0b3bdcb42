#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def instance_body(text, name):
    match = re.search(r"\\" + re.escape(name) + r"\S*\s+\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"break_mux: instance {name} not found")
    return match


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the routed top whose clock mux glitches.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    synchronizer = instance_body(text, "u_clk_mux/u_select_b/stage1$")
    select = re.search(r"\.D\(([^()]*)\)", synchronizer.group(1))
    if not select:
        sys.exit("break_mux: no D pin on the select synchronizer")

    # Side B then opens and closes at pclk edges, whatever clk_b is doing and
    # whether or not side A has closed.
    gate = instance_body(text, "u_clk_mux/u_gate_b")
    pins, count = re.subn(r"\.B\(([^()]*)\)", f".B({select.group(1)})", gate.group(1))
    if count != 1:
        sys.exit("break_mux: no B pin on u_gate_b")
    broken = text[:gate.start(1)] + pins + text[gate.end(1):]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(broken)
    print(f"break_mux: u_gate_b/B now on {select.group(1).strip()}, the select ahead of its synchronizer")


if __name__ == "__main__":
    main()
