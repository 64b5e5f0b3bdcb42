import copy
import sys

if __package__ in (None, ""):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import ident
    from constants import BLOCK_LEN
    from live import LiveModel, signed
else:
    from . import ident
    from .constants import BLOCK_LEN
    from .live import LiveModel, signed

# REGISTER MAP
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
CORE_CTRL = 0x100
CMD = 0x104
CORE_STATUS = 0x108
SWEEPS = 0x10C
BULK = 0x110
MU = 0x114
PEAK = 0x118
IDENT_CYCLES = 0x11C
W0_I = 0x120
WIN_CTRL = 0x200
WIN_DATA0 = 0x204
WIN_DATA1 = 0x208

ID_MAGIC = 0x5EC0
ID_VERSION = 2

IRQ_COMMIT = 1 << 0
IRQ_TRACK_LIMIT = 1 << 1
IRQ_IDENT_ERROR = 1 << 2
IRQ_OUT_CLIP = 1 << 3
IRQ_BITS = 0xF

FULL_SCALE = (8191, -8192)

CMD_START = 1 << 0
CMD_ABORT = 1 << 1

PHASE_IDLE, PHASE_CAPTURE, PHASE_SEARCH, PHASE_GRAM, PHASE_SOLVE, PHASE_COMMIT = range(6)

CORE_CTRL_RESET = (7 << 4) | (9 << 8) | (16 << 16)
SWEEPS_RESET = 32


def core_ctrl(ec=0, lms=0, track=0, lms_shift=7, track_shift=9, track_hyst=16):
    return ((ec & 1) | (lms & 1) << 1 | (track & 1) << 2 | (lms_shift & 15) << 4 | (track_shift & 15) << 8
            | (track_hyst & 255) << 16)


def clipped(outputs):
    return 1 if outputs.out_valid and (outputs.out_i in FULL_SCALE or outputs.out_q in FULL_SCALE) else 0


def tap_address(index):
    return W0_I + 4 * index


