import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import channel as ch
    import ident
    import sentosa_ec as ec
    from constants import D_MIN, LAG_OFFSET
else:
    from . import channel as ch
    from . import ident
    from . import sentosa_ec as ec
    from .constants import D_MIN, LAG_OFFSET

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = "// made by model/gen_cases.py from the bit-exact model: python3 model/gen_cases.py{options} {name}"

# Each product's vectors go into a folder of its name. The three-lane set's header names no
# option, so that set stays byte-equal to the one the three-lane bench has always read.
PRODUCTS = {3: "sentosa_ec", 4: "sentosa_ec_l4"}
MASK32 = 0xFFFF_FFFF

# PROGRAM OPERATIONS, as in the bench's package
OP_END = 0x00
OP_WRITE = 0x01
OP_EXPECT = 0x02
OP_POLL = 0x03
OP_IDLE = 0x04
OP_STREAM = 0x05
OP_WINDOW_START = 0x06
OP_WINDOW_CHECK = 0x07
OP_FIGURE = 0x08
OP_WATCH_CHECK = 0x09
OP_EXPECT_NEAR = 0x0A
OP_LOOP = 0x0B
OP_LOOP_TAIL = 0x0C
OP_IRQ = 0x0D
OP_WAIT_STREAM = 0x0E
OP_CLIP = 0x0F

STREAM_FREE = 0
STREAM_ALIGNED = 1
STREAM_WATCH = 16
STREAM_BACKGROUND = 32

FIGURE_IDENT_CYCLES = 1
FIGURE_LANES = 2

DUAL_TRANSITION_LIMIT = 32
FLUSH = 300                 # idle edges before a stream: delay line, pipeline and settling count
GAP_CYCLES_MAX = 600        # longest gap between the end of a stream and a following read, in edges


@dataclass
class Timing:
    """Where the model places the effect of a register access inside a gap.
    Every case is built with two timings, and its program and expected
    outputs must not depend on which."""
    before: int
    after: int
    extra: int


TIMINGS = (Timing(9, 14, 0), Timing(27, 5, 7))


# WORDS

def stimulus_word(ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid):
    return ((ref_valid & 1) << 49 | (rx_valid & 1) << 48 | (ref_i & 0xFFF) << 36 | (ref_q & 0xFFF) << 24
            | (rx_i & 0xFFF) << 12 | (rx_q & 0xFFF))


def unpack(word):
    def part(shift):
        value = (word >> shift) & 0xFFF
        return value - 4096 if value & 0x800 else value
    return part(36), part(24), (word >> 49) & 1, part(12), part(0), (word >> 48) & 1


def output_word(out_i, out_q):
    return ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)


def stream_words(stream, ref_valid=None, rx_valid=None, rng=None):
    """Stimulus words of a channel stream. Invalid samples carry random data,
    because the design must ignore it."""
    count = len(stream)
    ref_valid = np.ones(count, dtype=int) if ref_valid is None else ref_valid
    rx_valid = np.ones(count, dtype=int) if rx_valid is None else rx_valid
    rng = rng or np.random.default_rng(0)
    words = []
    for t in range(count):
        ref = (int(stream.ref_i[t]), int(stream.ref_q[t])) if ref_valid[t] else tuple(rng.integers(-2048, 2048, 2))
        rx = (int(stream.rx_i[t]), int(stream.rx_q[t])) if rx_valid[t] else tuple(rng.integers(-2048, 2048, 2))
        words.append(stimulus_word(int(ref[0]), int(ref[1]), int(ref_valid[t]), int(rx[0]), int(rx[1]),
                                   int(rx_valid[t])))
    return words


def random_words(count, rng, valid_fraction=1.0, level=2048):
    words = []
    for _ in range(count):
        ref_i, ref_q, rx_i, rx_q = (int(v) for v in rng.integers(-level, level, 4))
        ref_valid = int(rng.random() < valid_fraction)
        rx_valid = int(rng.random() < valid_fraction)
        words.append(stimulus_word(ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid))
    return words


def signed32(value):
    return value & MASK32


def tap_parts(w_i, w_q):
    """Register values W0_I, W0_Q, ... W3_Q of taps given per tap."""
    return [part for k in range(4) for part in (w_i[k], w_q[k])]


# PROGRAM BUILDER

