#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Clock tree limits, every functional mode, from the clk_a or clk_b pin, mux included (ns)
INSERTION_LIMIT = 2.7
SKEW_LIMIT = 0.6

NAME = r"(\S+)"
NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "head": re.compile(r"flat mode (\S+) corner (\S+)$"),
    "parasitics": re.compile(r"parasitics lanes (\S+) unannotated (\d+) unloaded (\d+) partial (\d+)$"),
    "unannotated": re.compile(r"unannotated " + NAME + "$"),
    "timing": re.compile(r"(setup|hold) " + NUMBER + r" failing (\d+) from " + NAME + " to " + NAME + "$"),
    "no_timing": re.compile(r"(setup|hold) none$"),
    "no_clock": re.compile(r"clock none$"),
    "registers": re.compile(r"registers (\d+) core (\d+) apb (\d+) mux (\d+) other_mux (\d+) unreached (\d+) shared (\d+)$"),
    "spread": re.compile(r"(core|mux) (\S+) pins (\d+) min " + NUMBER + " at " + NAME + " max " + NUMBER + " at " + NAME + "$"),
    "no_spread": re.compile(r"(core|mux) (\S+) pins (\d+) none$"),
    "no_arrival": re.compile(r"no_arrival " + NAME + "$"),
    "joined": re.compile(r"joined (\d+)$"),
    "join": re.compile(r"join " + NAME + " to " + NAME + "$"),
    "shared": re.compile(r"shared " + NAME + "$"),
    "end": re.compile(r"end$"),
}


# NETLIST COUNT
def read_liberty(path, registers, clock_pins, constant_cells, drivers):
    """Adds the library's register and memory cells, their clock pins, its constant cells and
    every cell that has an output."""
    cell = None
    pin = None
    gates = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*(ff|latch|memory)\s*\(", line):
            registers.add(cell)
        elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            gates.add(cell)
        elif re.match(r'\s*clock\s*:\s*"?true"?\s*;', line) and pin:
            clock_pins.setdefault(cell, set()).add(pin)
        elif re.match(r'\s*function\s*:\s*"[01]"\s*;', line) and pin:
            constant_cells.add(cell)
        elif re.match(r'\s*direction\s*:\s*"?output"?\s*;', line) and pin:
            drivers.add(cell)
    registers.difference_update(gates)


def read_netlist(path, modules):
    """Adds each module's instances as (cell, name, {pin: net}) and its constant nets, and
    returns the statements that it could not read."""
    unread = []
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(([^;]*)\);(.*?)\bendmodule\b", text, re.S):
        instances = []
        constants = set()
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|supply[01])\b", statement):
                continue
            assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if assign:
                if re.match(r"1'b[01]$", assign.group(2)):
                    constants.add(assign.group(1))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                unread.append(statement)
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)?\s*\)", instance.group(3)):
                if pin.group(2):
                    pins[pin.group(1)] = pin.group(2)
            instances.append((instance.group(1), instance.group(2), pins))
        modules[match.group(1)] = (instances, constants)
    return unread


def clock_pin_count(module, modules, registers, clock_pins, constant_cells, blocks):
    """Counts the register and macro clock pins under a module that no constant holds."""
    instances, constants = modules[module]
    tied = set(constants)
    for cell, _, pins in instances:
        if cell in constant_cells:
            tied.update(pins.values())
    total = 0
    for cell, _, pins in instances:
        if cell in registers:
            total += sum(1 for pin in clock_pins.get(cell, ()) if pin in pins and pins[pin] not in tied
                         and not re.match(r"1'b[01]$", pins[pin]))
        elif cell in modules:
            inner = clock_pin_count(cell, modules, registers, clock_pins, constant_cells, blocks)
            blocks.setdefault(cell, [0, inner])[0] += 1
            total += inner
    return total


