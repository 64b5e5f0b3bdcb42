#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def escaped(name):
    return "\\" + name + " "


def scope(name):
    """A lane's instance name as a path component, escaped where it is no plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else escaped(name)


def instance(text, prefix):
    match = re.search(r"^\s*\w+\s+\\(" + re.escape(prefix) + r"\S*)\s+\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"probes: no instance {prefix}* in the netlist")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's probes on the routed top's clock pins.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True, help="core clock pins with their nets and kinds")
    parser.add_argument("--lane-pattern", required=True, help="regular expression of the lane instances' whole names")
    parser.add_argument("--lane-count", type=int, required=True, help="lanes whose clock pins must be probed")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--list", type=Path, required=True, help="the probed pins, in probe order")
    args = parser.parse_args()

    text = args.netlist.read_text()
    rows = [line.split() for line in args.pins.read_text().splitlines() if line.strip()]
    if len(rows) < 1000 or any(len(row) != 3 or row[2] not in ("register", "gated", "gate") for row in rows):
        sys.exit(f"probes: {args.pins} does not hold the core clock pins")

    # One register pin a net stands for the others, which see the same
    # waveform delayed by their wire. Every clock gate's own pin is probed.
    chosen = {}
    for pin, net, kind in rows:
        if kind == "gate":
            chosen[pin] = (pin, kind)
        else:
            chosen.setdefault(net, (pin, kind))
    pins = [pin for pin, _ in sorted(chosen.values())]
    gated = "".join("1" if kind == "gated" else "0" for _, kind in reversed(sorted(chosen.values())))

    # CORE CLOCK PINS
    # A lane is a module instance in the simulation, so its own cells sit one
    # level down under their netlist names.
    paths = []
    lanes = set()
    for pin in pins:
        cell, _, port = pin.rpartition("/")
        lane, _, inside = cell.partition("/")
        if inside and re.fullmatch(args.lane_pattern, lane):
            lanes.add(lane)
            paths.append(f"switch_tb.dut.{scope(lane)}.{escaped(inside)}.{port}")
        else:
            paths.append(f"switch_tb.dut.{escaped(cell)}.{port}")
    if len(lanes) != args.lane_count:
        sys.exit(f"probes: clock pins in {len(lanes)} lanes ({' '.join(sorted(lanes))}), "
                 f"expected {args.lane_count}")

    # SELECT SYNCHRONIZERS
    select = {side: instance(text, f"u_clk_mux/u_select_{side}/stage1$") for side in "ab"}

    lines = ["package switch_probe_pkg;", f"  localparam int PIN_COUNT = {len(paths)};",
             f"  localparam bit [PIN_COUNT-1:0] GATED = {len(paths)}'b{gated};", "endpackage", "",
             "module switch_probes (",
             "  output wire [switch_probe_pkg::PIN_COUNT-1:0] pins,"]
    lines += [f"  output wire select_{kind}_{side}," for side in "ab" for kind in ("d", "clock")]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for side in "ab":
        lines.append(f"  assign select_d_{side} = switch_tb.dut.{escaped(select[side])}.D;")
        lines.append(f"  assign select_clock_{side} = switch_tb.dut.{escaped(select[side])}.CLK;")
    lines.append("")
    lines += [f"  assign pins[{index}] = {path};" for index, path in enumerate(paths)]
    lines += ["", "endmodule", ""]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    args.list.write_text("\n".join(pins) + "\n")
    print(f"probes: {len(pins)} of {len(rows)} core clock pins, one a net, in the top and in lanes "
          f"{' '.join(sorted(lanes))}, select synchronizers {select['a']} and {select['b']}")


if __name__ == "__main__":
    main()
