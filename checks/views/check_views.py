#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A view's figure may differ from flat timing by this much, or by this share of the figure.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

INTERFACES = {"converter": re.compile(r"cv_"), "apb": re.compile(r"(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)\b"),
              "scan": re.compile(r"scan_(in|out|en)\b")}
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}


# WRAPPER
def wrapper(arguments):
    """Writes a module that holds the block as one instance, so that its timing view can be linked."""
    text = arguments.netlist.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.module) + r"\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        sys.exit(f"views: module {arguments.module} not found in {arguments.netlist}")
    order = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
        declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in order if name not in declarations]
    if missing or not order:
        sys.exit(f"views: ports without a declaration in {arguments.netlist}: {' '.join(missing[:5])}")
    lines = [f"module {arguments.module}_wrapper ({', '.join(order)});"]
    for name in order:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in order)
    lines.append(f"  {arguments.module} u_block (\n    {connections});")
    lines.append("endmodule")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"views: wrapper of {arguments.module} with {len(order)} ports")


# PORT CONSTRAINTS
PORT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_driving_cell",
                 "set_load", "set_input_transition", "set_timing_derate")
PIN_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|all_registers)\b")


def commands(path):
    """Returns the file's commands, each joined from its continued lines, with its first line number."""
    joined = []
    start = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if start is None:
            start, text = number, ""
        text += line[:-1] + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            joined.append((start, text))
            start = None
    if start is not None:
        joined.append((start, text))
    return joined


def port_constraints(arguments):
    """Keeps the commands of a written SDC that bear on ports alone, and the derates. The view's
    delay arcs carry no derate, and the parent applies its own to them."""
    kept = []
    for number, line in commands(arguments.sdc):
        command = line.split()[0] if line.split() else ""
        if command in PORT_COMMANDS:
            if PIN_OBJECTS.search(line):
                sys.exit(f"views: {arguments.sdc}:{number} names objects inside the block: {line[:120]}")
            kept.append(line)
    if not any(line.startswith("create_clock") for line in kept):
        sys.exit(f"views: {arguments.sdc} creates no clock")
    arguments.output.write_text("\n".join(kept) + "\n")
    print(f"views: {len(kept)} port constraints from {arguments.sdc.name}")


def ports_in(text):
    match = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", text)
    return (match.group(1) or match.group(2)).split() if match else []