class Builder:
    def __init__(self, name, timing, lanes):
        self.name = name
        self.timing = timing
        self.model = ec.SentosaEc(lanes)
        self.ops = []
        self.stimulus = []
        self.expected = []
        self.notes = {}
        self.background = None
        self.background_index = 0

    def op(self, code, address=0, a=0, b=0, c=0, note=""):
        self.ops.append((code, address & 0xFFF, a & MASK32, b & MASK32, c & MASK32, note))

    def step(self, word):
        return self.model.step(*unpack(word))

    def idle_model(self, cycles):
        if self.background is None:
            self.model.idle(cycles)
            return
        for _ in range(cycles):
            self.step(self.background[self.background_index % len(self.background)])
            self.background_index += 1

    # register accesses, placed inside a gap by the timing

    def power_on(self):
        self.model.reset()
        self.idle_model(40 + self.timing.extra)

    def write(self, address, data, note=""):
        self.idle_model(self.timing.before)
        self.model.write(address, data)
        self.idle_model(self.timing.after)
        self.op(OP_WRITE, address, data, note=note)

    def write_taps(self, parts, note="taps"):
        for index, value in enumerate(parts):
            self.write(ec.tap_address(index), signed32(value), note=f"{note} {index}")

    def expect(self, address, mask=MASK32, note=""):
        self.idle_model(self.timing.before)
        value = self.model.read(address)
        self.idle_model(self.timing.after)
        self.op(OP_EXPECT, address, value, mask, note=note)
        return value

    def expect_near(self, address, tolerance, mask=MASK32, note=""):
        self.idle_model(self.timing.before)
        value = self.model.read(address)
        self.idle_model(self.timing.after)
        self.op(OP_EXPECT_NEAR, address, value, tolerance, mask, note=note)
        return value

    def poll(self, address, want, mask, reads, note="", cycles=200000):
        for _ in range(cycles):
            if (self.model.read(address) & mask) == (want & mask):
                break
            self.idle_model(1)
        else:
            raise RuntimeError(f"{self.name}: model never reached 0x{want:x} at 0x{address:03x}")
        self.idle_model(self.timing.after)
        self.op(OP_POLL, address, want, mask, reads, note=note)

    def expect_irq(self, level, note=""):
        self.op(OP_IRQ, 0, level, note=note)
        if self.model.irq != level:
            raise RuntimeError(f"{self.name}: model irq is {self.model.irq}, the case expects {level}")

    def idle(self, cycles, note=""):
        self.idle_model(cycles + self.timing.extra)
        self.op(OP_IDLE, 0, cycles, note=note)

    def figure(self, code, note=""):
        self.op(OP_FIGURE, 0, code, note=note)

    def window_start(self):
        self.op(OP_WINDOW_START, note="residual window")

    def window_check(self, rx_energy, min_db, peak_limit, note=""):
        self.op(OP_WINDOW_CHECK, 0, int(round(rx_energy)), int(round(min_db * 100)), int(peak_limit), note=note)

    # streams

    def align(self):
        while self.model.live.rotation != 0:
            self.idle_model(1)

    def run_words(self, words, watch=None, positions=None):
        """Steps the model through the words. positions, a dict keyed by
        sample index, gets the centre-tap lag D - LAG_OFFSET - b there."""
        outputs = []
        last_s = self.model.live.s
        for index, word in enumerate(words):
            if positions is not None and index in positions:
                positions[index] = self.model.live.s + self.model.live.mu / 65536
            o = self.step(word)
            if o.out_valid:
                outputs.append((o.out_i, o.out_q))
            if watch is not None and self.model.live.s != last_s:
                watch["up" if self.model.live.s > last_s else "down"] += abs(self.model.live.s - last_s)
                last_s = self.model.live.s
        for _ in range(4):
            o = self.model.step(0, 0, 0, 0, 0, 0)
            if o.out_valid:
                outputs.append((o.out_i, o.out_q))
        valid = sum(unpack(word)[5] for word in words)
        if len(outputs) != valid:
            raise RuntimeError(f"{self.name}: {len(outputs)} outputs for {valid} valid samples")
        return outputs

    def clip_check(self, outputs, note):
        """Counts the full-scale outputs of the segment just streamed, which
        raise OUT_CLIP, and gives the first and the last of them."""
        clips = [index for index, (out_i, out_q) in enumerate(outputs)
                 if out_i in ec.FULL_SCALE or out_q in ec.FULL_SCALE]
        first, last = (clips[0], clips[-1]) if clips else (0, 0)
        self.op(OP_CLIP, ec.IRQ_STATUS, len(clips), first, last, note=f"full-scale outputs, {note}".rstrip(", "))

    def stream(self, words, aligned=False, watch=False, compare_last=None, note=""):
        """Streams the words and expects their outputs, or only the last
        compare_last of them. Returns the outputs and the window steps."""
        if aligned:
            self.align()
        steps = {"up": 0, "down": 0}
        outputs = self.run_words(words, steps)
        compared = outputs if compare_last is None else outputs[len(outputs) - compare_last:]
        skip = len(outputs) - len(compared)
        mode = (STREAM_ALIGNED if aligned else STREAM_FREE) | (STREAM_WATCH if watch else 0) | skip << 8
        self.stimulus += words
        self.expected += [output_word(*o) for o in compared]
        self.op(OP_STREAM, 0, len(words), len(compared), mode, note=note)
        self.clip_check(outputs, note)
        if watch:
            self.op(OP_WATCH_CHECK, 0, steps["up"], steps["down"], note="window steps")
        return outputs, steps

    def loop_tail(self, period_words, samples, tail, aligned=False, positions=None, note=""):
        """Plays the period of words as a loop for the given number of
        samples and expects the last tail outputs."""
        if aligned:
            self.align()
        words = [period_words[t % len(period_words)] for t in range(samples)]
        outputs = self.run_words(words, positions=positions)
        compared = outputs[len(outputs) - tail:]
        mode = (STREAM_ALIGNED if aligned else STREAM_FREE) | (len(outputs) - tail) << 8
        self.stimulus += period_words
        self.expected += [output_word(*o) for o in compared]
        self.op(OP_LOOP_TAIL, 0, samples, len(period_words), mode, note=note)
        self.clip_check(outputs, note)
        return outputs

    def loop_across_commit(self, period_words, samples, result, note=""):
        """Plays the period as a loop while an identification commits. The
        expected words are the outputs of the first and a steady period with
        the old kernel and of a steady period with the committed one."""
        period = len(period_words)
        before = self.model.copy()
        before.ident.reset()
        after = self.model.copy()
        after.ident.reset()
        after.live.commit(result["b"], result["w_i"], result["w_q"])
        old = [before.live.step(*unpack(period_words[t % period])) for t in range(3 * period)]
        new = [after.live.step(*unpack(period_words[t % period])) for t in range(4 * period)]

        # the output after edge t carries the sample of edge t - 1
        old = [(o.out_i, o.out_q) for o in old[1:]]
        new = [(o.out_i, o.out_q) for o in new[1:]]
        pre = old[:2 * period]
        post = new[2 * period:3 * period]
        if old[2 * period:3 * period - 1] != old[period:2 * period - 1]:
            raise RuntimeError(f"{self.name}: the old kernel's output is not periodic")
        if new[3 * period:4 * period - 1] != new[2 * period:3 * period - 1]:
            raise RuntimeError(f"{self.name}: the committed kernel's output is not periodic")

        # the whole model, with the commit where the model places it
        words = [period_words[t % period] for t in range(samples)]
        outputs = self.run_words(words)
        state = "pre"
        mixed = 0
        for index, value in enumerate(outputs):
            pre_value = pre[index] if index < period else pre[period + index % period]
            post_value = post[index % period]
            if state == "pre" and value != pre_value:
                state = "mixed"
            if state == "mixed":
                if value == post_value:
                    state = "post"
                    self.notes["commit_sample"] = index
                else:
                    mixed += 1
            elif state == "post" and value != post_value:
                raise RuntimeError(f"{self.name}: output {index} after the commit is not the committed kernel's")
        if state != "post" or mixed > DUAL_TRANSITION_LIMIT:
            raise RuntimeError(f"{self.name}: commit not seen cleanly in the loop ({state}, {mixed} mixed)")
        self.stimulus += period_words
        self.expected += [output_word(*o) for o in pre + post]
        self.op(OP_LOOP, 0, samples, period, STREAM_FREE, note=note)

        # Outputs near the commit are not placed exactly, so a full-scale one
        # there could not be expected at a given sample.
        if any(out_i in ec.FULL_SCALE or out_q in ec.FULL_SCALE for out_i, out_q in outputs):
            raise RuntimeError(f"{self.name}: a loop across a commit reaches full scale")
        self.clip_check(outputs, note)
        return outputs

    def window_readback(self, memory, addresses, note=""):
        self.write(ec.WIN_CTRL, memory << 12, note=f"{note} window target {memory}")
        for address in addresses:
            self.write(ec.WIN_CTRL, memory << 12 | address)
            self.expect(ec.WIN_DATA0, note=f"{note} word {address}")
            if memory >= 2:
                self.expect(ec.WIN_DATA1, note=f"{note} word {address}, high half")

    def background_loop(self, period_words, samples, note=""):
        """Starts a loop of the period under the following accesses, with
        no output compared. The model takes it as valid samples for as long
        as the accesses that follow need."""
        self.stimulus += period_words
        self.background = period_words
        self.background_index = 0
        self.op(OP_LOOP, 0, samples, len(period_words), STREAM_BACKGROUND, note=note)

    def wait_stream(self, note=""):
        self.background = None
        self.op(OP_WAIT_STREAM, note=note)

    # files

    def program_lines(self):
        lines = []
        for code, address, a, b, c, note in self.ops + [(OP_END, 0, 0, 0, 0, "end")]:
            head = (code << 24) | (address << 12)
            lines.append(f"{head:08x} {a:08x} {b:08x} {c:08x}  // {note}".rstrip())
        return lines

    def files(self):
        options = "" if self.model.lanes == 3 else f" --lanes {self.model.lanes}"
        header = HEADER.format(options=options, name=self.name)
        return {
            f"{self.name}.prog.hex": [header] + self.program_lines(),
            f"{self.name}.stim.hex": [header] + [f"{w:013x}" for w in self.stimulus],
            f"{self.name}.expect.hex": [header] + [f"{w:08x}" for w in self.expected],
        }


