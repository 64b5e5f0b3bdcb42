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


def rewire(text, name, pin, net):
    # An escaped name ends at white space, so it keeps a space ahead of the parenthesis.
    body = instance_body(text, name)
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    pins, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda match: connection, body.group(1))
    if count != 1:
        sys.exit(f"break_mux: no {pin} pin on {name}")
    return text[:body.start(1)] + pins + text[body.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the routed top with a broken clock mux.")
    parser.add_argument("--fault", choices=("glitch", "no_reset"), required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()

    # GLITCH
    # Side B then opens and closes at pclk edges, whatever clk_b is doing and
    # whether or not side A has closed.
    if args.fault == "glitch":
        synchronizer = instance_body(text, "u_clk_mux/u_select_b/stage1$")
        select = re.search(r"\.D\(([^()]*)\)", synchronizer.group(1))
        if not select:
            sys.exit("break_mux: no D pin on the select synchronizer")
        broken = rewire(text, "u_clk_mux/u_gate_b", "B", select.group(1).strip())
        message = f"u_gate_b/B now on {select.group(1).strip()}, the select ahead of its synchronizer"

    # NO RESET
    # The enable of side A keeps its state through rst_n.
    else:
        tie = re.search(r"sg13g2_tiehi\s+\S+\s+\(\.L_HI\(([^()]+)\)\);", text)
        if not tie:
            sys.exit("break_mux: no tie-high cell in the netlist")
        broken = rewire(text, "u_clk_mux/enable_a$", "RESET_B", tie.group(1).strip())
        message = f"u_clk_mux/enable_a RESET_B now on {tie.group(1).strip()}, tied high"

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(broken)
    print(f"break_mux: {message}")


if __name__ == "__main__":
    main()
