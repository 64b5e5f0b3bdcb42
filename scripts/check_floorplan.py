#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    KIT / f"sg13g2_sram/lef/{name}.lef" for name in (
        "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0    # outline rounded to rows and sites, port buffers
ASPECT = 1.5                       # height over width: the long side is west
ASPECT_TOLERANCE = 0.01
LANE_CHANNEL_UM = 40.0             # between stacked lanes
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal5", "TopMetal1"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = {"sentosa_ec": 8, "ec_lane": 1}
CHAIN_BALANCE_PCT = 5.0            # each chain within this share of the mean length
NEIGHBOUR_FANOUT = 16              # nets with more members are not data nets of one macro pin
GRID_SLACK_UM = 0.5                # macro placement snaps to the routing grid
CENTRING_PCT = 10.0                # converter pin group centre against the live path, share of the die height

# Register names of every synchronizer's first stage, and of the clock mux's own registers, which
# stay off the chains. Each pattern must match a register, so that a rename can't empty the check.
SYNC_FIRST_STAGES = {"sentosa_ec": [r"(^|/)stage1(\[\d+\])?\$", r"(^|/)u_\w*reset\w*/stage\[0\]\$"], "ec_lane": []}
OFF_CHAIN = {"sentosa_ec": ["u_clk_mux/*", "spare_*"], "ec_lane": ["spare_*"]}

# Side that each macro's pins must face, by instance. The delay line faces the window registers:
# south when it lies across the strip's east boundary, west when it stands upright in the strip.
FACING = {
    "sentosa_ec": {"*u_cap_ref*": "S", "*u_cap_rx*": "S", "*u_delay*": ("DELAY_PLACEMENT", {"across": "S", "beside": "W"}),
                   "*u_lane*": "W"},
    "ec_lane": {"*u_bank*": "S"},
}

# The chip's TopMetal2 straps run east to west, one of each net every 151.2 um (two of the top's
# TopMetal1 strap pitches), VSS half a pitch above VDD. The grid is fed where they cross the top's
# TopMetal1 straps, and the sign-off configuration lists those points.
CHIP_STRAP_PITCH_UM = 151.2
CHIP_STRAP_OFFSET_UM = {"VDD": 37.8, "VSS": 113.4}
FEED_LAYER = "TopMetal1"

SCAN_TWINS = {"sg13g2_sdfrbp_1": "sg13g2_dfrbp_1", "sg13g2_sdfrbp_2": "sg13g2_dfrbp_2",
              "sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2"}

CHECKS = ["outline", "utilization", "keepouts", "pins", "orientation", "scan", "layers", "power"]


def converter_order():
    order = []
    for part in ("i", "q"):
        for bit in range(14):
            if bit < 12:
                order += [f"cv_ref_{part}[{bit}]", f"cv_rx_{part}[{bit}]"]
            order.append(f"cv_out_{part}[{bit}]")
        if part == "i":
            order += ["cv_ref_valid", "cv_rx_valid", "cv_out_valid", "clk_a", "clk_b"]
    return order


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


TOP_SIDES = {
    "W": converter_order(),
    "N": ["pclk", "presetn", "rst_n", *bus("paddr", 12), "psel", "penable", "pwrite", *bus("pwdata", 32),
          *bus("prdata", 32), "pready", "pslverr", "irq"],
    "S": ["scan_clk", "scan_mode", "scan_en", *bus("scan_in", 8), *bus("scan_out", 8)],
}


# LEF

class Master:
    def __init__(self, name):
        self.name, self.kind, self.width, self.height, self.pins = name, "", 0.0, 0.0, {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]

    def is_register(self):
        return "CLK" in self.pins and ("D" in self.pins or "SCD" in self.pins)

    def is_scan_register(self):
        return "SCD" in self.pins and "SCE" in self.pins

    def passes_through(self):
        """Buffers, inverters and delay cells, which may sit on a chain."""
        return self.kind.startswith("CORE") and len(self.inputs()) == 1 and len(self.outputs()) == 1 and not self.is_register()


def read_lef(paths, masters, sites):
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site[2])
            sites[site[1]] = (float(size[1]), float(size[2]))
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            master = masters[found[1]] = Master(found[1])
            body = found[2]
            if kind := re.search(r"^\s*CLASS\s+([^;]+);", body, re.M):
                master.kind = " ".join(kind[1].split())
            if size := re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body):
                master.width, master.height = float(size[1]), float(size[2])
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                way, use = re.search(r"DIRECTION\s+(\w+)", pin[2]), re.search(r"USE\s+(\w+)", pin[2])
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2])]
                master.pins[pin[1]] = {"direction": way[1] if way else "INPUT", "use": use[1] if use else "SIGNAL",
                                       "rects": rects}


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def pairs(words):
    """The (x, y) points of a statement, '*' repeating the last coordinate."""
    found, last = [], (0.0, 0.0)
    for at in range(len(words) - 3):
        if words[at] == "(" and words[at + 3] == ")":
            x, y = words[at + 1], words[at + 2]
            last = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            found.append(last)
    return found


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return [part.strip() for part in found[1].split(";") if part.strip().startswith("-")] if found else []


