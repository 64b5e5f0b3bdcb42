#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def drop_reset(netlist, register):
    """Returns the netlist with the register's RESET_B held high, its instance and the old net."""
    # Synthesis names a flop after its RTL register, followed by $ and the cell kind.
    name = r"\\?" + re.escape(register) + r"(\$\S*)?"
    statement = re.compile(r"^\s*\w+\s+(" + name + r")\s*\((.*?)\);", re.M | re.S)
    found = [match for match in statement.finditer(netlist) if ".RESET_B(" in match.group(3)]
    if len(found) != 1:
        sys.exit(f"drop reset: {len(found)} flops with RESET_B carry {register}, expected exactly one")
    match = found[0]
    pin = re.search(r"\.RESET_B\(\s*([^)]*?)\s*\)", match.group(3))
    if re.match(r"1'b1$", pin.group(1)):
        sys.exit(f"drop reset: {register} has no reset in the netlist to take away")
    start = match.start(3) + pin.start(1)
    end = match.start(3) + pin.end(1)
    return netlist[:start] + "1'b1" + netlist[end:], match.group(1).strip(), pin.group(1)


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with the asynchronous reset of one register taken away.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--register", required=True, help="RTL name of the register, as in u_event_commit/toggle")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    broken, instance, net = drop_reset(args.netlist.read_text(), args.register)
    args.output.write_text(broken)
    print(f"broken: {instance} takes RESET_B from 1'b1 instead of {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