# CASE CONTENT

def ident_program(b, capture, sweeps=None, note="", taps=True):
    """START with both valids low, stream the capture block once the engine
    is in capture, wait for the commit and read back its results."""
    if sweeps is not None:
        b.write(ec.SWEEPS, sweeps, note="sweeps")
    b.write(ec.IRQ_STATUS, 7, note="clear events")
    b.write(ec.IRQ_ENABLE, ec.IRQ_COMMIT, note="irq on commit")
    b.idle(FLUSH)
    b.write(ec.CMD, ec.CMD_START, note=f"START {note}")
    b.poll(ec.CORE_STATUS, ec.PHASE_CAPTURE << 1, 0xE, 50, note="capture")
    b.stream(capture, note="capture block")
    b.poll(ec.IRQ_STATUS, ec.IRQ_COMMIT, ec.IRQ_COMMIT, 20000, note="commit")
    result = b.model.ident.result
    b.expect_irq(1, note="irq on commit")
    b.write(ec.IRQ_STATUS, ec.IRQ_COMMIT, note="clear commit")
    b.expect_irq(0, note="irq cleared")
    b.expect(ec.CORE_STATUS, note="idle, committed, found delay")
    b.expect(ec.BULK, 0x7FF, note="b and s of the commit")
    b.expect(ec.MU, note="mu")
    b.expect(ec.PEAK, note="peak")
    if taps:
        for index in range(8):
            b.expect(ec.tap_address(index), note=f"committed tap {index}")
    return result


