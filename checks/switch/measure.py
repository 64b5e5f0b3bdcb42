#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

PERIOD_A = 9.765625        # ns, clk_a at 102.4 MHz
PERIOD_B = 13.0208333      # ns, clk_b at 76.8 MHz, the slower source
LIMIT_CYCLES = 8.0         # cycles of the slower clock
PATH_SPREAD = 0.02         # of the clk_a period
RESOLUTION = 0.001         # ns, the simulation's time step
POINTS = ("mux_out", "clk_core")
DIRECTIONS = ("A_to_B", "B_to_A")

# First stages of the synchronizers, where a timing-check violation is the
# crossing itself and not a fault.
SYNCHRONIZER = re.compile(r"(stage1|stage\[\d\])\$")


class Miss(Exception):
    pass


def read_run(folder):
    log = folder / "sim.log"
    status = folder / "sim.status"
    for path in (log, status):
        if not path.is_file():
            raise Miss(f"{path} is missing")
    run = {"edges": {}, "switches": [], "reset": None, "end": None, "passed": False,
           "status": status.read_text().strip(), "errors": []}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "EDGE":
            run["edges"].setdefault(words[1], []).append((float(words[2]), words[3]))
        elif len(words) == 3 and words[0] == "SWITCH" and words[1] in DIRECTIONS:
            run["switches"].append((words[1], float(words[2])))
        elif line.startswith("RESET RELEASE "):
            run["reset"] = float(words[2])
        elif line.startswith("SWITCH RUN END "):
            run["end"] = float(words[3])
        elif line.startswith("SWITCH BENCH PASS"):
            run["passed"] = True
        elif re.match(r"(ERROR|FATAL|Error|Fatal)\b", line):
            run["errors"].append(line.strip())
    return run


# Phases that begin at or after start and end before stop, as (length, start)
def phases(edges, start, stop):
    high = []
    low = []
    for (t0, v0), (t1, v1) in zip(edges, edges[1:]):
        if t0 < start or t1 > stop:
            continue
        if v0 == "1" and v1 == "0":
            high.append((t1 - t0, t0))
        elif v0 == "0" and v1 == "1":
            low.append((t1 - t0, t0))
    return high, low


def rises(edges, start, stop):
    return [t for t, v in edges if v == "1" and start <= t < stop]


def timing_violations(folder, after):
    report = folder / "tchk.rpt"
    if not report.is_file():
        raise Miss(f"{report} is missing")
    crossing = 0
    other = []
    for line in report.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 4 or float(fields[0]) / 1000.0 < after:
            continue
        if SYNCHRONIZER.search(fields[1]):
            crossing += 1
        else:
            other.append(f"{fields[3]} at {fields[1]}, {float(fields[0]) / 1000.0:.3f} ns")
    return crossing, other


# Returns the shortest high and low phase from shortly before the switch to
# the next one, the switch time in cycles of clk_b, and the misses. The switch
# ends at the first rising edge of the new source at the point, which starts
# its first full cycle there.
def measure_switch(edges, gated, direction, ordered, stop, limit):
    old, new = direction[0], direction[-1]
    misses = []
    high, low = phases(edges, ordered - 4 * PERIOD_B, stop)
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
    if not arrival or arrival[0] - first_new[0] > PERIOD_A / 2:
        return (*shortest, math.inf, misses + [f"the first clk_{new.lower()} pulse through the mux, at "
                                               f"{first_new[0]:.3f} ns, made no rising edge"])
    late_old = rises(gated[old], first_new[0], stop)
    if late_old:
        misses.append(f"clk_{old.lower()} still passed at {late_old[0]:.3f} ns, after clk_{new.lower()} took over")
    cycles = (arrival[0] - ordered) / PERIOD_B
    if cycles > LIMIT_CYCLES:
        misses.append(f"the switch at {ordered:.3f} ns took {cycles:.2f} cycles of clk_b")
    return (*shortest, cycles, misses)


