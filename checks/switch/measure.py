#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

LIMIT_CYCLES = 8.0         # cycles of the slower clock
PATH_SPREAD = 0.02         # of the clk_a period
RESOLUTION = 0.001         # ns, the simulation's time step
NEAR_EDGE = 0.1            # ns, a select arrival this close to a clock edge counts as near it
DIRECTIONS = ("A_to_B", "B_to_A")

# First stages of the synchronizers, where a timing-check violation is the
# crossing itself and not a fault.
SYNCHRONIZER = re.compile(r"(stage1|stage\[\d\])\$")


class Miss(Exception):
    pass


# Periods in ns from frequencies in MHz, which must be whole kHz. The edges of
# both sources repeat every beat, the least common multiple of the periods.
class Clocks:
    def __init__(self, clk_a_mhz, clk_b_mhz):
        khz = {}
        for name, text in (("clk_a", clk_a_mhz), ("clk_b", clk_b_mhz)):
            value = Fraction(text) * 1000
            if value.denominator != 1 or value <= 0:
                raise ValueError(f"{name} at {text} MHz is not a whole number of kHz")
            khz[name] = value.numerator
        self.mhz_a = clk_a_mhz
        self.mhz_b = clk_b_mhz
        self.period_a = 1.0e6 / khz["clk_a"]
        self.period_b = 1.0e6 / khz["clk_b"]
        divisor = math.gcd(khz["clk_a"], khz["clk_b"])
        self.beat = 1.0e6 / divisor
        self.ratio = f"{khz['clk_a'] // divisor}:{khz['clk_b'] // divisor}"
        self.shorter = min(self.period_a, self.period_b)
        self.slower = max(self.period_a, self.period_b)
        self.slower_name = "clk_b" if self.period_b >= self.period_a else "clk_a"


def read_run(folder):
    log = folder / "sim.log"
    status = folder / "sim.status"
    for path in (log, status):
        if not path.is_file():
            raise Miss(f"{path} is missing")
    run = {"edges": {}, "switches": [], "pins": [], "cases": [], "stops": [], "starts": [], "reset": None,
           "end": None, "sweep_end": None, "beat": None, "beat_length": None, "duty": None,
           "periods": None, "passed": False,
           "status": status.read_text().strip(), "errors": [], "pin_count": None, "silent": None}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "EDGE" and len(words) == 4:
            run["edges"].setdefault(words[1], []).append((float(words[2]), words[3]))
        elif words[0] == "SWITCH" and len(words) == 5 and words[1] in DIRECTIONS:
            run["switches"].append((words[1], float(words[2]), words[3], float(words[4])))
        elif words[0] == "PINS" and len(words) == 5 and words[1] == "count":
            run["pin_count"], run["silent"] = int(words[2]), int(words[4])
        elif words[0] == "PINS" and len(words) == 20:
            run["pins"].append({"window": words[1], "high": float(words[3]), "high_pin": int(words[4]),
                                "high_at": float(words[5]), "low": float(words[7]), "low_pin": int(words[8]),
                                "low_at": float(words[9]), "margin": float(words[11]),
                                "margin_pin": int(words[12]), "arrival": float(words[14]),
                                "arrival_pin": int(words[15]), "waiting": int(words[17]), "active": int(words[19])})
        elif words[0] == "CASE":
            run["cases"].append(words[1:])
        elif words[0] in ("STOP", "START") and len(words) >= 3:
            run["stops" if words[0] == "STOP" else "starts"].append((words[1], float(words[2])))
        elif line.startswith("SOURCES ") and len(words) == 7:
            run["periods"] = (float(words[2]), float(words[4]))
            run["duty"] = float(words[6])
        elif line.startswith("BEAT ") and len(words) == 3:
            run["beat"] = float(words[1])
            run["beat_length"] = float(words[2])
        elif line.startswith("RESET RELEASE "):
            run["reset"] = float(words[2])
        elif line.startswith("SWEEP END "):
            run["sweep_end"] = float(words[2])
        elif line.startswith("SWITCH RUN END "):
            run["end"] = float(words[3])
        elif line.startswith("SWITCH BENCH PASS"):
            run["passed"] = True
        elif re.match(r"(ERROR|FATAL|Error|Fatal)\b", line):
            run["errors"].append(line.strip())
        elif words[0] in ("EDGE", "SWITCH", "PINS"):
            raise Miss(f"unparsed line in the log: {line.strip()}")
    return run