def case_live(timing, lanes, seed=11):
    b = Builder("live", timing, lanes)
    rng = np.random.default_rng(seed)
    b.power_on()

    # canceller off: the output is sat14(4 rx), invalid samples ignored
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0), note="canceller off")
    b.idle(FLUSH)
    b.stream(random_words(400, rng, valid_fraction=0.85), note="canceller off, gaps")

    # random taps at full range, every offset, saturating estimate and output
    for round_ in range(3):
        parts = [int(v) for v in rng.integers(-(1 << 17), 1 << 17, 8)]
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0), note="canceller off for the load")
        b.write_taps(parts, note="random tap")
        b.write(ec.BULK, int(rng.integers(1, 256)) | int(rng.integers(0, 5)) << 8, note="random b and s")
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1), note="canceller on")
        b.idle(FLUSH)
        b.stream(random_words(500, rng, valid_fraction=0.9), note=f"random taps {round_}")
        b.expect(ec.BULK, 0x7FF, note="b and s read back")
        for index in range(8):
            b.expect(ec.tap_address(index), note=f"tap {index} read back")

    # an echo cancelled by its own kernel, with the received input clipping
    gain = 0.8 * np.exp(1.1j)
    echo = ch.Channel(echoes=[ch.Echo(delay=33.0, gain=gain, cubic=0.05)], level_dbfs=-6.0, band=0.9,
                      noise_dbfs=-70.0)
    stream = ch.generate(echo, 800, seed)
    w_i = [0, int(round(gain.real * 65536)), 0, int(round(0.05 * 65536))]
    w_q = [0, int(round(gain.imag * 65536)), 0, 0]
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
    b.write_taps(tap_parts(w_i, w_q), note="echo kernel")
    b.write(ec.BULK, 33 - LAG_OFFSET - 2 | 2 << 8, note="b for a lag of 33")
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1), note="canceller on")
    b.idle(FLUSH)
    b.stream(stream_words(stream, rng=rng), note="echo with clipping")

    # LMS from a perturbed kernel, rotation from w0 at the first sample
    for lms_shift in (0, 3, 6):
        perturbed = [v + int(rng.integers(-3000, 3000)) for v in tap_parts(w_i, w_q)]
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
        b.write_taps(perturbed, note="perturbed kernel")
        b.write(ec.BULK, 33 - LAG_OFFSET - 2 | 2 << 8)
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, lms=1, lms_shift=lms_shift), note=f"LMS shift {lms_shift}")
        b.idle(FLUSH)
        words = stream_words(ch.generate(echo, 700, seed + lms_shift), rng=rng)
        b.stream(words, aligned=True, note=f"LMS shift {lms_shift}")
        b.idle(64)
        for index in range(8):
            b.expect(ec.tap_address(index), note=f"tap {index} after the LMS")

    # LMS and tracker enabled with the canceller off: nothing may move
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
    b.write_taps(tap_parts([3000, w_i[1], -9000, 500], [-2000, w_q[1], 7000, 0]), note="unbalanced kernel")
    b.write(ec.BULK, 33 - LAG_OFFSET - 2 | 2 << 8)
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0, lms=1, track=1, lms_shift=0, track_shift=0), note="canceller off")
    b.idle(FLUSH)
    b.stream(stream_words(ch.generate(echo, 300, seed + 7), rng=rng), note="LMS and tracker with the canceller off")
    b.idle(64)
    b.expect(ec.MU, note="mu unmoved")
    for index in range(8):
        b.expect(ec.tap_address(index), note=f"tap {index} unmoved")

    # LMS and tracker, started with balanced outer taps so that the tracker
    # makes no step in the gap
    frac = ch.Channel(echoes=[ch.Echo(delay=33.4, gain=gain)], band=0.5, noise_dbfs=-80.0)
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
    b.write_taps(tap_parts(w_i, [0, w_q[1], 0, 0]), note="kernel with w0 = w2 = 0")
    b.write(ec.BULK, 33 - LAG_OFFSET - 2 | 2 << 8)
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, lms=1, track=1, lms_shift=2, track_shift=0), note="LMS and tracker")
    b.idle(FLUSH)
    b.stream(stream_words(ch.generate(frac, 1500, seed), rng=rng), aligned=True, note="LMS and tracker")
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, lms=1, track=0), note="tracker off")
    b.idle(64)
    for index in range(8):
        b.expect(ec.tap_address(index), note=f"tap {index} after tracking")
    b.expect(ec.BULK, 0xFF, note="b unchanged by the tracker")
    return b


