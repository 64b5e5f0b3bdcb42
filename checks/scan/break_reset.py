#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

import scan_chains

OVERRIDE_GATES = re.compile(r"^sg13g2_(or|nor)\d_\d+$")


def follow(module, loads, starts):
    """Nets reached from starts through buffers and inverters, with their inversion parity."""
    parity = dict(starts)
    queue = list(starts)
    while queue:
        net, inverted = queue.pop()
        for name, pin in loads.get(net, []):
            cell, pins = module.instances[name]
            if scan_chains.PASS_CELLS.match(cell):
                output = pins.get("X", [None])[0]
                step = inverted
            elif scan_chains.INVERT_CELLS.match(cell):
                output = pins.get("Y", [None])[0]
                step = not inverted
            else:
                continue
            if output and output not in parity:
                parity[output] = step
                queue.append((output, step))
    return parity


def main():
    parser = argparse.ArgumentParser(
        description="Copies the routed top with one reset synchronizer stripped of its scan_mode override.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block on the chains, left as a black box here")
    parser.add_argument("--synchronizer", default="u_reset_core")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True, help="JSON file naming the edited gates and the chains they stop")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = scan_chains.parse([args.netlist])[args.top]
    loads = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin not in scan_chains.OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    driver = scan_chains.Tracer({}, {}).drivers(module)

    # Copies of scan_mode at its own polarity
    scan_mode = {net for net, inverted in follow(module, loads, [("scan_mode", False)]).items() if not inverted}

    stage_pattern = re.compile(re.escape(args.synchronizer) + r"/stage\[\d+\]")
    stages = [name for name, (cell, _) in module.instances.items()
              if scan_chains.SCAN_FLOP.match(cell) and stage_pattern.match(scan_chains.plain(name))]
    if not stages:
        raise SystemExit(f"break reset: no stage flops of {args.synchronizer}")

    # The gate that clears the stages, and the gates after the stages, that take scan_mode
    candidates = set()
    for stage in stages:
        net = module.instances[stage][1]["RESET_B"][0]
        while net in driver:
            name, _ = driver[net]
            cell, pins = module.instances[name]
            if scan_chains.PASS_CELLS.match(cell):
                net = pins["A"][0]
                continue
            candidates.add(name)
            break
        output = module.instances[stage][1]["Q"][0]
        for net in follow(module, loads, [(output, False)]):
            candidates.update(name for name, _ in loads.get(net, []))

    edits = []
    for name in sorted(candidates):
        cell, pins = module.instances[name]
        overrides = [pin for pin, nets in pins.items()
                     if pin not in scan_chains.OUTPUT_PINS and nets and nets[0] in scan_mode]
        if not overrides:
            continue
        if not OVERRIDE_GATES.match(cell) or len(overrides) != 1:
            raise SystemExit(f"break reset: {cell} {scan_chains.plain(name)} takes scan_mode on "
                             f"{' '.join(overrides)}, which a tie-low cannot take out")
        edits.append((name, cell, overrides[0], pins[overrides[0]][0]))
    if not edits:
        raise SystemExit(f"break reset: no gate of {args.synchronizer} takes scan_mode")

    tie = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*)\)", text)
    if tie is None:
        raise SystemExit("break reset: no tie-low cell in the netlist")
    low = tie.group(1).strip()
    for name, cell, pin, net in edits:
        start = re.search(r"\b" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
        if start is None:
            raise SystemExit(f"break reset: instance {scan_chains.plain(name)} not found in the text")
        end = text.index(";", start.end())
        statement, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}({low})",
                                   text[start.start():end])
        if count != 1:
            raise SystemExit(f"break reset: pin {pin} of {scan_chains.plain(name)} not found in the text")
        text = text[:start.start()] + statement + text[end:]

    # Flops and lanes whose reset follows an edited gate, and the chains that hold them
    starts = []
    for name, cell, _, _ in edits:
        pins = module.instances[name][1]
        starts += [(nets[0], False) for pin, nets in pins.items() if pin in scan_chains.OUTPUT_PINS]
    reached = follow(module, loads, starts)
    held = set()
    for net in reached:
        for name, pin in loads.get(net, []):
            cell = module.instances[name][0]
            if (scan_chains.SCAN_FLOP.match(cell) and pin == "RESET_B") or (cell in args.block and pin == "rst_n"):
                held.add(scan_chains.plain(name))
    tracer = scan_chains.Tracer({}, {block: 0 for block in args.block})
    chains = []
    for index, (source, sink) in enumerate(zip(scan_chains.port_bits(module, "scan_in"),
                                               scan_chains.port_bits(module, "scan_out"))):
        members, _, _, fault = tracer.trace(module, source, sink)
        if fault:
            raise SystemExit(f"break reset: chain {index} is already broken: {fault}")
        if held.intersection(members):
            chains.append(index)

    with open(args.output, "w") as handle:
        handle.write(text)
    record = {"synchronizer": args.synchronizer, "tie_low": low,
              "edits": [{"instance": scan_chains.plain(name), "cell": cell, "pin": pin, "was": net}
                        for name, cell, pin, net in edits],
              "held": len(held), "chains": chains}
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    for name, cell, pin, net in edits:
        print(f"broken: {cell} {scan_chains.plain(name)} of {args.synchronizer} takes {pin} from {low} "
              f"instead of scan_mode ({net})")
    lanes = sorted(name for name in held if name in tracer.block_names)
    print(f"broken: {len(held)} scan flops and lanes held in reset ({' '.join(lanes) or 'no lane'}), "
          f"on chains {' '.join(map(str, chains))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