# Phases that begin at or after start and end before stop, as (length, start)
def phases(edges, start, stop, exempt=()):
    high = []
    low = []
    for (t0, v0), (t1, v1) in zip(edges, edges[1:]):
        if t0 < start or t1 > stop or any(begin <= t1 <= end for begin, end in exempt):
            continue
        if v0 == "1" and v1 == "0":
            high.append((t1 - t0, t0))
        elif v0 == "0" and v1 == "1":
            low.append((t1 - t0, t0))
    return high, low


def rises(edges, start, stop=math.inf):
    return [t for t, v in edges if v == "1" and start <= t < stop]


def changes(edges, start):
    return [t for t, _ in edges if t >= start]


def timing_violations(folder, after):
    report = folder / "tchk.rpt"
    if not report.is_file():
        raise Miss(f"{report} is missing")
    crossing = 0
    other = []
    for line in report.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 4:
            raise Miss(f"unparsed line in {report}: {line}")
        if float(fields[0]) / 1000.0 < after:
            continue
        if SYNCHRONIZER.search(fields[1]):
            crossing += 1
        else:
            other.append(f"{fields[3]} at {fields[1]}, {float(fields[0]) / 1000.0:.3f} ns")
    return crossing, other


# Largest gap between points on a circle of the given length
def largest_gap(points, length):
    points = sorted(points)
    return max([b - a for a, b in zip(points, points[1:])] + [points[0] + length - points[-1]])


# Signed distance from a time to the nearest of the sorted edges
def nearest(edges, when):
    index = bisect.bisect_left(edges, when)
    candidates = [edges[k] for k in (index - 1, index) if 0 <= k < len(edges)]
    if not candidates:
        return math.inf
    return min((when - edge for edge in candidates), key=abs)


# Returns the shortest high and low phase at the mux output from shortly
# before the switch to the next one, the switch time in cycles of the slower
# clock, and the misses. The switch ends at the first rising edge of the new
# source at the mux output.
def measure_switch(clocks, edges, gated, direction, ordered, stop, limit):
    old, new = direction[0], direction[-1]
    misses = []
    high, low = phases(edges, ordered - 4 * clocks.slower, stop)
    if not high or not low:
        return None, None, math.inf, [f"no full phase around the switch at {ordered:.3f} ns"]
    for (length, when), kind in ((min(high), "high"), (min(low), "low")):
        if length < limit - RESOLUTION:
            misses.append(f"{kind} phase of {length:.3f} ns at {when:.3f} ns, shorter than the {limit:.3f} ns limit")
    shortest = (min(high)[0], min(low)[0])

    first_new = rises(gated[new], ordered, stop)
    if not first_new:
        return (*shortest, math.inf, misses + [f"clk_{new.lower()} never passed the mux after the switch at "
                                               f"{ordered:.3f} ns"])
    arrival = rises(edges, first_new[0], stop)
    if not arrival or arrival[0] - first_new[0] > clocks.shorter / 2:
        return (*shortest, math.inf, misses + [f"the first clk_{new.lower()} pulse through the mux, at "
                                               f"{first_new[0]:.3f} ns, made no rising edge"])
    late_old = rises(gated[old], first_new[0], stop)
    if late_old:
        misses.append(f"clk_{old.lower()} still passed at {late_old[0]:.3f} ns, after clk_{new.lower()} took over")
    cycles = (arrival[0] - ordered) / clocks.slower
    if cycles > LIMIT_CYCLES:
        misses.append(f"the switch at {ordered:.3f} ns took {cycles:.2f} cycles of {clocks.slower_name}")
    return (*shortest, cycles, misses)


# Where the select met both sources: its arrival at side A's synchronizer in
# the beat, its arrival at each side's synchronizer after that side's last
# clock edge, and its distance to the nearest rising edge at the old and at
# the new side's synchronizer (negative ahead of the edge)
def select_phase(clocks, run, direction, ordered):
    arrival = {}
    for side in "ab":
        found = changes(run["edges"].get(f"select_d_{side}", []), ordered)
        if not found or found[0] - ordered > clocks.shorter:
            raise Miss(f"the select never reached side {side.upper()}'s synchronizer after {ordered:.3f} ns")
        arrival[side] = found[0]
    edges_at = {side: [t for t, _ in run["edges"].get(f"select_clock_{side}", [])] for side in "ab"}
    after = {}
    for side, period in (("a", clocks.period_a), ("b", clocks.period_b)):
        index = bisect.bisect_right(edges_at[side], arrival[side])
        if not index:
            raise Miss(f"no clock edge at side {side.upper()}'s synchronizer before {arrival[side]:.3f} ns")
        after[side] = (arrival[side] - edges_at[side][index - 1]) % period
    old, new = direction[0].lower(), direction[-1].lower()
    return ((arrival["a"] - run["beat"]) % clocks.beat, after, nearest(edges_at[old], arrival[old]),
            nearest(edges_at[new], arrival[new]))