def case_ident(timing, lanes, seed=21):
    b = Builder("ident", timing, lanes)
    rng = np.random.default_rng(seed)
    b.power_on()
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1), note="canceller on, LMS and tracker off")

    # channel A of the specification's cancellation table
    channel = ch.Channel(echoes=[ch.Echo(delay=40.0, gain=0.5 * complex(0.76, 0.64))], band=0.9375,
                         noise_dbfs=-120.0)
    capture = ch.generate(channel, 1024, seed)
    result = ident_program(b, stream_words(capture, rng=rng), note="channel A")
    if result["found_delay"] != 40:
        raise RuntimeError(f"ident: found delay {result['found_delay']}, expected 40")
    b.figure(FIGURE_IDENT_CYCLES)
    b.figure(FIGURE_LANES)

    post = ch.generate(channel, 2048, seed + 1, quiet_history=True)
    b.idle(FLUSH)
    b.window_start()
    outputs, _ = b.stream(stream_words(post, rng=rng), note="after the commit")
    residual = np.array([complex(*o) for o in outputs]) / 4
    rx = post.rx_i + 1j * post.rx_q
    erle = ch.erle_db(rx, residual)
    b.notes["erle_db"] = erle
    limit = ERLE_CHANNEL_A_DB - ERLE_MARGIN_DB
    if erle < limit:
        raise RuntimeError(f"ident: model ERLE {erle:.1f} dB below {limit:.1f} dB")
    b.window_check(np.mean(np.abs(rx) ** 2), limit, 8191, note="ERLE after the commit")

    # every bank word of the identification and a sample of the captured block
    for lane, words in enumerate(result["banks"]):
        b.window_readback(2 + lane, sorted(words), note=f"bank {lane}")
    for memory in (0, 1):
        b.window_readback(memory, sorted(int(a) for a in rng.choice(1024, 12, replace=False)), note="capture")

    # A loud tone drives the cubic Gram entries into saturation, and it starts
    # after a window write, so the write flag held in the core registers must
    # not turn the stream's capture RAM reads into writes.
    b.write(ec.WIN_CTRL, 1000, note="reference capture RAM, word 1000")
    b.write(ec.WIN_DATA0, 0x0123_0456, note="window write before START")
    loud = ch.quarter_tone(1024, 1000 / 2048, 40 / 2048, 40, 0.5, seed + 3)
    result = ident_program(b, stream_words(loud, rng=rng), sweeps=8, note="loud tone")
    saturated = [e for e, value in enumerate(result["gram_values"]) if 0x7FFF_FFFF in value or -(1 << 31) in value]
    if not saturated:
        raise RuntimeError("ident: the loud tone saturates no Gram entry")
    b.notes["saturated_entries"] = saturated
    for lane, words in enumerate(result["banks"]):
        b.window_readback(2 + lane, sorted(a for a in words if a >= ident.GRAM_BASE), note=f"loud bank {lane}")

    # an identification under continuous traffic takes the scheduled cycles
    sweeps = 3
    b.write(ec.SWEEPS, sweeps, note="three sweeps")
    b.write(ec.IRQ_STATUS, 7)
    b.background_loop(stream_words(ch.generate(channel, 1024, seed + 2, periodic=True), rng=rng),
                      ident.cycles(lanes, sweeps) + 4000, note="traffic under a second identification")
    b.write(ec.CMD, ec.CMD_START, note="START under traffic")
    b.poll(ec.IRQ_STATUS, ec.IRQ_COMMIT, ec.IRQ_COMMIT, 20000, note="commit")
    if b.expect(ec.IDENT_CYCLES, note="cycles from START to commit") != ident.cycles(lanes, sweeps):
        raise RuntimeError("ident: the model's count differs from the schedule")
    b.wait_stream()
    return b