def judge(corner, folder):
    run = read_run(folder)
    misses = []
    if run["end"] is None:
        raise Miss("the simulation did not reach its end" + (f" ({run['errors'][0]})" if run["errors"] else ""))
    if run["status"] != "0":
        misses.append(f"the simulation exited with {run['status']}")
    if not run["passed"]:
        misses.append("the testbench reported errors: " + "; ".join(run["errors"][:4]))
    if run["reset"] is None:
        raise Miss("no reset release in the log")
    for direction in DIRECTIONS:
        if direction not in [name for name, _ in run["switches"]]:
            raise Miss(f"no {direction} switch in the log")

    crossing, other = timing_violations(folder, run["reset"])
    misses.extend(f"timing-check violation: {violation}" for violation in other[:10])
    if len(other) > 10:
        misses.append(f"{len(other) - 10} more timing-check violations")

    gated = {"A": run["edges"].get("gated_a", []), "B": run["edges"].get("gated_b", [])}
    first_switch = run["switches"][0][1]
    stops = [t for _, t in run["switches"][1:]] + [run["end"]]
    rows = []
    for point in POINTS:
        edges = run["edges"].get(point)
        if not edges:
            raise Miss(f"no edges of {point} in the log")
        point_misses = [f"{point} is {v} at {t:.3f} ns" for t, v in edges if v not in ("0", "1")][:1]

        # LIMIT
        # The sources are ideal 50% clocks, but rise and fall delays differ
        # along the mux path. The limit is the shortest phase of clk_a alone at
        # this point, from its second cycle after reset to the first switch,
        # and it must lie within PATH_SPREAD of half the clk_a period.
        start = rises(gated["A"], run["reset"], first_switch)
        if len(start) < 20:
            raise Miss(f"too few clk_a cycles at {point} before the first switch")
        high, low = phases(edges, start[1], first_switch)
        limit = min(min(high)[0], min(low)[0])
        if limit < PERIOD_A / 2 - PATH_SPREAD * PERIOD_A:
            point_misses.append(f"{point}: clk_a alone has a {limit:.3f} ns phase, more than "
                                f"{PATH_SPREAD:.0%} of its period below half of it")

        # A point that follows the gated clock with no delay ran without the SDF.
        delays = [arrival[0] - t for t in start if (arrival := rises(edges, t, t + PERIOD_A / 2))]
        if not delays or max(delays) < RESOLUTION:
            point_misses.append(f"{point}: follows the gated clk_a with no delay, so the run had no delays")
        misses.extend(point_misses)

        # SWITCHES
        for direction in DIRECTIONS:
            results = [measure_switch(edges, gated, direction, ordered, stop, limit)
                       for (name, ordered), stop in zip(run["switches"], stops) if name == direction]
            highs = [high for high, _, _, _ in results if high is not None]
            lows = [low for _, low, _, _ in results if low is not None]
            worst = max(cycles for _, _, cycles, _ in results)
            row_misses = [f"{point} {direction}: {miss}" for _, _, _, found in results for miss in found]
            misses.extend(row_misses)
            rows.append((corner, direction, point, str(len(results)),
                         f"{min(highs):.3f}" if highs else "-", f"{min(lows):.3f}" if lows else "-",
                         f"{limit:.3f}", "never" if math.isinf(worst) else f"{worst:.2f}", f"{LIMIT_CYCLES:g}",
                         "FAIL" if row_misses or point_misses else "pass"))
    return rows, misses, crossing, len(other)


def main():
    parser = argparse.ArgumentParser(description="Measure and judge the clock switches of the netlist runs.")
    parser.add_argument("--run", action="append", required=True, metavar="CORNER=FOLDER",
                        help="a corner's run folder with sim.log, sim.status and tchk.rpt")
    parser.add_argument("--table", type=Path, help="also write the table here")
    args = parser.parse_args()

    header = ("corner", "direction", "point", "switches", "shortest high ns", "shortest low ns", "limit ns",
              "switch cycles", "limit", "verdict")
    rows = []
    misses = []
    for item in args.run:
        corner, _, folder = item.partition("=")
        try:
            corner_rows, corner_misses, crossing, elsewhere = judge(corner, Path(folder))
        except Miss as miss:
            misses.append(f"{corner}: {miss}")
            rows.append((corner, "-", "-", "0", "-", "-", "-", "-", f"{LIMIT_CYCLES:g}", "FAIL"))
            continue
        rows.extend(corner_rows)
        misses.extend(f"{corner}: {miss}" for miss in corner_misses)
        print(f"{corner}: timing-check violations after reset: {crossing} at synchronizer first stages, "
              f"{elsewhere} elsewhere")

    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    table = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    print("\n".join(table))
    if args.table:
        args.table.write_text("\n".join(table) + "\n")
    for miss in misses:
        print(f"MISS {miss}")
    if misses or any(row[-1] == "FAIL" for row in rows):
        print("SWITCH CHECK FAIL")
        return 1
    print("SWITCH CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