def special_cases(clocks, run, clocks_b):
    outcomes = []
    misses = []
    cases = {tuple(words[:2]) if words[0] == "stopped_target" else tuple(words[:3]): words for words in run["cases"]}
    expected = [("stopped_target", "write"), ("stopped_target", "refused"), ("stopped_target", "done"),
                ("stopped_source", "clk_b", "refused"), ("stopped_source", "clk_b", "reset"),
                ("stopped_source", "clk_a", "refused"), ("stopped_source", "clk_a", "reset"),
                ("stopped_source", "clk_a", "select"), ("stopped_source", "clk_a", "done")]
    missing = [" ".join(key) for key in expected if key not in cases]
    if missing:
        return [], [f"special case lines missing: {', '.join(missing)}"]

    # Switch towards a stopped clk_b, completed once clk_b starts
    written = float(cases[("stopped_target", "write")][2])
    started = [t for name, t in run["starts"] if name == "clk_b" and t > written]
    first_edge = rises([(t, "1") for t in clocks_b], started[0]) if started else []
    done = float(cases[("stopped_target", "done")][2])
    if not first_edge:
        misses.append("stopped target: no clk_b edge after it started")
    else:
        cycles = (done - first_edge[0]) / clocks.slower
        outcomes.append(f"switch to a stopped clk_b: core accesses refused after "
                        f"{cases[('stopped_target', 'refused')][2]} access cycles, switch completed "
                        f"{cycles:.2f} cycles of {clocks.slower_name} after clk_b's first edge")
        if cycles > LIMIT_CYCLES:
            misses.append(f"stopped target: the switch took {cycles:.2f} cycles of {clocks.slower_name} "
                          f"once clk_b started")

    # Selected source stopped, recovered by rst_n
    for source in ("clk_b", "clk_a"):
        refused = cases[("stopped_source", source, "refused")][3]
        text = f"{source} stopped while selected: core accesses refused after {refused} access cycles, rst_n cleared it"
        if source == "clk_a":
            selected = float(cases[("stopped_source", "clk_a", "select")][3])
            through = float(cases[("stopped_source", "clk_a", "done")][3])
            cycles = (through - selected) / clocks.slower
            text += f", switch to clk_b after rst_n took {cycles:.2f} cycles of {clocks.slower_name}"
            if cycles > LIMIT_CYCLES:
                misses.append(f"stopped source: the switch to clk_b after rst_n took {cycles:.2f} cycles of "
                              f"{clocks.slower_name}")
        outcomes.append(text)
    return outcomes, misses