ERLE_CHANNEL_A_DB = 54.8
ERLE_MARGIN_DB = 3.0


def case_lag_edges(timing, lanes, seed=31):
    b = Builder("lag_edges", timing, lanes)
    rng = np.random.default_rng(seed)
    b.power_on()
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1), note="canceller on")

    # shortest lag
    shortest = ch.Channel(echoes=[ch.Echo(delay=float(D_MIN), gain=0.5 * np.exp(0.3j))], band=0.9375,
                          noise_dbfs=-90.0)
    capture = ch.generate(shortest, 1024, seed)
    result = ident_program(b, stream_words(capture, rng=rng), sweeps=1, note="echo at D_MIN, one sweep")
    if result["found_delay"] != D_MIN or result["b"] != 1:
        raise RuntimeError(f"lag_edges: D_MIN echo found at {result['found_delay']}")
    b.idle(FLUSH)
    b.stream(stream_words(ch.generate(shortest, 512, seed + 1, quiet_history=True), rng=rng), note="at D_MIN")

    # longest lag, with a stronger leak below D_MIN that the search must not see
    longest = ch.Channel(echoes=[ch.Echo(delay=float(D_MIN + 127), gain=0.3 * np.exp(-1.2j)),
                                 ch.Echo(delay=float(D_MIN - 6), gain=0.6 * np.exp(2.0j))],
                         band=0.9375, noise_dbfs=-90.0)
    capture = ch.generate(longest, 1024, seed + 2)

    # an identification aborted in its solve phase leaves nothing behind
    b.write(ec.SWEEPS, 32)
    b.idle(FLUSH)
    b.write(ec.CMD, ec.CMD_START, note="START, to be aborted")
    b.poll(ec.CORE_STATUS, ec.PHASE_CAPTURE << 1, 0xE, 50, note="capture")
    b.stream(stream_words(ch.generate(shortest, 1024, seed + 5), rng=rng), note="capture block")
    b.poll(ec.CORE_STATUS, ec.PHASE_SOLVE << 1, 0xE, 20000, note="solve")
    b.write(ec.CMD, ec.CMD_ABORT, note="ABORT in the solve phase")
    b.expect(ec.CORE_STATUS, 0xF, note="idle")

    result = ident_program(b, stream_words(capture, rng=rng), sweeps=5,
                           note="echo at D_MIN + 127 and a leak, five sweeps")
    if result["found_delay"] != D_MIN + 127 or result["b"] != 128:
        raise RuntimeError(f"lag_edges: D_MIN + 127 echo found at {result['found_delay']}")
    b.idle(FLUSH)
    b.stream(stream_words(ch.generate(longest, 512, seed + 3, quiet_history=True), rng=rng),
             note="at D_MIN + 127")
    return b