ROUTING_WORDS = ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")


def wiring_layers(words):
    """The layers that carry wires, as against vias placed on them, in a net's routing."""
    layers, at = set(), 0
    while at < len(words):
        if words[at] not in ROUTING_WORDS or at + 1 >= len(words) or words[at + 1] == "(":
            at += 1
            continue
        layer, corners, at = words[at + 1], 0, at + 2
        while at < len(words) and words[at] not in ROUTING_WORDS:
            if words[at] == "+" and at + 1 < len(words) and words[at + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            corners += words[at] == "(" or 2 * (words[at] == "RECT")
            at += 1
        if corners >= 2:
            layers.add(layer)
    return layers


def straps(words, scale):
    """The straight segments of a special net: (layer, x1, y1, x2, y2) in microns."""
    starts = [at for at, word in enumerate(words) if word in ROUTING_WORDS and at + 1 < len(words) and words[at + 1] != "("]
    found = []
    for start, end in zip(starts, starts[1:] + [len(words)]):
        corners = pairs(words[start + 2:end])
        if len(corners) >= 2:
            (x1, y1), (x2, y2) = corners[0], corners[1]
            found.append((words[start + 1], x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    return found


class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.path = Path(path)
        self.design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)[1]
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        corners = [self.um(point) for point in pairs(tokens(re.search(r"DIEAREA(.*?);", text, re.S)[1]))]
        self.die = (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))

        self.rows = []
        for statement in re.findall(r"^\s*ROW\s+([^;]+);", text, re.M):
            words = statement.split()
            count, step = 1, 0.0
            if "DO" in words:
                at = words.index("DO")
                count = int(words[at + 1]) * int(words[at + 3])
            if "STEP" in words:
                step = float(words[words.index("STEP") + 1]) / self.scale
            self.rows.append({"site": words[1], "x": float(words[2]) / self.scale, "y": float(words[3]) / self.scale,
                              "count": count, "step": step})

        self.components = {}
        for statement in section(text, "COMPONENTS"):
            words = tokens(statement)
            entry = {"master": words[2], "placed": None, "orient": "N", "halo": None}
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["placed"] = self.um((float(words[at + 2]), float(words[at + 3])))
                    entry["orient"] = words[at + 5]
                elif word == "HALO":
                    start = at + 1 + (words[at + 1] == "SOFT")
                    entry["halo"] = [float(value) / self.scale for value in words[start:start + 4]]
            self.components[unescape(words[1])] = entry

        self.pins = {}
        for statement in section(text, "PINS"):
            words = tokens(statement)
            entry = {"direction": "INPUT", "use": "SIGNAL", "layers": [], "shapes": [], "placed": None}
            for at, word in enumerate(words):
                if word == "DIRECTION":
                    entry["direction"] = words[at + 1]
                elif word == "USE":
                    entry["use"] = words[at + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[at + 1])
                    entry["shapes"].append([self.um(point) for point in pairs(words[at + 2:at + 10])[:2]])
                elif word in ("PLACED", "FIXED", "COVER"):
                    entry["placed"] = self.um((float(words[at + 2]), float(words[at + 3])))
            self.pins[unescape(words[1])] = entry

        self.special_layers, self.special_wires = set(), {}
        for statement in section(text, "SPECIALNETS"):
            words = tokens(statement)
            self.special_layers |= wiring_layers(words)
            self.special_wires[unescape(words[1])] = straps(words, self.scale)

        self.nets, self.net_of, self.wire_layers = {}, {}, set()
        for statement in section(text, "NETS"):
            words = tokens(statement)
            members, at = [], 2
            while at + 3 < len(words) and words[at] == "(":
                members.append((unescape(words[at + 1]), unescape(words[at + 2])))
                at = words.index(")", at) + 1
            name = unescape(words[1])
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
            self.wire_layers |= wiring_layers(words)

    def um(self, point):
        return (point[0] / self.scale, point[1] / self.scale)

    def pin_box(self, name):
        """A port's shape, placed, in microns."""
        pin = self.pins[name]
        px, py = pin["placed"] or (0.0, 0.0)
        boxes = [(px + a[0], py + a[1], px + b[0], py + b[1]) for a, b in (shape for shape in pin["shapes"] if len(shape) == 2)]
        if not boxes:
            return (px, py, px, py)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


# GEOMETRY

VECTORS = {"N": (0, 1), "S": (0, -1), "E": (1, 0), "W": (-1, 0)}


def turn(side, orient):
    """The side that an edge faces once its macro is placed in orient: a mirror (FN about the y axis,
    FS about the x axis, FE and FW likewise) and then quarter turns counterclockwise."""
    x, y = VECTORS[side]
    if orient in ("FN", "FE"):
        x = -x
    elif orient in ("FS", "FW"):
        y = -y
    for _ in range({"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FS": 0, "FE": 1, "FW": 1}[orient]):
        x, y = -y, x
    return next(name for name, vector in VECTORS.items() if vector == (x, y))


def nearest_edge(box, outline):
    gaps = {"W": box[0] - outline[0], "E": outline[2] - box[2], "S": box[1] - outline[1], "N": outline[3] - box[3]}
    return min(gaps, key=gaps.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def spacing(one, other):
    return max(other[0] - one[2], one[0] - other[2], other[1] - one[3], one[1] - other[3])


def inside(box, outline):
    return box[0] >= outline[0] and box[1] >= outline[1] and box[2] <= outline[2] and box[3] <= outline[3]


def matches(patterns, name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# FLOW SETTINGS

def flow_settings(config, names):
    """The flow's variables as make expands them, the platform's defaults included."""
    platform = FLOW_HOME / "platforms" / "ihp-sg13g2"
    rules = "".join(f"\n\t@echo '{name}=$({name})'" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as extra:
        extra.write(f"print-floorplan-settings:{rules}\n")
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", str(config), "-f", str(platform / "config.mk"), "-f", extra.name,
             "print-floorplan-settings"], cwd=ROOT, capture_output=True, text=True,
            env=os.environ | {"MAKEFLAGS": "", "PLATFORM_DIR": str(platform), "FLOW_HOME": str(FLOW_HOME)})
    finally:
        os.unlink(extra.name)
    if result.returncode:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


# LEVELS

class Level:
    def __init__(self, name, path, config, lefs, lane=None):
        self.name, self.config, self.lane, self.core_area = name, config, lane, None
        self.layout = Layout(path)
        self.masters, self.sites = {}, {}
        read_lef(KIT_LEFS + [KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"] + lefs, self.masters, self.sites)
        if lane:
            self.masters[lane.layout.design] = lane.abstract()
        unknown = {entry["master"] for entry in self.layout.components.values()} - self.masters.keys()
        if unknown:
            raise RuntimeError(f"{path}: no LEF gives {some(unknown)}")

    def master(self, name):
        return self.masters[self.layout.components[name]["master"]]

    def blocks(self):
        return [name for name in self.layout.components if self.master(name).kind.startswith("BLOCK")]

    def counted(self, name):
        """Logic counts for utilization; fill, decap, taps and antenna diodes do not."""
        kind = self.master(name).kind
        return kind.startswith("CORE") and not re.search(r"SPACER|WELLTAP|ANTENNACELL", kind)

    def box(self, name):
        entry, master = self.layout.components[name], self.master(name)
        x, y = entry["placed"]
        width, height = (master.height, master.width) if entry["orient"].lstrip("F") in ("W", "E") else (master.width, master.height)
        return (x, y, x + width, y + height)

    def core(self):
        """The core: the flow's CORE_AREA, else the rows together with the macros that they were cut around."""
        if self.core_area:
            return self.core_area
        rows = self.layout.rows
        if not rows:
            raise RuntimeError(f"{self.layout.path} has no rows, so its core is unknown")
        boxes = [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + self.sites[row["site"]][1]) for row in rows]
        boxes += [self.box(name) for name in self.blocks()]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))

    def logic_area(self, scanned=False):
        """Cells and memories, with a hardened block counted by its own cells and memories, not its outline.
        Scan flops count as the plain flops that synthesis gave, unless scanned is set."""
        area = 0.0
        for name, entry in self.layout.components.items():
            master = self.master(name)
            if self.lane and entry["master"] == self.lane.layout.design:
                area += self.lane.logic_area(scanned)
            elif self.counted(name) or master.kind.startswith("BLOCK"):
                plain = self.masters.get(SCAN_TWINS.get(master.name, ""), master)
                area += (master if scanned else plain).width * master.height
        return area

    def spare_area(self):
        """The spare cells' share of logic_area, a block's spares counted in each copy."""
        area = 0.0
        for name, entry in self.layout.components.items():
            master = self.master(name)
            if self.lane and entry["master"] == self.lane.layout.design:
                area += self.lane.spare_area()
            elif name.startswith("spare_") and self.counted(name):
                plain = self.masters.get(SCAN_TWINS.get(master.name, ""), master)
                area += plain.width * master.height
        return area

    def abstract(self):
        """This level as a block seen from above: its outline and pins."""
        master = Master(self.layout.design)
        master.kind = "BLOCK"
        x1, y1, x2, y2 = self.layout.die
        master.width, master.height = x2 - x1, y2 - y1
        for name, pin in self.layout.pins.items():
            box = self.layout.pin_box(name)
            master.pins[name] = {"direction": pin["direction"], "use": pin["use"],
                                 "rects": [(box[0] - x1, box[1] - y1, box[2] - x1, box[3] - y1)]}
        return master

    def pin_side(self, name):
        """The edge of a macro that holds most of its signal pins, before orientation."""
        master = self.master(name)
        votes = dict.fromkeys(VECTORS, 0)
        for pin in master.pins.values():
            if pin["use"] == "SIGNAL":
                for rect in pin["rects"]:
                    votes[nearest_edge(rect, (0.0, 0.0, master.width, master.height))] += 1
        return max(votes, key=votes.get)

    def neighbours(self, name):
        """Standard cells that share a data net with the instance. Clock, reset and tie nets, which
        reach across the die, are left out by their fanout."""
        found = set()
        for pin, shape in self.master(name).pins.items():
            net = self.layout.net_of.get((name, pin))
            members = self.layout.nets.get(net, [])
            if shape["use"] != "SIGNAL" or len(members) > NEIGHBOUR_FANOUT:
                continue
            for other, _ in members:
                if other not in (name, "PIN") and other in self.layout.components and self.counted(other):
                    found.add(other)
        return found

    def chain_length(self):
        """Registers on this level's own chain, as a segment of the level above."""
        chains, _ = trace_chains(self)
        return sum(len(chain["registers"]) for chain in chains)


# SCAN TRACING

def trace_chains(level):
    """Every chain from a scan_in port: its registers and blocks in order, and where it ends."""
    layout, chains, problems = level.layout, [], []
    starts = sorted((name for name in layout.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))

    def stops(net):
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in layout.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out") and layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        found.append(("port", pin))
                    continue
                master = level.master(instance)
                if master.pins.get(pin, {}).get("direction") != "INPUT":
                    continue
                if master.is_scan_register() and pin == "SCD":
                    found.append(("register", instance))
                elif master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append(("block", instance))
                elif master.passes_through():
                    todo += [layout.net_of.get((instance, out)) for out in master.outputs()]
        return found

    for start in starts:
        chain = {"start": start, "registers": [], "blocks": [], "end": None}
        net, visited = layout.net_of.get(("PIN", start)), set()
        while True:
            found = stops(net)
            if len(found) != 1:
                problems.append(f"{start} after {len(chain['registers'])} registers reaches "
                                + (f"{len(found)} scan inputs ({some([name for _, name in found], 3)})" if found else "no scan input"))
                break
            kind, name = found[0]
            if kind == "port":
                chain["end"] = name
                break
            if name in visited:
                problems.append(f"{start} loops at {name}")
                break
            visited.add(name)
            master = level.master(name)
            if kind == "register":
                chain["registers"].append(name)
                outputs = [out for out in master.outputs() if layout.net_of.get((name, out))]
            else:
                chain["blocks"].append(name)
                outputs = [out for out in master.outputs() if out.startswith("scan_out")]
            nets = [layout.net_of.get((name, out)) for out in outputs]
            nets = [net for net in nets if net and stops(net)]
            if len(nets) != 1:
                problems.append(f"{start} stops at {name}, whose outputs lead on {len(nets)} ways")
                break
            net = nets[0]
        chains.append(chain)
    return chains, problems


# CHECKS

def check_outline(level, report):
    if level.name != "sentosa_ec":
        return
    x1, y1, x2, y2 = level.layout.die
    ratio = (y2 - y1) / (x2 - x1)
    report.item("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                f"die {x2 - x1:.1f} x {y2 - y1:.1f} um, height over width {ratio:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")


def check_utilization(level, report):
    core = level.core()
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 100.0 * level.logic_area() / area
    scanned = 100.0 * level.logic_area(scanned=True) / area
    lanes = sum(entry["master"] == level.lane.layout.design for entry in level.layout.components.values()) if level.lane else 0
    words = f"{used:.2f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core as synthesized, {scanned:.2f}% with scan flops"
    if lanes:
        words += f", {lanes} lanes counted by their cells and bank"
    spares = level.spare_area()
    words += f", spares {spares:.0f} um2 ({100.0 * spares / area:.2f} points)"
    report.item("utilization", abs(used - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{words} (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


def keepout(level, name, settings):
    """The keep-out of a macro: its own halo in the layout, else the rows that the flow cuts around it."""
    given = level.layout.components[name]["halo"]
    if given:
        return given
    for across, along in (("MACRO_ROW_HALO_X", "MACRO_ROW_HALO_Y"), ("MACRO_PLACE_HALO", "MACRO_PLACE_HALO")):
        words = (settings.get(across, "") + " " + settings.get(along, "")).split()
        if across == along:
            words = settings.get(across, "").split()
        if len(words) >= 2:
            x, y = float(words[0]), float(words[-1])
            return [x, y, x, y]
    return None


def legalized(level):
    """Whether every standard cell is placed and stands on a row, as after detailed placement."""
    rows = {round(row["y"], 3) for row in level.layout.rows}
    return all(entry["placed"] and round(entry["placed"][1], 3) in rows for name, entry in level.layout.components.items()
               if level.master(name).kind.startswith("CORE"))


def check_keepouts(level, report, settings):
    core, blocks = level.core(), level.blocks()
    boxes = {name: level.box(name) for name in blocks}
    halos = {name: keepout(level, name, settings) for name in blocks}
    zones = {}
    for name in blocks:
        halo, box = halos[name] or [0.0] * 4, boxes[name]
        zones[name] = (box[0] - halo[0] + GRID_SLACK_UM / 100, box[1] - halo[1] + GRID_SLACK_UM / 100,
                       box[2] + halo[2] - GRID_SLACK_UM / 100, box[3] + halo[3] - GRID_SLACK_UM / 100)
    outside = [name for name in blocks if not inside(boxes[name], core)]
    bare = [name for name in blocks if not halos[name] or max(halos[name]) <= 0]
    report.item("keepouts/inside", not outside, f"{len(blocks)} macros inside the core" if not outside else f"outside the core: {some(outside)}")
    report.item("keepouts/set", not bare, "every macro has a keep-out" if not bare else f"no keep-out: {some(bare)}")

    # Rows are what legalization keeps cells to, so a keep-out holds at any stage once no row enters it.
    rows = [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + level.sites[row["site"]][1]) for row in level.layout.rows]
    entered = {name for name in blocks for row in rows if overlaps(zones[name], row)}
    report.item("keepouts/rows", not entered, f"no row enters a keep-out, of {len(rows)} rows" if not entered
                else f"rows enter the keep-outs of {some(entered)}")
    if legalized(level):
        cells = [(name, level.box(name)) for name in level.layout.components if level.master(name).kind.startswith("CORE")]
        crowded = {cell for name in blocks for cell, other in cells if overlaps(zones[name], other)}
        report.item("keepouts/cells", not crowded, "no standard cell inside a keep-out" if not crowded
                    else f"{len(crowded)} cells in keep-outs: {some(crowded)}")
    else:
        print(f"note  floorplan/{level.name}/keepouts/cells  the placement is not legalized yet, so the rows stand for the cells")

    close = []
    for name in blocks:
        halo, box = halos[name] or [0.0] * 4, boxes[name]
        for other in blocks:
            if other <= name:
                continue
            theirs = halos[other] or [0.0] * 4
            apart = spacing(box, boxes[other])
            stacked = box[2] > boxes[other][0] and boxes[other][2] > box[0]
            need = (max(halo[1], halo[3]) + max(theirs[1], theirs[3])) if stacked else (max(halo[0], halo[2]) + max(theirs[0], theirs[2]))
            if matches(["*u_lane*"], name) and matches(["*u_lane*"], other):
                need = max(need, LANE_CHANNEL_UM)
            if apart < need - GRID_SLACK_UM:
                close.append(f"{name} and {other} ({apart:.1f} um, need {need:.1f})")
    report.item("keepouts/channels", not close, "every channel between macros holds both keep-outs" if not close
                else f"too close: {some(close, 3)}")


def check_pins(level, report):
    layout = level.layout
    signals = {name for name, pin in layout.pins.items() if pin["use"] in ("SIGNAL", "CLOCK", "SCAN", "RESET")}
    edges = {name: nearest_edge(layout.pin_box(name), layout.die) for name in signals}
    if level.name == "sentosa_ec":
        wanted = {name: side for side, names in TOP_SIDES.items() for name in names}
        missing = set(wanted) - signals
        unplanned = signals - set(wanted)
        wrong = [f"{name} on {edges[name]}" for name in signals & set(wanted) if edges[name] != wanted[name]]
        report.item("pins/ports", not missing and not unplanned,
                    f"{len(signals)} signal ports, as planned" if not missing and not unplanned
                    else f"missing {some(missing) or 'none'}; unplanned {some(unplanned) or 'none'}")
        report.item("pins/sides", not wrong, "every port on its planned edge" if not wrong else f"on the wrong edge: {some(wrong, 6)}")
        order = [name for name in sorted(TOP_SIDES["W"], key=lambda name: centre(layout.pin_box(name))[1]) if name in signals]
        expected = [name for name in TOP_SIDES["W"] if name in signals]
        first = next((at for at, (seen, meant) in enumerate(zip(order, expected)) if seen != meant), None)
        report.item("pins/order", first is None and len(order) == len(TOP_SIDES["W"]),
                    f"{len(order)} west pins in the converter order" if first is None
                    else f"west pin {first} from the south is {order[first]}, where {expected[first]} belongs")
        live = [centre(level.box(name))[1] for name, entry in layout.components.items()
                if name.startswith("u_live") and entry["placed"] and level.counted(name)]
        if live and order:
            group = (centre(layout.pin_box(order[0]))[1] + centre(layout.pin_box(order[-1]))[1]) / 2
            middle = sum(live) / len(live)
            height = layout.die[3] - layout.die[1]
            report.item("pins/centred", abs(group - middle) <= CENTRING_PCT / 100 * height,
                        f"converter group centred at y = {group:.0f} um, live path at {middle:.0f} um (within {CENTRING_PCT:g}% of the height)")
        else:
            report.item("pins/centred", False, "no live-path cells (u_live*) or west pins to compare")
    else:
        wrong = [f"{name} on {edges[name]}" for name in signals if edges[name] != "W"]
        report.item("pins/sides", not wrong and bool(signals), f"{len(signals)} signal ports on the west edge" if not wrong else f"off the west edge: {some(wrong, 6)}")


def check_orientation(level, report, settings):
    facing = {pattern: side if isinstance(side, str) else side[1].get(settings.get(side[0], ""), f"? ({side[0]} unset)")
              for pattern, side in FACING[level.name].items()}
    blocks = level.blocks()
    unplanned = [name for name in blocks if not matches(facing, name)]
    idle = [pattern for pattern in facing if not any(fnmatch.fnmatchcase(name, pattern) for name in blocks)]
    report.item("orientation/macros", not unplanned and not idle,
                f"{len(blocks)} macros, each with a planned facing" if not unplanned and not idle
                else f"no facing planned for {some(unplanned) or 'none'}; no macro for {some(idle) or 'none'}")
    for name in sorted(blocks):
        want = next((side for pattern, side in facing.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if want is None:
            continue
        orient = level.layout.components[name]["orient"]
        side = turn(level.pin_side(name), orient)
        box = level.box(name)
        middle = centre(box)
        cells = [centre(level.box(cell)) for cell in level.neighbours(name) if level.layout.components[cell]["placed"]]
        if not cells:
            report.item(f"orientation/{name}", False, f"pins face {side} ({orient}); no connected cell was found")
            continue
        ahead = {"S": lambda point: point[1] < middle[1], "N": lambda point: point[1] > middle[1],
                 "W": lambda point: point[0] < middle[0], "E": lambda point: point[0] > middle[0]}[side]
        share = 100.0 * sum(map(ahead, cells)) / len(cells)
        report.item(f"orientation/{name}", side == want and share > 50.0,
                    f"pins face {side} ({orient}, planned {want}); {share:.0f}% of its {len(cells)} connected cells lie on that side")


def check_scan(level, report):
    layout = level.layout
    chains, problems = trace_chains(level)
    registers = {name for name in layout.components if level.master(name).is_register()}
    if not chains or all(not chain["registers"] and not chain["blocks"] for chain in chains):
        report.item("scan/stitched", False, f"{len(registers)} registers and no stitched chain")
        return
    report.item("scan/stitched", not problems, f"{len(chains)} chains traced" if not problems else "; ".join(problems[:4]))
    wanted = CHAINS[level.name]
    ends = [chain for chain in chains if chain["end"] and re.sub(r"\D", "", chain["end"]) == re.sub(r"\D", "", chain["start"])]
    report.item("scan/count", len(ends) == wanted == len(chains),
                f"{len(ends)} of {len(chains)} chains run from scan_in to the scan_out of the same index (want {wanted})")

    segments = {}
    for chain in chains:
        for block in chain["blocks"]:
            segments.setdefault(block, []).append(chain["start"])
    blocks = [name for name in level.blocks() if any(pin.startswith("scan_in") for pin in level.master(name).pins)]
    split = [f"{name} ({len(segments.get(name, []))})" for name in blocks if len(segments.get(name, [])) != 1]
    report.item("scan/segments", not split, f"{len(blocks)} block segments, each inside one chain" if not split else f"not in exactly one chain: {some(split)}")

    own = level.lane.chain_length() if level.lane else 0
    lengths = [len(chain["registers"]) + own * len(chain["blocks"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    report.item("scan/balance", max(abs(length - mean) for length in lengths) <= CHAIN_BALANCE_PCT / 100 * mean,
                f"chain lengths {min(lengths)} to {max(lengths)} registers (within {CHAIN_BALANCE_PCT:g}% of {mean:.0f})")

    firsts = {name for name in registers if any(re.search(pattern, name) for pattern in SYNC_FIRST_STAGES[level.name])}
    last = [chain["registers"][-1] for chain in chains if chain["registers"] and not (chain["blocks"] and
            chain["blocks"][-1] == chain["registers"][-1])]
    bad = [name for name in last if name in firsts]
    if SYNC_FIRST_STAGES[level.name] and not firsts:
        report.item("scan/ends", False, "no register matches the synchronizer first-stage names, so the chain ends can't be judged")
    else:
        report.item("scan/ends", not bad, f"no chain ends on one of {len(firsts)} synchronizer first stages" if not bad else f"chains end on {some(bad)}")

    chained = {name for chain in chains for name in chain["registers"]}
    left = [name for name in registers - chained if not matches(OFF_CHAIN[level.name], name)]
    kept = len(registers) - len(chained)
    report.item("scan/coverage", not left, f"{len(chained)} of {len(registers)} registers on chains" + (f", {kept} kept off in the clock mux and the spares" if kept else "")
                if not left else f"{len(left)} registers on no chain: {some(left)}")


def check_layers(level, report, settings):
    top, bottom = settings.get("MAX_ROUTING_LAYER", ""), settings.get("MIN_ROUTING_LAYER", "")
    report.item("layers/settings", top in SIGNAL_LAYERS and bottom in SIGNAL_LAYERS and SIGNAL_LAYERS.index(bottom) <= SIGNAL_LAYERS.index(top),
                f"routing layers {bottom or '?'} to {top or '?'} (allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")
    pins = level.layout.pins
    high = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and set(pin["layers"]) - set(SIGNAL_LAYERS)]
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    off = [name for name in supply if set(pins[name]["layers"]) != {SUPPLY_PIN_LAYER}]
    report.item("layers/signal_pins", not high, "signal pins on Metal1 to Metal5" if not high else f"signal pins above Metal5: {some(high)}")
    report.item("layers/supply_pins", bool(supply) and not off,
                f"{len(supply)} supply pins on {SUPPLY_PIN_LAYER}" if supply and not off else f"supply pins not on {SUPPLY_PIN_LAYER} alone: {some(off) or 'none found'}")
    wires = level.layout.wire_layers - set(SIGNAL_LAYERS) - {name for name in level.layout.wire_layers if name.startswith("Via")}
    grid = level.layout.special_layers - set(SUPPLY_LAYERS) - {"Metal1"} - {name for name in level.layout.special_layers if "Via" in name}
    report.item("layers/signal_wires", not wires, "signal wires on Metal1 to Metal5" if not wires else f"signal wires on {some(wires)}")
    report.item("layers/grid", not grid and bool(level.layout.special_layers),
                f"grid on {some(level.layout.special_layers)}" if not grid and level.layout.special_layers else f"grid on {some(grid) or 'no layer'}")


def feed_points(level):
    """{net: points} where the chip's TopMetal2 straps cross the level's own TopMetal1 straps."""
    top = level.layout.die[3]
    points = {}
    for net, offset in CHIP_STRAP_OFFSET_UM.items():
        found = set()
        for layer, x1, y1, x2, y2 in level.layout.special_wires.get(net, []):
            if layer != FEED_LAYER or abs(x1 - x2) > 1e-6:
                continue
            low, high = min(y1, y2), max(y1, y2)
            y = offset
            while y <= top:
                if low <= y <= high:
                    found.add((round(x1, 3), round(y, 3)))
                y += CHIP_STRAP_PITCH_UM
        points[net] = sorted(found)
    return points


def sources_toml(points):
    lines = []
    for net, found in points.items():
        rows = [", ".join(f'["{FEED_LAYER}", {x:g}, {y:g}]' for x, y in found[at:at + 4]) for at in range(0, len(found), 4)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    return "\n".join(lines)


def check_power(level, report, config):
    if level.name != "sentosa_ec":
        return
    wanted = feed_points(level)
    given = tomllib.loads(config.read_text()).get("power", {}).get("sources", {})
    for net, points in wanted.items():
        listed = {(round(float(x), 3), round(float(y), 3)) for layer, x, y in given.get(net, []) if layer == FEED_LAYER}
        missing, extra = set(points) - listed, listed - set(points)
        report.item(f"power/sources/{net}", bool(points) and not missing and not extra,
                    f"{len(points)} feed points of the chip's straps, all listed in {config.name}" if points and not missing and not extra
                    else f"{len(points)} crossings; {len(missing)} not listed, {len(extra)} listed off the straps (--print-sources gives the list)")


class Report:
    def __init__(self, level, pending):
        self.level, self.pending, self.failed, self.open, self.used = level, pending, [], [], set()

    def item(self, check, good, words):
        key = f"floorplan/{self.level}/{check}"
        state = "pass" if good else "OPEN" if key in self.pending else "FAIL"
        if not good and key in self.pending:
            self.used.add(key)
            self.open.append(key)
        elif not good:
            self.failed.append(key)
        print(f"{state:5} {key}  {words}")


def read_pending(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                if ":" not in key:
                    rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds placed layouts and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--top", help="placed DEF of sentosa_ec")
    parser.add_argument("--top-config", help="the flow's config.mk of sentosa_ec")
    parser.add_argument("--lane", help="placed DEF of ec_lane")
    parser.add_argument("--lane-config", help="the flow's config.mk of ec_lane")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (an abstract of ec_lane, say)")
    parser.add_argument("--only", help="checks, with commas between them: " + ", ".join(CHECKS))
    parser.add_argument("--print-sources", action="store_true", help="print the top's feed points as TOML and stop")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"), help="open items, NAME REASON a row")
    parser.add_argument("--signoff-config", default=str(ROOT / "signoff/sentosa_ec.toml"),
                        help="the product's sign-off configuration, whose power sources the top's grid must feed")
    args = parser.parse_args()

    only = args.only.split(",") if args.only else CHECKS
    if unknown := set(only) - set(CHECKS):
        parser.error(f"unknown checks {some(unknown)}")
    if not args.top and not args.lane:
        parser.error("give --top or --lane, or both")

    pending = read_pending(args.pending)
    failed, opened, used = [], [], set()
    levels = []
    try:
        lane = Level("ec_lane", args.lane, args.lane_config, args.lef) if args.lane else None
        if lane:
            levels.append((lane, args.lane_config))
        if args.top:
            levels.append((Level("sentosa_ec", args.top, args.top_config, args.lef, lane), args.top_config))
    except (OSError, RuntimeError, TypeError, IndexError) as error:
        print(f"FAIL  floorplan  can't read the layouts: {error}")
        return 1

    if args.print_sources:
        top = [level for level, _ in levels if level.name == "sentosa_ec"]
        if not top:
            parser.error("--print-sources needs --top")
        print(sources_toml(feed_points(top[0])))
        return 0

    for level, config in levels:
        report = Report(level.name, pending)
        print(f"# {level.name}: {level.layout.path}")
        settings = {}
        if {"keepouts", "layers", "orientation"} & set(only):
            if config:
                settings = flow_settings(config, ["MACRO_PLACE_HALO", "MACRO_ROW_HALO_X", "MACRO_ROW_HALO_Y",
                                                  "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "DELAY_PLACEMENT"])
            else:
                report.item("settings", False, "no config.mk was given, so the flow's settings are unchecked")
        if level.name == "sentosa_ec" and "utilization" in only and not level.lane:
            report.item("utilization", False, "the lanes' placed DEF (--lane) is needed to count their cells")
        steps = {"outline": lambda: check_outline(level, report),
                 "utilization": lambda: check_utilization(level, report) if level.lane or level.name == "ec_lane" else None,
                 "keepouts": lambda: check_keepouts(level, report, settings),
                 "pins": lambda: check_pins(level, report),
                 "orientation": lambda: check_orientation(level, report, settings),
                 "scan": lambda: check_scan(level, report),
                 "layers": lambda: check_layers(level, report, settings),
                 "power": lambda: check_power(level, report, Path(args.signoff_config))}
        for name in only:
            steps[name]()
        failed += report.failed
        opened += report.open
        used |= report.used

    judged = {level.name for level, _ in levels}
    stale = [key for key in pending if key.startswith("floorplan/") and key.split("/")[1] in judged
             and key.split("/")[2] in only and key not in used]
    for key in stale:
        print(f"FAIL  {key}  is pending, but nothing under it fails: remove the row")
    print(f"{len(failed) + len(stale)} failed, {len(opened)} open")
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