def read_constraints(path, failures):
    """Returns the periods, uncertainties and port delays of a written SDC."""
    periods, setup_margin, hold_margin, delays = {}, {}, {}, {}
    for _, line in commands(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif fields[0] == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty\s+(?:-(setup|hold)\s+)?(-?[\d.]+)\s+(.+)$", line.strip())
            if not match:
                failures.append(f"FAIL constraints {path.name}: uncertainty not understood: {line[:100]}")
                continue
            clock = re.sub(r"[\[\]{}]|get_clocks", "", match.group(3)).strip()
            for side, margins in (("setup", setup_margin), ("hold", hold_margin)):
                if match.group(1) in (None, side):
                    margins[clock] = float(match.group(2))
        elif fields[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", line)
            if not clock:
                failures.append(f"FAIL constraints {path.name}: a port delay without a clock: {line[:100]}")
                continue
            sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
            for port in ports_in(line):
                for side in sides:
                    delays[port, side] = (clock.group(1).strip(), float(fields[1]))
    return periods, setup_margin, hold_margin, delays


# REPORTS
REPORT_LINES = {
    "head": re.compile(r"views (flat|model) mode (\S+) corner (\S+)$"),
    "parasitics": re.compile(r"parasitics unannotated (\d+)$"),
    "port": re.compile(r"port (\S+) (input|output) (max|min) (?:(-?\d+\.\d+) (\S+) (\S+)|none)$"),
    "end": re.compile(r"end$"),
}


def read_report(path, kind, mode, corner, failures):
    """Reads one session's report strictly; returns {(port, side): (direction, slack, launch, capture)}."""
    if not path.is_file():
        failures.append(f"FAIL report {path} is missing")
        return None
    lines = path.read_text().splitlines()
    result = {}
    heads = 0
    seen = set()
    for number, line in enumerate(lines, 1):
        for name, pattern in REPORT_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            failures.append(f"FAIL report {path.name}:{number} not understood: {line[:120]}")
            continue
        seen.add(name)
        if name == "head":
            heads += 1
            if match.groups() != (kind, mode, corner):
                failures.append(f"FAIL report {path.name} is for {' '.join(match.groups())}")
        elif name == "parasitics":
            if int(match.group(1)):
                failures.append(f"FAIL report {path.name}: {match.group(1)} loaded drivers have no parasitics")
        elif name == "port":
            port, direction, side, slack, launch, capture = match.groups()
            result[port, side] = (direction, float(slack) if slack is not None else None, launch, capture)
    if heads != 1 or not lines or lines[-1] != "end":
        failures.append(f"FAIL report {path.name} has no head line or does not end, the session stopped early")
    if "parasitics" not in seen:
        failures.append(f"FAIL report {path.name} has no parasitics line")
    if not result:
        failures.append(f"FAIL report {path.name} names no port")
    return result


def figure(direction, side, slack, clock, port, constraints):
    """The port's setup, hold or clock-to-output time that a slack stands for, in ns."""
    periods, setup_margin, hold_margin, delays = constraints
    key = (port, side)
    if key not in delays or clock not in periods:
        return None
    delay_clock, delay = delays[key]
    if delay_clock != clock:
        return None
    if side == "max":
        return periods[clock] - setup_margin.get(clock, 0.0) - delay - slack
    if direction == "input":
        return delay - hold_margin.get(clock, 0.0) - slack
    return slack + hold_margin.get(clock, 0.0) - delay


def interface_of(port):
    for name, pattern in INTERFACES.items():
        if pattern.match(port):
            return name
    return None


def timing(arguments):
    failures = []
    notes = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            base = f"{mode}_{corner}"
            sdc = arguments.reports / f"{base}.written.sdc"
            if not sdc.is_file():
                failures.append(f"FAIL constraints {sdc} are missing")
                continue
            constraints = read_constraints(sdc, failures)
            flat = read_report(arguments.reports / f"{base}.flat.rpt", "flat", mode, corner, failures)
            model = read_report(arguments.reports / f"{base}.model.rpt", "model", mode, corner, failures)
            if flat is None or model is None:
                continue

            groups = {}
            untimed = []
            for key in sorted(set(flat) | set(model)):
                port, side = key
                interface = interface_of(port)
                if interface is None:
                    failures.append(f"FAIL {mode} {corner}: port {port} belongs to no checked interface")
                    continue
                if key not in flat or key not in model:
                    failures.append(f"FAIL {mode} {corner}: {port} {side} is reported by one session only")
                    continue
                direction, flat_slack, flat_launch, flat_capture = flat[key]
                _, model_slack, model_launch, model_capture = model[key]
                check = CHECKS[direction, side]
                if flat_slack is None and model_slack is None:
                    untimed.append(f"{port} {side}")
                    continue
                group = groups.setdefault((interface, check), {"ports": 0, "misses": 0, "worst": None})
                group["ports"] += 1
                if flat_slack is None or model_slack is None:
                    where = "the view" if model_slack is None else "flat timing"
                    failures.append(f"FAIL {mode} {corner} {interface} {check}: {port} has no timed path in {where}")
                    group["misses"] += 1
                    continue
                if (flat_launch, flat_capture) != (model_launch, model_capture):
                    failures.append(f"FAIL {mode} {corner} {interface} {check}: {port} is timed from {model_launch} "
                                    f"to {model_capture} in the view, from {flat_launch} to {flat_capture} flat")
                    group["misses"] += 1
                    continue

                # The port's own delay is on the launching clock of an input, the capturing one of an output.
                clock = flat_launch if direction == "input" else flat_capture
                if flat_launch != flat_capture:
                    notes.append(f"note: {mode} {corner}: {port} {side} is timed from {flat_launch} to {flat_capture}")
                value = figure(direction, side, flat_slack, clock, port, constraints)
                if value is None:
                    failures.append(f"FAIL {mode} {corner}: no {side} delay on {clock} found for {port}")
                    group["misses"] += 1
                    continue

                # The view's figure differs from the flat one by the slack, with the sign reversed.
                difference = model_slack - flat_slack if (direction, side) == ("output", "min") \
                    else flat_slack - model_slack
                limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value))
                if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                    group["worst"] = (difference, value, port)
                if abs(difference) > limit:
                    group["misses"] += 1
                    failures.append(f"FAIL {mode} {corner} {interface} {check}: {port} view {value + difference:.4f} "
                                    f"flat {value:.4f} ns, {difference * 1000:+.1f} ps over {limit * 1000:.1f} ps")
            for (interface, check), group in sorted(groups.items()):
                rows.append((mode, corner, interface, check, group))
            if untimed:
                notes.append(f"note: {mode} {corner}: no timed path in either session for {len(untimed)} port "
                             f"checks ({', '.join(untimed[:6])}{', ...' if len(untimed) > 6 else ''})")

    print(f"VIEWS AGAINST FLAT TIMING (a miss is over {TOLERANCE_NS * 1000:.0f} ps and over "
          f"{TOLERANCE_SHARE:.0%} of the flat figure)")
    print(f"{'mode':7} {'corner':6} {'interface':10} {'check':20} {'ports':>5} {'misses':>6} {'flat ns':>8} "
          f"{'worst ps':>9}  port")
    for mode, corner, interface, check, group in rows:
        if group["worst"] is None:
            print(f"{mode:7} {corner:6} {interface:10} {check:20} {group['ports']:5} {group['misses']:6} {'-':>8} "
                  f"{'-':>9}")
            continue
        difference, value, port = group["worst"]
        print(f"{mode:7} {corner:6} {interface:10} {check:20} {group['ports']:5} {group['misses']:6} {value:8.3f} "
              f"{difference * 1000:+9.1f}  {port}")
    for line in notes:
        print(line)
    return finish("timing", failures)