def case_track(timing, lanes, seed=41):
    b = Builder("track", timing, lanes)
    rng = np.random.default_rng(seed)
    b.power_on()
    gain = 0.5 * np.exp(0.7j)
    kernel = tap_parts([0, int(round(gain.real * 65536)), 0, 0], [0, int(round(gain.imag * 65536)), 0, 0])

    # drifting delay: two window steps up, four down, two up
    legs, hold, tail, rate = (2.3, -1.7, 0.0), 2000, 2000, 4e-4
    span = sum(abs(end - start) for start, end in zip((0.0,) + legs[:-1], legs))
    count = hold + int(span / rate) + tail
    drift = np.concatenate([ch.triangle_drift(count - tail, list(legs), hold), np.full(tail, legs[-1])])
    channel = ch.Channel(echoes=[ch.Echo(delay=40.0, gain=gain, cubic=0.02, drift=drift)], band=0.5,
                         noise_dbfs=-75.0)
    stream = ch.generate(channel, count, seed, quiet_history=True)
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
    b.write_taps(kernel, note="centre tap only")
    b.write(ec.BULK, 40 - LAG_OFFSET - 2 | 2 << 8, note="b for a lag of 40")
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, lms=1, track=1, lms_shift=2, track_shift=0), note="LMS and tracker")
    b.idle(FLUSH)
    b.window_start()
    outputs, steps = b.stream(stream_words(stream, rng=rng), aligned=True, watch=True, note="drifting delay")
    if steps["up"] < 4 or steps["down"] < 4:
        raise RuntimeError(f"track: window steps {steps}, the drift must wrap several times each way")
    residual = np.array([complex(*o) for o in outputs])
    received = 4 * (stream.rx_i + 1j * stream.rx_q)
    peak_limit = burst_limit(received, residual, hold)
    peak = int(max(np.max(np.abs(residual.real[hold:])), np.max(np.abs(residual.imag[hold:]))))
    b.window_check(np.mean(np.abs(received / 4) ** 2), 0.0, max(peak, peak_limit), note="no burst at a step")
    b.notes["drift"] = (steps, peak, peak_limit)

    # fixed fractional delays settle
    for frac in (0.3, 0.7):
        channel = ch.Channel(echoes=[ch.Echo(delay=40.0 + frac, gain=gain)], band=0.75, noise_dbfs=-75.0)
        period = ch.generate(channel, 1024, seed, periodic=True)
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
        b.write_taps(kernel, note="centre tap only")
        b.write(ec.BULK, 40 - LAG_OFFSET - 2 | 2 << 8)
        b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, lms=1, track=1, lms_shift=3, track_shift=3), note=f"delay {frac}")
        b.idle(FLUSH)
        positions = {index: None for index in range(0, SETTLE_SAMPLES, SETTLE_SAMPLES // 8)}
        b.loop_tail(stream_words(period, rng=rng), SETTLE_SAMPLES, 1024, aligned=True, positions=positions,
                    note=f"delay 40 + {frac}")
        live = b.model.live
        offsets = [round(value - 2, 3) for value in positions.values()] + [round(live.s - 2 + live.mu / 65536, 3)]
        b.notes[f"offsets {frac}"] = offsets
        if abs(offsets[-1] - offsets[6]) > SETTLE_TOLERANCE:
            raise RuntimeError(f"track: the tracker has not settled at a delay of {frac}: {offsets}")
        step = abs(live.step_size) + abs(live.imbalance >> live.track_shift)
        tolerance = (step * GAP_CYCLES_MAX >> 8) + 2
        b.notes[f"mu {frac}"] = (live.mu / 65536, live.s, tolerance)
        b.idle(64)
        b.expect_near(ec.MU, tolerance, 0xFFFF, note=f"mu settled near {frac}")
        b.expect(ec.BULK, 0x7FF, note="window offset unchanged")
        for index in range(8):
            b.expect(ec.tap_address(index), note=f"tap {index} settled")

    # the tracker at the top of the window asks for a window step twice
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=0))
    b.write_taps(tap_parts([0, 20000, 40000, 0], [0, 0, 0, 0]), note="w2 alone outside the centre")
    b.write(ec.IRQ_STATUS, 7)
    b.write(ec.IRQ_ENABLE, ec.IRQ_TRACK_LIMIT, note="irq on the tracker limit")
    for attempt in range(2):
        b.write(ec.BULK, 40 - LAG_OFFSET - 4 | 4 << 8, note="window offset 4")
        if attempt == 0:
            b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1, track=1, track_shift=0), note="tracker on")
        b.poll(ec.IRQ_STATUS, ec.IRQ_TRACK_LIMIT, ec.IRQ_TRACK_LIMIT, 200, note=f"limit {attempt}")
        b.expect_irq(1, note="irq on the limit")
        b.expect(ec.BULK, 0x7FF, note="offset held at 4")
        b.expect(ec.MU, note="mu held at the end of its range")
        b.write(ec.IRQ_STATUS, ec.IRQ_TRACK_LIMIT, note="clear the limit")
        b.idle(200)
        b.expect(ec.IRQ_STATUS, 7, note="no further limit while held")
    return b


