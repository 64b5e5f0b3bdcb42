#!/usr/bin/env python3
"""Revision 2's logic as spare cells: writes the gate table that the ECO stage maps onto spares."""
import argparse
from pathlib import Path

CELLS = {
    "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "inv": ("sg13g2_inv_1", ["A"], "Y"),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "mux2": ("sg13g2_mux2_1", ["S", "A0", "A1"], "X"),
}

# Registers by their RTL names; the ECO stage finds the cell that synthesis named after each.
SUBTRACT = "u_live/u_subtract"
OUT_I = [f"{SUBTRACT}/out_i[{bit}]" for bit in range(14)]
OUT_Q = [f"{SUBTRACT}/out_q[{bit}]" for bit in range(14)]
OUT_VALID = f"{SUBTRACT}/out_valid"
STATE = ["u_apb/state[0]", "u_apb/state[1]"]
PREADY = "u_apb/pready"
CORE_UP = ["u_apb_regs/core_up[0]", "u_apb_regs/core_up[1]"]
CORE_RUNNING = "u_sync_core_reset/q"
RESET_PCLK = "u_reset_pclk/stage[1]"
PRESET_PCLK = "u_preset_pclk/stage[1]"
CORE_RESET_SINK = "u_event_commit/pending"
IRQ = "u_apb_regs/irq"
PRDATA = {bit: f"u_apb/prdata[{bit}]" for bit in (3, 8, 9)}


class Literal:
    """A signal and whether the value is its complement."""

    def __init__(self, signal, inverted=False):
        self.signal = signal
        self.inverted = inverted

    def __invert__(self):
        return Literal(self.signal, not self.inverted)


class Patch:
    def __init__(self):
        self.taps = []
        self.cells = []
        self.flops = []
        self.drives = []
        self.count = 0

    def tap(self, name, kind, *where):
        self.taps.append((name, kind, *where))
        return Literal(name)

    def cell(self, group, kind, *inputs):
        self.count += 1
        master, pins, output = CELLS[kind]
        name = f"{group}/{kind}_{self.count}"
        signal = f"rev2_{self.count}"
        self.cells.append((name, master, list(zip(pins, inputs)), output, signal))
        return signal

    def positive(self, group, literal):
        if not literal.inverted:
            return literal.signal
        return self.cell(group, "inv", literal.signal)

    def conjunction(self, group, literals):
        """AND of literals, as alternating NAND and NOR levels."""
        level = list(literals)
        while len(level) > 1:
            plain = [item for item in level if not item.inverted]
            complemented = [item for item in level if item.inverted]
            following = []
            while len(plain) >= 2:
                a, b = plain.pop(0), plain.pop(0)
                following.append(Literal(self.cell(group, "nand2", a.signal, b.signal), True))
            while len(complemented) >= 2:
                a, b = complemented.pop(0), complemented.pop(0)
                following.append(Literal(self.cell(group, "nor2", a.signal, b.signal)))
            if plain and complemented:
                a, b = plain.pop(0), complemented.pop(0)
                following.append(Literal(self.cell(group, "nand2", a.signal, self.positive(group, b)), True))
            following += plain + complemented
            level = following
        return level[0]

    def disjunction(self, group, literals):
        return ~self.conjunction(group, [~item for item in literals])

    def mux(self, group, select, low, high):
        """select ? high : low, the inputs brought to one polarity."""
        if low.inverted != high.inverted:
            low = Literal(self.positive(group, low))
            high = Literal(self.positive(group, high))
        return Literal(self.cell(group, "mux2", self.positive(group, select), low.signal, high.signal), low.inverted)

    def xor(self, group, a, b):
        return Literal(self.cell(group, "xor2", a.signal, b.signal), a.inverted != b.inverted)

    def flop(self, name, clock, data, reset):
        if isinstance(reset, Literal):
            reset = reset.signal
        self.flops.append((name, clock, self.positive(name, data), reset))
        return Literal(name)

    def drive(self, instance, pin, literal, group):
        self.drives.append((instance, pin, self.positive(group, literal)))


