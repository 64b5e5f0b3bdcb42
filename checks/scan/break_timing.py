#!/usr/bin/env python3
import argparse
import json
import re
import sys

import scan_chains


def sdf_name(name):
    """Escapes an instance name as the timer writes it with the divider /."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Copies a layout's SDF with the timing of one scan link broken.")
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="netlist of the module whose chain is broken")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block on the chains, left as a black box here")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--mode", choices=("hold-limit", "late-clock"), required=True,
                        help="raise the flop's hold limit on SCD, or delay the clock at its CLK pin")
    parser.add_argument("--delay", type=float, required=True, help="ns")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True, help="JSON file naming the broken chain and flop")
    args = parser.parse_args()

    # The flop halfway along the chain, by the chain's own order
    module = scan_chains.parse([args.netlist])[args.top]
    source = scan_chains.port_bits(module, "scan_in")[args.chain]
    sink = scan_chains.port_bits(module, "scan_out")[args.chain]
    tracer = scan_chains.Tracer({}, {block: 0 for block in args.block})
    members, _, _, fault = tracer.trace(module, source, sink)
    if fault:
        raise SystemExit(f"break timing: chain {args.chain} is already broken: {fault}")
    flops = [member for member in members if member not in tracer.block_names]
    flop = flops[len(flops) // 2]
    instance = sdf_name(flop)

    with open(args.sdf) as handle:
        text = handle.read()
    value = f"({args.delay:.4f}::{args.delay:.4f})"

    if args.mode == "hold-limit":
        cell = re.search(r"\(INSTANCE " + re.escape(instance) + r"\)(.*?)\n \)\n", text, re.DOTALL)
        if cell is None:
            raise SystemExit(f"break timing: no cell {instance} in {args.sdf}")
        body, count = re.subn(r"(\(HOLD \((?:pos|neg)edge SCD\) \(posedge CLK\) )\([^()]*\)",
                              lambda match: match.group(1) + value, cell.group(1))
        if count != 2:
            raise SystemExit(f"break timing: {count} SCD hold checks on {instance}, not 2")
        text = text[:cell.start(1)] + body + text[cell.end(1):]
        change = f"hold limit of SCD raised to {args.delay} ns"
    else:
        pattern = re.compile(r"(\(INTERCONNECT \S+ " + re.escape(instance) + r"/CLK )\([^()]*\) \([^()]*\)")
        text, count = pattern.subn(lambda match: match.group(1) + value + " " + value, text)
        if count != 1:
            raise SystemExit(f"break timing: {count} clock wires into {instance}/CLK, not 1")
        change = f"clock wire into CLK set to {args.delay} ns"

    with open(args.output, "w") as handle:
        handle.write(text)
    record = {"chain": args.chain, "flop": flop, "position": flops.index(flop) + 1, "flops": len(flops),
              "mode": args.mode, "delay": args.delay}
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"broken: {args.top} chain {args.chain}, flop {flop} ({record['position']} of {len(flops)} own flops), "
          f"{change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