SETTLE_SAMPLES = 20000
SETTLE_TOLERANCE = 0.02     # samples of lag change allowed over the last quarter of a settling stream


def burst_limit(received, residual, start, window=64):
    """Half the peak of the received stream: a residual burst of about the
    echo's size at a window step would exceed it."""
    return int(0.5 * max(np.max(np.abs(received.real[start:])), np.max(np.abs(received.imag[start:]))))


def case_workload(timing, lanes, seed=51):
    b = Builder("workload", timing, lanes)
    rng = np.random.default_rng(seed)
    b.power_on()
    channel = ch.Channel(echoes=[ch.Echo(delay=57.0, gain=0.35 * complex(0.36, -0.93), cubic=0.04 * complex(0.5, 0.87))],
                         band=64.0 / 76.8, noise_dbfs=-65.0)
    period = ch.generate(channel, 1024, seed, periodic=True)
    words = stream_words(period, rng=rng)
    b.write(ec.CORE_CTRL, ec.core_ctrl(ec=1), note="canceller on with zero taps")
    b.write(ec.IRQ_STATUS, 7)
    b.idle(FLUSH)
    b.write(ec.CMD, ec.CMD_START, note="START")
    b.poll(ec.CORE_STATUS, ec.PHASE_CAPTURE << 1, 0xE, 50, note="capture")
    result = ident.identify(period.ref_i.tolist(), period.ref_q.tolist(), period.rx_i.tolist(),
                            period.rx_q.tolist(), sweeps=32, lanes=lanes)
    samples = ident.cycles(lanes, 32) + WORKLOAD_AFTER_COMMIT
    b.window_start()
    outputs = b.loop_across_commit(words, samples, result, note="live traffic across an identification")
    if b.model.ident.result is None or b.model.ident.result["commit_w_i"] != result["commit_w_i"]:
        raise RuntimeError("workload: the engine's result differs from the period's identification")
    settled = b.notes["commit_sample"]
    residual = np.array([complex(*o) for o in outputs[settled:]]) / 4
    rx = np.resize(period.rx_i + 1j * period.rx_q, samples)[settled:settled + len(residual)]
    erle = ch.erle_db(rx, residual)
    b.notes["erle_db"] = erle
    b.window_check(np.mean(np.abs(rx) ** 2), erle - 0.5, 8191, note="ERLE after the commit")
    b.expect(ec.CORE_STATUS, note="idle, committed")
    b.expect(ec.BULK, 0x7FF, note="b and s of the commit")
    for index in range(8):
        b.expect(ec.tap_address(index), note=f"committed tap {index}")
    b.figure(FIGURE_IDENT_CYCLES)
    b.figure(FIGURE_LANES)
    return b


WORKLOAD_AFTER_COMMIT = 6000

CASE_BUILDERS = {
    "live": case_live,
    "ident": case_ident,
    "track": case_track,
    "lag_edges": case_lag_edges,
    "workload": case_workload,
}


def same_case(first, second):
    """Equal programs and words; a value read within a tolerance may move."""
    if first.stimulus != second.stimulus or first.expected != second.expected:
        return False
    if len(first.ops) != len(second.ops):
        return False
    for one, other in zip(first.ops, second.ops):
        if one[0] == OP_EXPECT_NEAR and other[0] == OP_EXPECT_NEAR:
            if one[1] != other[1] or abs(one[2] - other[2]) > min(one[3], other[3]):
                return False
        elif one != other:
            return False
    return True


def build(name, lanes):
    first = CASE_BUILDERS[name](TIMINGS[0], lanes)
    second = CASE_BUILDERS[name](TIMINGS[1], lanes)
    if not same_case(first, second):
        raise RuntimeError(f"{name}: the case depends on where the accesses fall inside their gaps")
    return first


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the testbench's cases of each product into tests/cases.")
    parser.add_argument("names", nargs="*", choices=[[]] + list(CASE_BUILDERS), default=[])
    parser.add_argument("--lanes", type=int, choices=sorted(PRODUCTS), help="one product's cases only")
    args = parser.parse_args(argv)
    for lanes in [args.lanes] if args.lanes else sorted(PRODUCTS):
        folder = CASES / PRODUCTS[lanes]
        folder.mkdir(parents=True, exist_ok=True)
        for name in args.names or list(CASE_BUILDERS):
            case = build(name, lanes)
            for file, lines in case.files().items():
                (folder / file).write_text("\n".join(lines) + "\n")
            print(f"{PRODUCTS[lanes]} {name}: {len(case.ops)} operations, {len(case.stimulus)} stimulus words, "
                  f"{len(case.expected)} expected outputs {case.notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