def build():
    patch = Patch()

    # BASE SIGNALS
    out_i = [patch.tap(f"out_i[{bit}]", "register", OUT_I[bit], "Q") for bit in range(14)]
    out_q = [patch.tap(f"out_q[{bit}]", "register", OUT_Q[bit], "Q") for bit in range(14)]
    out_valid = patch.tap("out_valid", "register", OUT_VALID, "Q")
    core_rst_n = patch.tap("core_rst_n", "reset", CORE_RESET_SINK, "RESET_B")
    paddr = [patch.tap(f"paddr[{bit}]", "port", f"paddr[{bit}]") for bit in range(12)]
    psel = patch.tap("psel", "port", "psel")
    penable = patch.tap("penable", "port", "penable")
    pwrite = patch.tap("pwrite", "port", "pwrite")
    pwdata3 = patch.tap("pwdata[3]", "port", "pwdata[3]")
    scan_mode = patch.tap("scan_mode", "port", "scan_mode")
    state = [patch.tap(f"state[{bit}]", "register", STATE[bit], "Q") for bit in range(2)]
    pready = patch.tap("pready", "register", PREADY, "Q")
    core_up = [patch.tap(f"core_up[{bit}]", "register", CORE_UP[bit], "Q") for bit in range(2)]
    core_running = patch.tap("core_running", "register", CORE_RUNNING, "Q")
    reset_stage = patch.tap("reset_pclk_stage", "register", RESET_PCLK, "Q")
    preset_stage = patch.tap("preset_pclk_stage", "register", PRESET_PCLK, "Q")
    irq_before = patch.tap("irq_next", "old", IRQ, "D")
    prdata_before = {bit: patch.tap(f"prdata_next[{bit}]", "old", PRDATA[bit], "D") for bit in PRDATA}

    # OUTPUT AT FULL SCALE
    full = []
    for name, word in (("i", out_i), ("q", out_q)):
        group = f"out_clip/full_{name}"
        ones = patch.conjunction(group, word[:13])
        zeros = patch.conjunction(group, [~bit for bit in word[:13]])
        full.append(patch.mux(group, word[13], ones, zeros))
    clip = patch.conjunction("out_clip", [out_valid, patch.disjunction("out_clip", full)])
    out_clip = patch.flop("out_clip", "core", clip, core_rst_n)

    # TOGGLE SOURCE
    group = "u_event_out_clip"
    hold = [Literal(f"{group}/hold[{bit}]") for bit in range(4)]
    toggle = Literal(f"{group}/toggle")
    pending = Literal(f"{group}/pending")
    low2 = patch.disjunction(group, hold[:2])
    low3 = patch.disjunction(group, [low2, hold[2]])
    busy = patch.disjunction(group, [low3, hold[3]])
    go = patch.disjunction(group, [out_clip, pending])
    less = [~hold[0], ~patch.xor(group, hold[1], hold[0]), ~patch.xor(group, hold[2], low2),
            ~patch.xor(group, hold[3], low3)]
    for bit in range(4):
        patch.flop(hold[bit].signal, "core", patch.mux(group, busy, go, less[bit]), core_rst_n)
    patch.flop(toggle.signal, "core", patch.xor(group, toggle, patch.conjunction(group, [~busy, go])), core_rst_n)
    patch.flop(pending.signal, "core", patch.conjunction(group, [busy, go]), core_rst_n)

    # PCLK SIDE
    pclk_rst_n = patch.disjunction("u_apb_regs", [reset_stage, scan_mode])
    stage1 = patch.flop(f"{group}/u_sync/stage1", "pclk", toggle, "high")
    seen = patch.flop(f"{group}/u_sync/q", "pclk", stage1, "high")
    last = patch.flop(f"{group}/toggle_last", "pclk", patch.conjunction(group, [pclk_rst_n, seen]), "high")
    event = patch.xor(group, seen, last)

    # IRQ_STATUS[3] AND IRQ_ENABLE[3]
    group = "u_apb_regs"
    status = Literal(f"{group}/irq_status[3]")
    enable = Literal(f"{group}/irq_enable[3]")
    ending = patch.conjunction(group, [penable, pready])
    taken = patch.disjunction(group, [state[0], ~ending])
    access = patch.conjunction(group, [psel, ~paddr[0], ~paddr[1], ~paddr[8], ~paddr[9], ~paddr[10], ~paddr[11]])
    write = patch.conjunction(group, [access, pwrite, ~state[1], taken])
    upper = patch.conjunction(group, [~paddr[7], ~paddr[6], ~paddr[5]])
    word3 = patch.conjunction(group, [upper, ~paddr[4], paddr[3], paddr[2]])
    word4 = patch.conjunction(group, [upper, paddr[4], ~paddr[3], ~paddr[2]])
    word0 = patch.conjunction(group, [upper, ~paddr[4], ~paddr[3], ~paddr[2]])
    accepted = patch.conjunction(group, [event, core_running, core_up[0], core_up[1]])
    clear = patch.conjunction(group, [write, word3, pwdata3])
    kept = patch.conjunction(group, [status, ~clear])
    patch.flop(status.signal, "pclk", patch.conjunction(group, [pclk_rst_n, patch.disjunction(group, [kept, accepted])]), "high")
    written = patch.conjunction(group, [write, word4])
    patch.flop(enable.signal, "pclk", patch.conjunction(group, [pclk_rst_n, patch.mux(group, written, enable, pwdata3)]), "high")
    raised = patch.conjunction(group, [pclk_rst_n, status, enable])
    patch.drive(IRQ, "D", patch.disjunction(group, [irq_before, raised]), group)

    # READ DATA AND VERSION
    group = "u_apb"
    presetn = patch.disjunction(group, [preset_stage, scan_mode])
    read = patch.conjunction(group, [presetn, access, ~pwrite, ~state[0], ~state[1], ~ending])
    bit3 = patch.disjunction(group, [patch.conjunction(group, [word3, status]), patch.conjunction(group, [word4, enable])])
    patch.drive(PRDATA[3], "D", patch.disjunction(group, [prdata_before[3], patch.conjunction(group, [read, bit3])]), group)
    identity = patch.conjunction(group, [read, word0])
    patch.drive(PRDATA[8], "D", patch.conjunction(group, [prdata_before[8], ~identity]), group)
    patch.drive(PRDATA[9], "D", patch.disjunction(group, [prdata_before[9], identity]), group)
    return patch


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write(patch, path):
    lines = ["# Generated by eco/rev2/gates.py: revision 2's logic as spare cells. Do not edit.", ""]
    lines.append("set rev2_taps {")
    lines += [f"  {tcl_list(tap)}" for tap in patch.taps]
    lines.append("}")
    lines.append("set rev2_cells {")
    for name, master, pins, output, signal in patch.cells:
        pairs = " ".join(f"{pin} {net}" for pin, net in pins)
        lines.append(f"  {{{name} {master} {{{pairs}}} {output} {signal}}}")
    lines.append("}")
    lines.append("set rev2_flops {")
    for name, clock, data, reset in patch.flops:
        lines.append(f"  {{{name} {clock} {data} {reset}}}")
    lines.append("}")
    lines.append("set rev2_drives {")
    lines += [f"  {tcl_list(drive)}" for drive in patch.drives]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(Path(__file__).with_name("gates.tcl")))
    arguments = parser.parse_args()
    patch = build()
    write(patch, arguments.output)
    kinds = {}
    for _, master, _, _, _ in patch.cells:
        kinds[master] = kinds.get(master, 0) + 1
    print(f"{len(patch.cells)} gates, {len(patch.flops)} flops: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))


if __name__ == "__main__":
    main()
