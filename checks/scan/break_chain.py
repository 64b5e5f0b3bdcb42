#!/usr/bin/env python3
import argparse
import json
import re
import sys

import scan_chains


def main():
    parser = argparse.ArgumentParser(description="Copies a routed netlist with one scan link broken.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block on the chains, left as a black box here")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--mode", choices=("own-output", "tie-low"), default="own-output",
                        help="SCD takes the flop's own Q, or the output of a tie-low cell")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True, help="JSON file naming the broken chain and flop")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = scan_chains.parse([args.netlist])[args.top]

    # The flop halfway along the chain, by the chain's own order
    source = scan_chains.port_bits(module, "scan_in")[args.chain]
    sink = scan_chains.port_bits(module, "scan_out")[args.chain]
    tracer = scan_chains.Tracer({}, {block: 0 for block in args.block})
    members, _, _, fault = tracer.trace(module, source, sink)
    if fault:
        raise SystemExit(f"break chain: chain {args.chain} is already broken: {fault}")
    flops = [member for member in members if member not in tracer.block_names]
    flop = flops[len(flops) // 2]
    name = "\\" + flop if "\\" + flop in module.instances else flop

    cell = module.instances[name][0]
    start = re.search(r"\b" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"break chain: instance {flop} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    scan_input = re.search(r"\.SCD\(([^()]*)\)", statement)
    if scan_input is None:
        raise SystemExit(f"break chain: {flop} has no SCD connection")

    # With its own Q, as before stitching, the flop holds its unknown start value. With a tie-low
    # cell, the chain carries known zeros from that flop on.
    if args.mode == "own-output":
        replacement = re.search(r"\.Q\(([^()]*)\)", statement)
    else:
        replacement = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*)\)", text)
    if replacement is None:
        raise SystemExit(f"break chain: no net for mode {args.mode}")
    broken = statement[:scan_input.start(1)] + replacement.group(1) + statement[scan_input.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + broken + text[end:])
    record = {"chain": args.chain, "flop": flop, "position": flops.index(flop) + 1, "flops": len(flops),
              "mode": args.mode, "scan_input_was": scan_input.group(1).strip(),
              "scan_input_now": replacement.group(1).strip()}
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"broken: {args.top} chain {args.chain}, flop {flop} ({record['position']} of {len(flops)} own flops) "
          f"takes SCD from {record['scan_input_now']} instead of {record['scan_input_was']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