# PARASITICS
def spef_strangers(path, instances):
    """Counts by cell the instances that a SPEF connects and the netlist lacks."""
    names = {}
    names_ended = False
    strangers = {}
    with open(path) as spef:
        for line in spef:
            if line[:1] != "*":
                continue
            if line.startswith("*I "):
                fields = line.split()
                instance = fields[1].rsplit(":", 1)[0]
                instance = names.get(instance, instance).replace("\\", "")
                if instance not in instances:
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else "?"
                    strangers[cell] = strangers.get(cell, 0) + 1
            elif line[1:2].isdigit() and not names_ended:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                names_ended = True
    return strangers


# REPORTS
def read_report(path, mode, corner, failures):
    """Reads one session's report strictly; returns its fields."""
    report = {"no_arrival": [], "joins": [], "shared": [], "unannotated": []}
    if not path.is_file():
        failures.append(f"FAIL report {path} is missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        failures.append(f"FAIL report {path.name} does not end, the session stopped early")
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            failures.append(f"FAIL report {path.name}:{number} not understood: {line[:120]}")
            continue
        fields = match.groups()
        if kind == "head":
            if fields != (mode, corner):
                failures.append(f"FAIL report {path.name} is for {fields[0]} {fields[1]}")
            report["head"] = fields
        elif kind in ("timing", "no_timing"):
            report[fields[0]] = fields
        elif kind in ("spread", "no_spread"):
            report[fields[0]] = fields
        elif kind == "no_arrival":
            report["no_arrival"].append(fields[0])
        elif kind == "join":
            report["joins"].append(fields)
        elif kind == "shared":
            report["shared"].append(fields[0])
        elif kind == "unannotated":
            report["unannotated"].append(fields[0])
        else:
            report[kind] = fields
    for section in ("head", "parasitics", "setup", "hold", "end"):
        if section not in report:
            failures.append(f"FAIL report {path.name} has no {section} line")
    return report


def signoff_figures(path):
    """Returns sign-off's figures and slack items, or None where the file is absent."""
    if not path or not Path(path).is_file():
        return None
    data = json.loads(Path(path).read_text())
    items = {}
    for item in data.get("checks", {}).get("slack", {}).get("items", []):
        items[item["name"]] = item.get("text", "")
    return data.get("figures", {}), items


def number(text):
    return f"{float(text):8.3f}"


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing and clock reports of every mode and corner.")
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlists", nargs="+", required=True, type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--parasitics", nargs="*", default=[], metavar="MODULE=SPEF",
                        help="each SPEF read, with the module whose netlist it belongs to")
    parser.add_argument("--clock-sources", nargs="*", default=[], metavar="MODE:PORT",
                        help="each functional mode with the clock pin that feeds the core in it")
    parser.add_argument("--signoff-report")
    arguments = parser.parse_args()

    failures = []
    clock_sources = dict(entry.split(":", 1) for entry in arguments.clock_sources)
    for mode in arguments.modes:
        if mode.startswith("func") and mode not in clock_sources:
            failures.append(f"FAIL clock {mode}: a functional mode with no clock source, so its tree goes unmeasured")

    # Register and macro clock pins in the netlists
    registers, clock_pins, constant_cells, drivers = set(), {}, set(), set()
    for path in arguments.liberty:
        if not path.is_file():
            failures.append(f"FAIL liberty {path} is missing")
            continue
        read_liberty(path, registers, clock_pins, constant_cells, drivers)
    modules = {}
    sources = {}
    for path in arguments.netlists:
        if not path.is_file():
            failures.append(f"FAIL netlist {path} is missing")
            continue
        before = set(modules)
        unread = read_netlist(path, modules)
        sources.update({module: path for module in set(modules) - before})
        if unread:
            failures.append(f"FAIL netlist {path}: {len(unread)} statements not understood "
                            f"(first: {' '.join(unread[0].split())[:120]})")
    expected = None
    if arguments.top in modules and registers:
        blocks = {}
        expected = clock_pin_count(arguments.top, modules, registers, clock_pins, constant_cells, blocks)
        own = expected - sum(copies * pins for copies, pins in blocks.values())
        parts = ", ".join(f"{copies} x {pins} in {name}" for name, (copies, pins) in sorted(blocks.items()))
        print(f"register and macro clock pins in the netlists: {expected} ({own} in {arguments.top}"
              + (f", {parts})" if parts else ")"))
        if not blocks:
            failures.append("FAIL netlists: no hardened block found under the top")
    else:
        failures.append(f"FAIL netlists: module {arguments.top} or the register cells not found")

    # Instances in the parasitics that the netlists lack. The layout's antenna diodes are
    # expected there, since the netlists leave out cells without outputs. Any other is a
    # parasitics file from another layout.
    for entry in arguments.parasitics:
        module, _, path = entry.partition("=")
        if module not in modules or not Path(path).is_file():
            failures.append(f"FAIL parasitics {path}: the file or module {module} is missing")
            continue
        if Path(path).stat().st_mtime < sources[module].stat().st_mtime:
            print(f"note: {path} is older than {sources[module]}")
        instances = {name.lstrip("\\").strip() for _, name, _ in modules[module][0]}
        strangers = spef_strangers(path, instances)
        passive = {cell: count for cell, count in strangers.items() if cell not in drivers}
        active = {cell: count for cell, count in strangers.items() if cell in drivers}
        if passive:
            print(f"note: {Path(path).name} of {module} names {sum(passive.values())} pins of cells without "
                  f"outputs that the netlist leaves out ({', '.join(sorted(passive))}); their capacitance is dropped")
        if active:
            failures.append(f"FAIL parasitics {path}: {sum(active.values())} pins of instances that the "
                            f"{module} netlist lacks ({', '.join(f'{cell} {count}' for cell, count in sorted(active.items()))})")

    signoff = signoff_figures(arguments.signoff_report)
    if signoff is None:
        print(f"note: no sign-off report at {arguments.signoff_report}, so its figures are not shown")

    reports = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            reports[mode, corner] = read_report(arguments.reports / f"{mode}_{corner}.rpt", mode, corner, failures)

    # FLAT TIMING
    print()
    print("FLAT TIMING (ns)")
    print(f"{'mode':9} {'corner':17} {'check':6} {'flat':>8} {'failing':>8} {'sign-off':>9}")
    paths = []
    for (mode, corner), report in reports.items():
        if report is None:
            continue
        lanes, unannotated, _, partial = report.get("parasitics", ("", "0", "0", "0"))
        if int(unannotated) or int(partial):
            failures.append(f"FAIL parasitics {mode} {corner}: {unannotated} loaded drivers without parasitics, "
                         f"{partial} in part (first: {', '.join(report['unannotated'][:3])})")
        for check in ("setup", "hold"):
            fields = report.get(check)
            if fields is None:
                continue
            theirs = "-"
            if signoff is not None:
                figure = signoff[0].get(f"{check}_slack_{mode}_{corner}_ns")
                theirs = number(figure) if figure is not None else "-"
            if len(fields) == 1:
                failures.append(f"FAIL timing {check} {mode} {corner}: no constrained path")
                print(f"{mode:9} {corner:17} {check:6} {'none':>8} {'-':>8} {theirs:>9}")
                continue
            _, slack, failing, start, end = fields
            print(f"{mode:9} {corner:17} {check:6} {number(slack)} {failing:>8} {theirs:>9}")
            paths.append(f"  {mode} {corner} {check}: flat {start} to {end}")
            if signoff is not None:
                # Sign-off lists register and output checks apart; its figure is the worse one.
                texts = [signoff[1][name] for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}")
                         if re.match(r"-?\d", signoff[1].get(name, ""))]
                if texts:
                    worst = min(texts, key=lambda text: float(text.split()[0]))
                    paths.append(f"  {' ' * len(f'{mode} {corner} {check}')}  sign-off {worst}")
            if float(slack) < 0 or int(failing):
                failures.append(f"FAIL timing {check} {mode} {corner}: flat slack {float(slack):.3f} ns, "
                             f"{failing} failing endpoints, {start} to {end}")
    print("worst paths:")
    print("\n".join(paths))

    # FLAT CLOCK TREE
    print()
    print(f"FLAT CLOCK TREE (ns; insertion at most {INSERTION_LIMIT}, skew at most {SKEW_LIMIT})")
    print(f"{'mode':9} {'corner':17} {'source':7} {'pins':>6} {'min':>8} {'insertion':>9} {'skew':>8}")
    extremes = []
    for (mode, corner), report in reports.items():
        if report is None:
            continue
        if mode not in clock_sources:
            if "no_clock" not in report:
                failures.append(f"FAIL report {mode}_{corner}: a clock section where none was asked for")
            continue
        if "registers" not in report or "core" not in report or "mux" not in report or "joined" not in report:
            failures.append(f"FAIL clock {mode} {corner}: the report has no clock section")
            continue
        total, core, apb, mux, other_mux, unreached, shared = (int(value) for value in report["registers"])
        if expected is not None and total != expected:
            failures.append(f"FAIL clock {mode} {corner}: the timer has {total} register and macro clock pins, "
                         f"the netlists {expected}")
        if core + apb + mux + other_mux + unreached - shared != total:
            failures.append(f"FAIL clock {mode} {corner}: {core} + {apb} + {mux} + {other_mux} + {unreached} "
                         f"pins do not add up to {total}")
        if report["no_arrival"]:
            shown = ", ".join(report["no_arrival"][:5])
            failures.append(f"FAIL clock arrival {mode} {corner}: {len(report['no_arrival'])} register or macro "
                         f"clock pins have no arrival from the source (first: {shown})")
        if report["shared"]:
            failures.append(f"FAIL clock {mode} {corner}: {len(report['shared'])} pins sit on two trees "
                         f"(first: {report['shared'][0]})")
        if int(report["joined"][0]):
            start, end = report["joins"][0]
            failures.append(f"FAIL clock {mode} {corner}: {report['joined'][0]} paths join the clock mux's flops "
                         f"to the core tree ({start} to {end}), so they belong in the skew")
        fields = report["core"]
        if len(fields) == 3:
            failures.append(f"FAIL clock {mode} {corner}: no core pin has an arrival")
            continue
        _, source, pins, low, low_pin, high, high_pin = fields
        if source != clock_sources[mode]:
            failures.append(f"FAIL clock {mode} {corner}: measured from {source}, not {clock_sources[mode]}")
        skew = float(high) - float(low)
        print(f"{mode:9} {corner:17} {source:7} {pins:>6} {number(low)} {float(high):9.3f} {skew:8.3f}")
        extremes.append(f"  {mode} {corner}: min at {low_pin}, max at {high_pin}")
        mux_fields = report["mux"]
        if len(mux_fields) == 7:
            extremes.append(f"  {mode} {corner}: clock mux's own flops on {mux_fields[1]}, {mux_fields[2]} pins, "
                            f"{float(mux_fields[3]):.3f} at {mux_fields[4]} to {float(mux_fields[5]):.3f} at "
                            f"{mux_fields[6]}, not in the skew")
        else:
            failures.append(f"FAIL clock {mode} {corner}: the clock mux's own flops have no arrival")
        extremes.append(f"  {mode} {corner}: pins by tree: core {core}, apb {apb}, clock mux {mux} on "
                        f"{source} and {other_mux} on the other source, unreached {unreached}")
        if float(high) > INSERTION_LIMIT:
            failures.append(f"FAIL clock insertion {mode} {corner}: {float(high):.3f} ns at {high_pin}, "
                         f"over {INSERTION_LIMIT}")
        if skew > SKEW_LIMIT:
            failures.append(f"FAIL clock skew {mode} {corner}: {skew:.3f} ns from {low_pin} to {high_pin}, "
                         f"over {SKEW_LIMIT}")
    print("extremes:")
    print("\n".join(extremes))

    print()
    for line in failures:
        print(line)
    if failures:
        print(f"flat: FAIL ({len(failures)} findings)")
        return 1
    print("flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