class Identification:
    """START-to-commit sequence of the identification engine, with the
    arithmetic of ident.identify and the cycle schedule of its specification."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.phase = PHASE_IDLE
        self.block = []
        self.cycle = 0
        self.ends = []
        self.result = None
        self.committed = 0
        self.found_delay = 0
        self.peak = 0
        self.ident_cycles = 0
        self.error = 0

    @property
    def busy(self):
        return 1 if self.phase != PHASE_IDLE else 0

    def start(self):
        if self.busy:
            return
        self.phase = PHASE_CAPTURE
        self.block = []
        self.cycle = 0
        self.result = None

    def abort(self):
        if self.busy:
            self.error = 1
        self.phase = PHASE_IDLE
        self.block = []
        self.result = None

    def step(self, smp, sweeps):
        """One edge. smp holds the live path's stage-1 registers before the
        edge. Returns the identification result on the edge that commits."""
        if self.phase == PHASE_IDLE:
            return None
        self.cycle += 1
        if self.phase == PHASE_CAPTURE:
            if smp["smp_ref_valid"] and smp["smp_rx_valid"]:
                self.block.append((smp["smp_ref_i"], smp["smp_ref_q"], smp["smp_rx_i"], smp["smp_rx_q"]))
            else:
                self.block = []
            if len(self.block) == BLOCK_LEN:
                ref_i, ref_q, rx_i, rx_q = (list(column) for column in zip(*self.block))
                total = ident.cycles(self.lanes, sweeps, capture_cycles=self.cycle + 2)
                self.result = ident.identify(ref_i, ref_q, rx_i, rx_q, sweeps=sweeps, lanes=self.lanes,
                                             capture_cycles=self.cycle + 2)
                search = self.cycle + ident.lag_passes(self.lanes) * ident.PASS_CYCLES
                gram = search + ident.gram_passes(self.lanes) * ident.PASS_CYCLES
                self.ends = [search, gram, total]
                self.phase = PHASE_SEARCH
            return None
        while self.phase < PHASE_COMMIT and self.cycle >= self.ends[self.phase - PHASE_SEARCH]:
            self.phase += 1
        if self.phase == PHASE_COMMIT:
            result = self.result
            self.phase = PHASE_IDLE
            self.committed = 1
            self.found_delay = result["found_delay"]
            self.peak = result["peak"]
            self.ident_cycles = self.cycle
            return result
        if self.phase == PHASE_GRAM and self.found_delay != self.result["found_delay"]:
            self.found_delay = self.result["found_delay"]
            self.peak = self.result["peak"]
        return None


class SentosaEc:
    """The block at its ports, one call of step() per rising edge of the core
    clock, with register accesses applied between edges."""

    def __init__(self, lanes=3):
        self.lanes = lanes
        self.live = LiveModel()
        self.ident = Identification(lanes)
        self.reset_memories()
        self.reset()

    def reset(self):
        self.live.reset()
        self.ident.reset()
        self.clk_sel = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.out_clip = 0
        self.sweeps = SWEEPS_RESET
        self.window_address = 0
        self.window_target = 0
        self.window_high = 0
        self.set_core_ctrl(CORE_CTRL_RESET)

    def reset_memories(self):
        """Memory contents are unknown after power-up: only words written
        through the window or by an identification are modelled."""
        self.memories = [dict() for _ in range(2 + self.lanes)]

    def copy(self):
        return copy.deepcopy(self)

    # CONFIGURATION

    def set_core_ctrl(self, value):
        self.core_ctrl = value & 0x00FF_0FF7
        self.live.ec_enable = value & 1
        self.live.lms_enable = (value >> 1) & 1
        self.live.track_enable = (value >> 2) & 1
        self.live.lms_shift = (value >> 4) & 15
        self.live.track_shift = (value >> 8) & 15
        self.live.track_hyst = (value >> 16) & 255

    # REGISTER ACCESS

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == CTRL:
            if (data & 1) != self.clk_sel:
                self.clk_sel = data & 1
                self.live.mode_change()
                self.abort()
                self.ident.committed = 0
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & IRQ_BITS
        elif address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
        elif address == CORE_CTRL:
            self.set_core_ctrl(data)
        elif address == CMD:
            if data & CMD_ABORT:
                self.abort()
            elif data & CMD_START:
                self.ident.start()
        elif address == SWEEPS:
            self.sweeps = data & 0xFF
        elif address == BULK:
            if data & 0xFF == 0 or (data >> 8) & 7 > 4:
                raise ValueError("a BULK write with b = 0 or s above 4 ends with pslverr")
            self.live.bulk_write(data & 0xFF, (data >> 8) & 7)
        elif W0_I <= address < W0_I + 32 and address % 4 == 0:
            self.live.tap_write((address - W0_I) // 4, data & 0x3FFFF)
        elif address == WIN_CTRL:
            self.window_address = data & 0x3FF
            self.window_target = (data >> 12) & 7
        elif address == WIN_DATA1:
            self.window_high = data
        elif address == WIN_DATA0:
            memory = self.window_memory()
            if memory < 2:
                self.memories[memory][self.window_address] = data
            else:
                self.memories[memory][self.window_address & 0xFF] = (self.window_high << 32) | data
        else:
            raise ValueError(f"no model of a write to 0x{address:03x}")

    def abort(self):
        """An aborted run leaves partial results in the capture RAMs and
        banks, which are then not modelled."""
        if self.ident.busy:
            self.reset_memories()
        self.ident.abort()

    def read(self, address):
        live = self.live
        if address == ID:
            return (ID_MAGIC << 16) | (ID_VERSION << 8) | self.lanes
        if address == CTRL:
            return self.clk_sel
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == CORE_CTRL:
            return self.core_ctrl
        if address == CORE_STATUS:
            return (self.ident.busy | self.ident.phase << 1 | self.ident.committed << 4 | live.frozen << 5
                    | self.ident.found_delay << 8)
        if address == SWEEPS:
            return self.sweeps
        if address == BULK:
            return live.b | live.s << 8
        if address == MU:
            return live.mu
        if address == PEAK:
            return self.ident.peak
        if address == IDENT_CYCLES:
            return self.ident.ident_cycles
        if W0_I <= address < W0_I + 32 and address % 4 == 0:
            return signed(live.taps[(address - W0_I) // 4], 18) & 0xFFFF_FFFF
        if address == WIN_CTRL:
            return self.window_address | self.window_target << 12
        if address == WIN_DATA1:
            return self.window_high
        if address == WIN_DATA0:
            memory = self.window_memory()
            if memory < 2:
                return self.memories[memory][self.window_address]
            word = self.memories[memory][self.window_address & 0xFF]
            self.window_high = word >> 32
            return word & 0xFFFF_FFFF
        raise ValueError(f"no model of a read of 0x{address:03x}")

    def window_memory(self):
        if self.ident.busy or self.window_target >= 2 + self.lanes:
            raise ValueError("a refused window access ends with pslverr")
        return self.window_target

    @property
    def irq(self):
        return 1 if self.irq_status & self.irq_enable else 0

    # ONE EDGE

    def step(self, ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid):
        if self.out_clip:
            self.irq_status |= IRQ_OUT_CLIP
        smp = self.live.smp()
        result = self.ident.step(smp, self.sweeps)
        if result is not None:
            self.live.commit(result["b"], result["w_i"], result["w_q"])
            self.irq_status |= IRQ_COMMIT
            self.memories[0] = dict(enumerate(result["capture_ref"]))
            self.memories[1] = dict(enumerate(result["capture_rx"]))
            for lane, words in enumerate(result["banks"]):
                self.memories[2 + lane].update(words)
        outputs = self.live.step(ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid)
        if outputs.track_limit:
            self.irq_status |= IRQ_TRACK_LIMIT
        if self.ident.error:
            self.ident.error = 0
            self.irq_status |= IRQ_IDENT_ERROR

        # The core raises OUT_CLIP at the edge after the sample is at the pins.
        self.out_clip = clipped(outputs)
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(0, 0, 0, 0, 0, 0)