def judge(clocks, corner, folder, pin_names):
    run = read_run(folder)
    misses = []
    if run["end"] is None:
        raise Miss("the simulation did not reach its end" + (f" ({run['errors'][0]})" if run["errors"] else ""))
    if run["status"] != "0":
        misses.append(f"the simulation exited with {run['status']}")
    if not run["passed"]:
        misses.append("the testbench reported errors: " + "; ".join(run["errors"][:4]))
    for key in ("reset", "beat", "duty", "periods", "sweep_end", "pin_count"):
        if run[key] is None:
            raise Miss(f"no {key} line in the log")
    for name, ran, wanted in (("clk_a period", run["periods"][0], clocks.period_a),
                              ("clk_b period", run["periods"][1], clocks.period_b),
                              ("beat", run["beat_length"], clocks.beat)):
        if abs(ran - wanted) > 1.0e-4:
            raise Miss(f"the testbench ran a {name} of {ran} ns, not {wanted:.6f} ns")
    for direction in DIRECTIONS:
        if direction not in [name for name, _, _, _ in run["switches"]]:
            raise Miss(f"no {direction} switch in the log")
    if run["pin_count"] != len(pin_names):
        raise Miss(f"{run['pin_count']} pins probed, {len(pin_names)} in the probe list")

    crossing, other = timing_violations(folder, run["reset"])
    misses.extend(f"timing-check violation: {violation}" for violation in other[:10])
    if len(other) > 10:
        misses.append(f"{len(other) - 10} more timing-check violations")

    # LIMIT
    # The limit is the shorter source's shortest phase, that of clk_a, taken
    # at the mux output from clk_a alone before the first switch, because
    # rise and fall delays differ along the path. It must lie within
    # PATH_SPREAD of the source's own phase at the clk_a period in use.
    if clocks.period_a > clocks.period_b:
        raise Miss("clk_a is the slower source, but the limit is taken from clk_a alone")
    duty = run["duty"]
    source_phase = min(duty, 1.0 - duty) * clocks.period_a
    edges = run["edges"].get("mux_out")
    gated = {"A": run["edges"].get("gated_a", []), "B": run["edges"].get("gated_b", [])}
    if not edges:
        raise Miss("no edges of mux_out in the log")
    misses.extend(f"mux_out is {v} at {t:.3f} ns" for t, v in edges if v not in ("0", "1"))
    first_switch = run["switches"][0][1]
    start = rises(gated["A"], run["reset"], first_switch)
    if len(start) < 20:
        raise Miss("too few clk_a cycles at the mux output before the first switch")
    high, low = phases(edges, start[1], first_switch)
    limit = min(min(high)[0], min(low)[0])
    if abs(limit - source_phase) > PATH_SPREAD * clocks.period_a:
        misses.append(f"mux_out: clk_a alone has a {limit:.3f} ns phase, more than {PATH_SPREAD:.0%} of its "
                      f"period from its source's {source_phase:.3f} ns")

    # PINS
    windows = [window for window in run["pins"] if window["window"] in DIRECTIONS]
    base = [window for window in run["pins"] if window["window"] == "base"]
    special = [window for window in run["pins"] if window["window"] == "special"]
    if len(windows) != len(run["switches"]) or len(base) != 1 or len(special) != 1:
        raise Miss(f"{len(windows)} pin windows for {len(run['switches'])} switches")
    pin_limit = min(base[0]["high"], base[0]["low"])
    if abs(pin_limit - source_phase) > PATH_SPREAD * clocks.period_a:
        misses.append(f"clk_core: clk_a alone has a {pin_limit:.3f} ns phase at "
                      f"{pin_names[base[0]['low_pin'] if base[0]['low'] < base[0]['high'] else base[0]['high_pin']]}, "
                      f"more than {PATH_SPREAD:.0%} of its period from its source's {source_phase:.3f} ns")
    if run["silent"]:
        misses.append(f"clk_core: {run['silent']} probed pins saw no clk_a cycle before the first switch")

    # SWITCHES
    stops = [t for _, t, _, _ in run["switches"][1:]] + [run["sweep_end"]]
    clocks_b = [t for t, _ in run["edges"].get("select_clock_b", [])]
    rows = []
    phase_lines = []
    for direction in DIRECTIONS:
        results = []
        for (name, ordered, aim, target), stop, window in zip(run["switches"], stops, windows):
            if name != direction:
                continue
            if window["window"] != direction:
                raise Miss(f"pin window {window['window']} follows a {direction} switch")
            high, low, cycles, found = measure_switch(clocks, edges, gated, direction, ordered, stop, limit)
            beat, after, old_margin, new_margin = select_phase(clocks, run, direction, ordered)
            pin_cycles = (window["arrival"] - ordered) / clocks.slower if window["arrival"] > ordered else math.inf
            found = [f"mux_out {direction}: {miss}" for miss in found]
            if window["margin"] < -RESOLUTION:
                found.append(f"clk_core {direction}: a phase {-window['margin']:.3f} ns below its pin's limit at "
                             f"{pin_names[window['margin_pin']]}, switch at {ordered:.3f} ns")
            if pin_cycles > LIMIT_CYCLES:
                found.append(f"clk_core {direction}: the switch at {ordered:.3f} ns reached every pin after "
                             f"{pin_cycles:.2f} cycles of {clocks.slower_name}")
            misses.extend(found)
            results.append((high, low, cycles, window, pin_cycles, beat, old_margin, new_margin, after))
            phase_lines.append(f"{corner} {direction} {aim} {target:+.4f} at {ordered:.3f} ns: beat phase "
                               f"{beat:.3f} ns, to old edge {old_margin:+.3f} ns, to new edge {new_margin:+.3f} ns, "
                               f"switch {cycles:.2f} cycles at mux_out, {pin_cycles:.2f} at clk_core"
                               + ("" if not found else " FAIL"))

        # The sweep covers the beat, and with it every phase of the select
        # against each source, which the gaps below show.
        gap = largest_gap([result[5] for result in results], clocks.beat)
        gap_a = largest_gap([result[8]["a"] for result in results], clocks.period_a)
        gap_b = largest_gap([result[8]["b"] for result in results], clocks.period_b)
        near_old = sum(abs(result[6]) <= NEAR_EDGE for result in results)
        near_new = sum(abs(result[7]) <= NEAR_EDGE for result in results)
        highs = [result[0] for result in results if result[0] is not None]
        lows = [result[1] for result in results if result[1] is not None]
        worst = max(result[2] for result in results)
        worst_pins = max(result[4] for result in results)
        rows.append((corner, f"{duty * 100:.0f}/{100 - duty * 100:.0f}", direction, str(len(results)),
                     f"{gap:.2f}", f"{gap_a:.2f}/{gap_b:.2f}", f"{near_old}/{near_new}",
                     f"{min(highs):.3f}" if highs else "-", f"{min(lows):.3f}" if lows else "-", f"{limit:.3f}",
                     f"{min(result[3]['high'] for result in results):.3f}",
                     f"{min(result[3]['low'] for result in results):.3f}", f"{pin_limit:.3f}",
                     "never" if math.isinf(worst) else f"{worst:.2f}",
                     "never" if math.isinf(worst_pins) else f"{worst_pins:.2f}"))

    # SPECIAL CASES
    # rst_n may cut a phase only while it is low.
    resets = run["edges"].get("rst_n", [])
    exempt = [(t0, t1) for (t0, v0), (t1, _) in zip(resets, resets[1:]) if v0 == "0"]
    high, low = phases(edges, run["sweep_end"], run["end"], exempt)
    for length, when in [item for item in (min(high, default=None), min(low, default=None)) if item]:
        if length < limit - RESOLUTION:
            misses.append(f"mux_out special cases: a {length:.3f} ns phase at {when:.3f} ns")
    if special[0]["margin"] < -RESOLUTION:
        misses.append(f"clk_core special cases: a phase {-special[0]['margin']:.3f} ns below its pin's limit at "
                      f"{pin_names[special[0]['margin_pin']]}")
    outcomes, found = special_cases(clocks, run, clocks_b)
    misses.extend(f"special cases: {miss}" for miss in found)

    notes = [f"timing-check violations after reset: {crossing} at synchronizer first stages, {len(other)} elsewhere",
             f"clk_core: {run['pin_count']} probed pins, {max(w['active'] for w in windows)} at most clocked in a "
             f"switch window, {min(w['active'] for w in windows)} at least"]
    return rows, misses, notes + outcomes, phase_lines


