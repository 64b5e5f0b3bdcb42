#!/usr/bin/env python3
"""Spare cells of a routed level: counts by kind, used and free, and whether any was changed."""
import argparse
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r"spare_r\d+_c\d+_(?P<kind>[a-z0-9_]+?)_(?P<index>\d+)$")
TIE = re.compile(r"spare_r\d+_c\d+_tie(lo|hi)$")
INPUTS = {"D", "SCD", "SCE", "RESET_B", "A", "B", "A0", "A1", "S", "A1", "A2", "B1"}


def read_def(path):
    """Components (master, place) and, for each instance pin, the net that it is on."""
    components = {}
    pins = {}
    drivers = {}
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
            net = words[1]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                pins[(inst.replace("\\", ""), pin)] = net
    return components, pins


def spare_kind(name):
    match = NAME.match(name)
    return match.group("kind") if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--start", help="the DEF that the spares were placed in, to show that none moved or changed")
    parser.add_argument("--prefix", default="", help="instance prefix of a level inside another, such as u_lane0/")
    arguments = parser.parse_args()

    components, pins = read_def(arguments.def_file)
    spares = {name: entry for name, entry in components.items()
              if name.startswith(arguments.prefix + "spare_r") and not TIE.search(name)}
    if not spares:
        sys.exit(f"spares: no spare cell in {arguments.def_file}")

    problems = []
    kinds = Counter()
    used = Counter()
    clusters = set()
    clocks = Counter()
    for name, (master, _) in sorted(spares.items()):
        kind = spare_kind(name[len(arguments.prefix):])
        if kind is None or master != f"sg13g2_{kind}":
            problems.append(f"{name} is {master}")
            continue
        kinds[master] += 1
        clusters.add("_".join(name[len(arguments.prefix):].split("_")[:3]))
        on_ties = all(re.search(r"spare_r\d+_c\d+_tie(lo|hi)_net$", net)
                      for (inst, pin), net in pins.items() if inst == name and pin in INPUTS)
        output = [net for (inst, pin), net in pins.items() if inst == name and pin in ("Y", "X", "Q")]
        if not on_ties or output:
            used[master] += 1
        if master == "sg13g2_sdfrbpq_1":
            clock = pins.get((name, "CLK"))
            if clock is None:
                problems.append(f"{name} has no clock")
            else:
                clocks["tree leaf" if clock.startswith("clknet_") else clock] += 1

    print(f"spares: {len(spares)} cells in {len(clusters)} clusters of {arguments.def_file}")
    print(f"{'cell':24} {'placed':>6} {'used':>6} {'free':>6}")
    for master in sorted(kinds):
        print(f"{master:24} {kinds[master]:6} {used[master]:6} {kinds[master] - used[master]:6}")
    print(f"{'all':24} {sum(kinds.values()):6} {sum(used.values()):6} {sum(kinds.values()) - sum(used.values()):6}")
    print("flop clocks: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())))

    if arguments.start:
        start, _ = read_def(arguments.start)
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