# ABSTRACT AGAINST LAYOUT
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def rectangle(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def_pins(path, failures):
    """Returns the DEF's die, in microns, and each pin's direction and shapes as {(layer, rectangle)}."""
    units = die = None
    pins = {}
    lines = []
    with open(path) as design:
        in_pins = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    failures.append(f"FAIL layout {path.name}: the die is not a rectangle: {line.strip()}")
                    return None, None
                die = numbers
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                lines.append(line.strip())
    if units is None or die is None or not lines:
        failures.append(f"FAIL layout {path.name}: units, die or pins not found")
        return None, None
    scale = 1.0 / units
    for statement in " ".join(lines).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            failures.append(f"FAIL layout {path.name}: pin statement not understood: {statement[:100]}")
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = set()
        for port in re.split(r"\+ PORT", statement)[1:] if "+ PORT" in statement else [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                failures.append(f"FAIL layout {path.name}: pin {name.group(1)} has an unplaced port")
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer in re.finditer(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(layer.group(2)), int(layer.group(3))),
                           ORIENT[orient](int(layer.group(4)), int(layer.group(5)))]
                box = rectangle(corners[0][0] + x, corners[0][1] + y, corners[1][0] + x, corners[1][1] + y)
                shapes.add((layer.group(1), tuple(round(value * scale, 3) for value in box)))
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                failures.append(f"FAIL layout {path.name}: pin {name.group(1)} has a polygon or via, not handled")
        pins[name.group(1)] = (direction.group(1) if direction else None, shapes)
    origin = (die[0] * scale, die[1] * scale)
    die_size = (round((die[2] - die[0]) * scale, 3), round((die[3] - die[1]) * scale, 3))
    shifted = {}
    for name, (direction, shapes) in pins.items():
        shifted[name] = (direction, {(layer, tuple(round(value - origin[index % 2], 3) for index, value in enumerate(box)))
                                     for layer, box in shapes})
    return die_size, shifted


def read_lef(path, macro, failures):
    """Returns the macro's size, each pin's direction and shapes, and its obstructed layers."""
    text = path.read_text()
    block = re.search(r"^MACRO " + re.escape(macro) + r"\s*$(.*?)^END " + re.escape(macro) + r"\s*$", text, re.S | re.M)
    if not block:
        failures.append(f"FAIL layout {path.name}: macro {macro} not found")
        return None, None, None
    body = block.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
        shapes = set()
        layer = None
        for line in pin.group(2).splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.add((layer, rectangle(*(round(float(value), 3) for value in fields[1:5]))))
            elif fields[:1] in (["POLYGON"], ["VIA"]):
                failures.append(f"FAIL layout {path.name}: pin {pin.group(1)} has a polygon or via, not handled")
        pins[pin.group(1)] = (direction.group(1) if direction else None, shapes)
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not size:
        failures.append(f"FAIL layout {path.name}: no SIZE")
        return None, pins, layers
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), pins, layers


