#!/usr/bin/env python3
"""Spare cells of a routed level: counts by kind, used and free, the clock tree of each spare
flop, and whether any was changed."""
import argparse
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r"spare_r\d+_c\d+_(?P<kind>[a-z0-9_]+?)_(?P<index>\d+)$")
TIE = re.compile(r"spare_r\d+_c\d+_tie(lo|hi)$")
INPUTS = {"D", "SCD", "SCE", "RESET_B", "A", "B", "A0", "A1", "S", "A1", "A2", "B1"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
# Cells that a clock tree passes through, from their output back to input A
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w+|dlyb\w+)_\d+$")
# Tree roots by instance, named as the clock domains that they start
DOMAINS = {
    "u_test_mux_core/u_mux": "clk_core",
    "u_test_mux_apb/u_mux": "pclk",
    "u_clock_gate/u_gate": "gclk",       # the lane
}


def read_def(path):
    """Components (master, place), the net of each instance pin, and the pins of each net."""
    components = {}
    pins = {}
    nets = {}
    section = None
    for statement in open(path).read().split(";"):
        words = statement.split()
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            components[words[1].replace("\\", "")] = (words[2], place.groups() if place else None)
        elif section == "NETS":
            net = words[1].replace("\\", "")
            nets[net] = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                inst = inst.replace("\\", "")
                nets[net].append((inst, pin))
                if inst != "PIN":
                    pins[(inst, pin)] = net
    return components, pins, nets


def tree_root(net, components, pins, nets):
    """The root that a clock net is driven from, back through buffers and inverters, and the
    number of cells passed."""
    cells = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        connections = nets.get(net, [])
        driver = next(((inst, pin) for inst, pin in connections
                       if inst != "PIN" and pin in OUTPUTS), None)
        if driver is None:
            port = next((pin for inst, pin in connections if inst == "PIN"), None)
            return (f"port {port}" if port else f"undriven net {net}"), port, cells
        inst, pin = driver
        master = components.get(inst, ("", None))[0]
        if not TREE_CELLS.match(master) or (inst, "A") not in pins:
            return f"{inst} {pin}", inst, cells
        cells += 1
        net = pins[(inst, "A")]
    return f"loop at net {net}", None, cells


def spare_kind(name):
    match = NAME.match(name)
    return match.group("kind") if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--start", help="the DEF that the spares were placed in, to show that none moved or changed")
    parser.add_argument("--prefix", default="", help="instance prefix of a level inside another, such as u_lane0/")
    parser.add_argument("--domain", action="append", default=[], metavar="NAME=INSTANCE",
                        help="name the tree that starts at this instance, beside clk_core, pclk and gclk")
    parser.add_argument("--min-flops", action="append", default=[], metavar="DOMAIN=COUNT",
                        help="fail when fewer spare flops than COUNT are sinks of this domain's tree")
    arguments = parser.parse_args()

    domains = dict(DOMAINS)
    for entry in arguments.domain:
        name, _, inst = entry.partition("=")
        domains[inst] = name
    minimums = {}
    for entry in arguments.min_flops:
        name, _, count = entry.partition("=")
        if not count.isdigit():
            parser.error(f"--min-flops {entry}: expected DOMAIN=COUNT")
        minimums[name] = int(count)

    components, pins, nets = read_def(arguments.def_file)
    spares = {name: entry for name, entry in components.items()
              if name.startswith(arguments.prefix + "spare_r") and not TIE.search(name)}
    if not spares:
        sys.exit(f"spares: no spare cell in {arguments.def_file}")

    spare_pins = defaultdict(dict)
    for (inst, pin), net in pins.items():
        if inst in spares:
            spare_pins[inst][pin] = net

    problems = []
    kinds = Counter()
    used = Counter()
    clusters = set()
    flops = []
    for name, (master, _) in sorted(spares.items()):
        kind = spare_kind(name[len(arguments.prefix):])
        if kind is None or master != f"sg13g2_{kind}":
            problems.append(f"{name} is {master}")
            continue
        kinds[master] += 1
        clusters.add("_".join(name[len(arguments.prefix):].split("_")[:3]))
        on_ties = all(re.search(r"spare_r\d+_c\d+_tie(lo|hi)_net$", net)
                      for pin, net in spare_pins[name].items() if pin in INPUTS)
        output = [net for pin, net in spare_pins[name].items() if pin in ("Y", "X", "Q")]
        if not on_ties or output:
            used[master] += 1
        if master == "sg13g2_sdfrbpq_1":
            clock = pins.get((name, "CLK"))
            if clock is None:
                problems.append(f"{name} has no clock")
                continue
            root, source, cells = tree_root(clock, components, pins, nets)
            domain = domains.get(source) or (root.split()[1] if root.startswith("port ") else root)
            flops.append((name, clock, cells, root, domain, not on_ties or bool(output)))

    print(f"spares: {len(spares)} cells in {len(clusters)} clusters of {arguments.def_file}")
    print(f"{'cell':24} {'placed':>6} {'used':>6} {'free':>6}")
    for master in sorted(kinds):
        print(f"{master:24} {kinds[master]:6} {used[master]:6} {kinds[master] - used[master]:6}")
    print(f"{'all':24} {sum(kinds.values()):6} {sum(used.values()):6} {sum(kinds.values()) - sum(used.values()):6}")

    print(f"\n{'spare flop':32} {'clock net':28} {'cells':>5}  {'root':28} domain")
    for name, clock, cells, root, domain, _ in flops:
        print(f"{name:32} {clock:28} {cells:5}  {root:28} {domain}")
    trees = defaultdict(lambda: [0, 0])
    for *_, domain, in_use in flops:
        trees[domain][0] += 1
        trees[domain][1] += in_use
    print(f"\n{'domain':28} {'flops':>6} {'used':>6} {'free':>6}")
    for domain, (count, in_use) in sorted(trees.items()):
        print(f"{domain:28} {count:6} {in_use:6} {count - in_use:6}")
    for domain, least in sorted(minimums.items()):
        count = trees.get(domain, [0, 0])[0]
        if count < least:
            problems.append(f"{domain} tree has {count} spare flops, fewer than {least}")
        else:
            print(f"{domain} tree has {count} spare flops, at least {least}")

    if arguments.start:
        start, _, _ = read_def(arguments.start)
        for name, (master, place) in spares.items():
            if name not in start:
                problems.append(f"{name} is not in {arguments.start}")
            elif start[name] != (master, place):
                problems.append(f"{name} was {start[name][0]} at {start[name][1]}, now {master} at {place}")
        missing = [name for name in start if name.startswith(arguments.prefix + "spare_r") and name not in components]
        problems += [f"{name} was removed" for name in missing]
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(f"spares: {len(problems)} problems")
    print("spares: every spare has its planned cell" + (f", and its place in {arguments.start}" if arguments.start else ""))


if __name__ == "__main__":
    main()