def main():
    parser = argparse.ArgumentParser(description="Measure and judge the clock switches of the netlist runs.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a run folder with sim.log, sim.status and tchk.rpt")
    parser.add_argument("--pins", type=Path, required=True, help="the probed clock pins, in probe order")
    parser.add_argument("--clk-a-mhz", required=True, help="clk_a as the runs had it, in MHz")
    parser.add_argument("--clk-b-mhz", required=True, help="clk_b as the runs had it, in MHz")
    parser.add_argument("--table", type=Path, help="also write the table, notes and phases here")
    args = parser.parse_args()

    try:
        clocks = Clocks(args.clk_a_mhz, args.clk_b_mhz)
    except ValueError as error:
        print(f"MISS {error}")
        print("SWITCH CHECK FAIL")
        return 1
    title = (f"clk_a {clocks.mhz_a} MHz ({clocks.period_a:.6f} ns) against clk_b {clocks.mhz_b} MHz "
             f"({clocks.period_b:.6f} ns), {clocks.ratio}, beat {clocks.beat:.4f} ns, switches in cycles of "
             f"{clocks.slower_name}")
    print(title)
    if not args.pins.is_file():
        print(f"MISS {args.pins} is missing")
        print("SWITCH CHECK FAIL")
        return 1
    pin_names = args.pins.read_text().split()

    header = ("corner", "duty", "direction", "switches", "beat gap ns", "a/b gap ns", "near old/new",
              "mux high ns", "mux low ns", "mux limit ns", "core high ns", "core low ns", "core limit ns",
              "switch mux", "switch core")
    rows = []
    misses = []
    notes = []
    phase_lines = []
    for item in args.run:
        label, _, folder = item.partition("=")
        try:
            run_rows, run_misses, run_notes, run_phases = judge(clocks, label, Path(folder), pin_names)
        except Miss as miss:
            misses.append(f"{label}: {miss}")
            continue
        label = f"{label} {run_rows[0][1]}"
        rows.extend(run_rows)
        misses.extend(f"{label}: {miss}" for miss in run_misses)
        notes.extend(f"{label}: {note}" for note in run_notes)
        phase_lines.extend(run_phases)

    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    table = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    print("\n".join(table))
    print("\n".join(notes))
    if args.table:
        args.table.write_text("\n".join([title, ""] + table + [""] + notes + [""] + phase_lines) + "\n")
    for miss in misses:
        print(f"MISS {miss}")
    if misses or not rows:
        print("SWITCH CHECK FAIL")
        return 1
    print("SWITCH CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