def side(box, size):
    sides = [name for name, touches in (("west", box[0] <= 0), ("south", box[1] <= 0), ("east", box[2] >= size[0]),
                                        ("north", box[3] >= size[1])) if touches]
    return "/".join(sides) or "inside"


def layout(arguments):
    failures = []
    die, def_pins = read_def_pins(arguments.def_file, failures)
    size, lef_pins, layers = read_lef(arguments.lef, arguments.macro, failures)
    if die is None or size is None or lef_pins is None:
        return finish("layout", failures)

    print(f"{arguments.macro}: LEF {size[0]} x {size[1]} um, DEF die {die[0]} x {die[1]} um, "
          f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins")
    if size != die:
        failures.append(f"FAIL layout {arguments.macro}: LEF size {size} against the DEF's die {die}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"FAIL layout {arguments.macro}: pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"FAIL layout {arguments.macro}: pin {name} is in the LEF only")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            failures.append(f"FAIL layout {arguments.macro}: pin {name} is {lef_direction} in the LEF, "
                            f"{def_direction} in the DEF")
        if def_shapes != lef_shapes:
            extra = sorted(lef_shapes - def_shapes)[:2]
            lost = sorted(def_shapes - lef_shapes)[:2]
            failures.append(f"FAIL layout {arguments.macro}: pin {name} differs, LEF only {extra}, DEF only {lost}")
        if not lef_shapes:
            failures.append(f"FAIL layout {arguments.macro}: pin {name} has no shape")
        for layer, box in lef_shapes:
            key = (side(box, size) if not name.startswith(("VDD", "VSS")) else "supply", layer)
            sides[key] = sides.get(key, 0) + 1
    for (where, layer), count in sorted(sides.items()):
        print(f"  {count:4} pin shapes {where} on {layer}")

    print(f"  obstructed: {' '.join(sorted(layers)) or 'none'}")
    for layer in arguments.obstructed:
        if layer not in layers:
            failures.append(f"FAIL layout {arguments.macro}: {layer} is not obstructed")
    for layer in arguments.free:
        if layer in layers or any(shape_layer == layer for _, shapes in lef_pins.values() for shape_layer, _ in shapes):
            failures.append(f"FAIL layout {arguments.macro}: {layer} is used, and must stay free")
    return finish("layout", failures)


def finish(name, failures):
    for line in failures:
        print(line)
    if failures:
        print(f"views {name}: FAIL ({len(failures)} findings)")
        return 1
    print(f"views {name}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the routed layout.")
    subcommands = parser.add_subparsers(dest="command", required=True)

    command = subcommands.add_parser("wrapper", help="a module around the block, for its timing view")
    command.add_argument("--netlist", required=True, type=Path)
    command.add_argument("--module", required=True)
    command.add_argument("--output", required=True, type=Path)

    command = subcommands.add_parser("ports", help="the port constraints of a written SDC")
    command.add_argument("--sdc", required=True, type=Path)
    command.add_argument("--output", required=True, type=Path)

    command = subcommands.add_parser("timing", help="the view's port timing against flat timing")
    command.add_argument("--reports", required=True, type=Path)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)

    command = subcommands.add_parser("layout", help="the abstract's outline and pins against the routed DEF")
    command.add_argument("--lef", required=True, type=Path)
    command.add_argument("--def", dest="def_file", required=True, type=Path)
    command.add_argument("--macro", required=True)
    command.add_argument("--obstructed", nargs="*", default=[])
    command.add_argument("--free", nargs="*", default=[])

    arguments = parser.parse_args()
    inputs = {"wrapper": ["netlist"], "ports": ["sdc"], "timing": [], "layout": ["lef", "def_file"]}
    for name in inputs[arguments.command]:
        if not getattr(arguments, name).is_file():
            sys.exit(f"views: {getattr(arguments, name)} is missing")
    run = {"wrapper": wrapper, "ports": port_constraints, "timing": timing, "layout": layout}
    return run[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main() or 0)
