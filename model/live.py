"""Bit-exact cycle model of the live path (ec_live), seen at its ports."""

import argparse
import sys
from dataclasses import dataclass

if __package__ in (None, ""):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from constants import LAG_OFFSET
else:
    from .constants import LAG_OFFSET

# PIPELINE CONSTANTS
DEPTH = 256                 # delay-line words
HOLD_CYCLES = 20            # LMS and tracker rest after a commit or bulk load
S_MAX = 4
S_COMMIT = 2
MU_ONE = 1 << 24            # tracker position, 24 fraction bits
TAP_BITS = 18

# ARITHMETIC STAGES
# Each stage of the error budget can run at release 1.0's widths or at its trimmed widths.
# Values between stages keep 1.0's formats, so any mix of the two is a valid model.
STAGES = ("farrow", "taps", "cubic", "lms")
TRIMMED = frozenset(STAGES)

# Fraction bits of each trimmed width and the stage that owns it. One bit narrower
# keeps the range and doubles the LSB.
WIDTHS = {
    "mu": ("farrow", 10),           # mu in the interpolator
    "v": ("farrow", 8),             # v2 and v1
    "y": ("farrow", 11),
    "tap": ("taps", 13),            # taps in the linear products
    "sample": ("taps", 11),         # samples in the linear products
    "centre": ("cubic", 8),         # centre sample and power
    "q": ("cubic", 9),
    "w3": ("cubic", 11),            # w3 in the product
    "regressor": ("lms", 4),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


@dataclass
class Pending:
    tap_wr: tuple | None = None
    bulk_wr: tuple | None = None
    commit: tuple | None = None
    mode_change: bool = False


@dataclass
class Outputs:
    out_i: int = 0
    out_q: int = 0
    out_valid: int = 0
    track_limit: int = 0


class LiveModel:
    """One call of step() is one rising edge of clk.

    The pin values given to step() are those set up before the edge, the
    config attributes are the levels of the config inputs before the edge,
    and the request methods raise their pulse for that same edge.
    """

    def __init__(self, trimmed=None, narrower=None):
        self.trimmed = TRIMMED if trimmed is None else frozenset(trimmed)
        unknown = self.trimmed - set(STAGES)
        assert not unknown, unknown
        self.fraction = {name: bits for name, (_, bits) in WIDTHS.items()}
        if narrower is not None:
            stage, bits = WIDTHS[narrower]
            assert stage in self.trimmed, (narrower, stage)
            self.fraction[narrower] = bits - 1
        self.ec_enable = 0
        self.lms_enable = 0
        self.track_enable = 0
        self.lms_shift = 0
        self.track_shift = 0
        self.track_hyst = 0
        self.reset()

    # RESET

    def reset(self):
        self.pending = Pending()
        self.mem = [None] * DEPTH

        # input registers
        self.ref = (0, 0, 0)
        self.rx = (0, 0, 0)

        # delay line
        self.line_on = 0
        self.waddr = 0
        self.raddr = 0
        self.fill = 0
        self.read_ok = 0
        self.read_ok_late = 0
        self.dout = None
        self.newest = None
        self.newest_ok = 0
        self.window = [(0, 0)] * 8

        # live state
        self.b = 1
        self.s = S_COMMIT
        self.position = 0
        self.taps = [0] * 8
        self.frozen = 0
        self.limit_held = 0
        self.hold = 0

        # interpolator
        self.st5 = ([(0, 0, 0, 0)] * 2, 0)
        self.st6 = ([(0, 0, 0)] * 2, 0, 0)
        self.st7 = ([(0, 0)] * 2, 0)
        self.y = [(0, 0)] * 5

        # products and estimate
        self.lin_products = [0] * 12
        self.power = 0
        self.centre = (0, 0)
        self.lin = (0, 0)
        self.q = (0, 0)
        self.lin_late = (0, 0)
        self.cubic_products = [0] * 4
        self.estimate = (0, 0)
        self.estimate_active = 0

        # output
        self.out = (0, 0)
        self.out_valid = 0
        self.out_active = 0

        # adaptation
        self.rotation = 0
        self.regressor = [((0, 0), 0)] * 3
        self.product = (0, 0)
        self.product_tap = 0
        self.product_valid = 0
        self.imbalance = 0
        self.step_size = 0
        self.track_limit = 0

    # REQUESTS, EACH FOR THE NEXT EDGE

    def tap_write(self, index, data):
        self.pending.tap_wr = (index & 7, signed(data, TAP_BITS))

    def bulk_write(self, b, s):
        self.pending.bulk_wr = (b & 0xFF, s & 7)

    def commit(self, b, w_i, w_q):
        parts = []
        for k in range(4):
            parts += [signed(w_i[k], TAP_BITS), signed(w_q[k], TAP_BITS)]
        self.pending.commit = (b & 0xFF, parts)

    def commit_words(self, b, word_i, word_q):
        w_i = [(word_i >> (18 * k)) & 0x3FFFF for k in range(4)]
        w_q = [(word_q >> (18 * k)) & 0x3FFFF for k in range(4)]
        self.commit(b, w_i, w_q)

    def mode_change(self):
        self.pending.mode_change = True

    # READBACK

    @property
    def mu(self):
        if self.position < 0:
            return 0
        if self.position >= MU_ONE:
            return 0xFFFF
        return self.position >> 8

    def tap_words(self):
        word_i = 0
        word_q = 0
        for k in range(4):
            word_i |= (self.taps[2 * k] & 0x3FFFF) << (18 * k)
            word_q |= (self.taps[2 * k + 1] & 0x3FFFF) << (18 * k)
        return word_i, word_q

    def centre_lag(self):
        return LAG_OFFSET + self.b + self.s + self.mu / 65536

    def smp(self):
        return {"smp_ref_i": self.ref[0], "smp_ref_q": self.ref[1], "smp_ref_valid": self.ref[2],
                "smp_rx_i": self.rx[0], "smp_rx_q": self.rx[1], "smp_rx_valid": self.rx[2]}

    def status(self):
        word_i, word_q = self.tap_words()
        return {"cv_out_i": self.out[0], "cv_out_q": self.out[1], "cv_out_valid": self.out_valid,
                "tap_i": word_i, "tap_q": word_q, "live_b": self.b, "live_s": self.s,
                "live_mu": self.mu, "frozen": self.frozen, "track_limit": self.track_limit,
                **self.smp()}

    # ONE EDGE

    def step(self, ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid):
        pend = self.pending
        self.pending = Pending()
        commit = pend.commit is not None
        bulk = pend.bulk_wr is not None and not commit
        mode_change = pend.mode_change

        # stage 1, input registers
        ref_valid = 1 if ref_valid else 0
        ref_next = (signed(ref_i, 12) if ref_valid else 0, signed(ref_q, 12) if ref_valid else 0, ref_valid)
        rx_next = (signed(rx_i, 12), signed(rx_q, 12), 1 if rx_valid else 0)

        # delay line: write, read, addressing
        mem_write = None
        waddr_next = self.waddr
        fill_next = self.fill
        dout_next = self.dout
        if self.line_on:
            mem_write = (self.waddr, self.ref)
            waddr_next = (self.waddr + 1) % DEPTH
            fill_next = min(self.fill + 1, DEPTH - 1)
            dout_next = self.mem[self.raddr]
        raddr_next = (waddr_next - self.b) % DEPTH
        read_ok_next = 1 if fill_next >= self.b else 0

        # window and 4-of-8 select
        masked = (0, 0)
        if self.newest_ok:
            assert self.newest is not None, "read of a word never written"
            if self.newest[2]:
                masked = (self.newest[0], self.newest[1])
        taps_window = [masked] + self.window[1:]
        window_next = [(0, 0), masked] + self.window[1:7]
        newest_next = self.dout
        newest_ok_next = self.read_ok_late
        read_ok_late_next = self.read_ok

        # stage 5, Farrow coefficients
        pick = taps_window[self.s:self.s + 4]
        st5_next = []
        for part in range(2):
            p0, p1, p2, p3 = (pick[k][part] for k in range(4))
            d3 = -p0 + 3 * p1 - 3 * p2 + p3
            d2 = 3 * p0 - 6 * p1 + 3 * p2
            d1 = -2 * p0 - 3 * p1 + 6 * p2 - p3
            st5_next.append((d3, d2, d1, p1))
        st5_next = (st5_next, self.mu)

        # stages 6 to 8, Horner steps
        coeffs, mu = self.st5
        if "farrow" in self.trimmed:
            # mu to 10 bits, v2 and v1 at 2^-8, y at 2^-11 and handed on at 2^-14
            mu_bits = self.fraction["mu"]
            v_bits = self.fraction["v"]
            y_bits = self.fraction["y"]
            mu = mu >> (16 - mu_bits)
            mu_sixth = ((((mu + (mu << 2)) * 17 * 257) << 1) + mu) >> 16
            shift = 11 + mu_bits - v_bits
            st6_next = ([(fits((d3 * mu + (d2 << mu_bits) + (1 << (shift - 1))) >> shift, v_bits + 5), d1, c0)
                         for d3, d2, d1, c0 in coeffs], mu, mu_sixth)
            parts, mu, mu_sixth = self.st6
            st7_next = ([(fits((v2 * mu + (d1 << (mu_bits + v_bits - 11)) + (1 << (mu_bits - 1))) >> mu_bits,
                               v_bits + 5), c0) for v2, d1, c0 in parts], mu_sixth)
            parts, mu_sixth = self.st7
            shift = mu_bits + v_bits + 2 - y_bits
            y0_next = tuple(fits((v1 * mu_sixth + (c0 << (mu_bits + v_bits - 9)) + (1 << (shift - 1))) >> shift,
                                 y_bits + 2) << (14 - y_bits) for v1, c0 in parts)
        else:
            mu_sixth = ((((mu + (mu << 2)) * 17 * 257) << 1) + mu) >> 16
            st6_next = ([(fits((d3 * mu + (d2 << 16) + (1 << 13)) >> 14, 18), d1, c0) for d3, d2, d1, c0 in coeffs],
                        mu, mu_sixth)
            parts, mu, mu_sixth = self.st6
            st7_next = ([(fits((v2 * mu + (d1 << 18) + (1 << 15)) >> 16, 18), c0) for v2, d1, c0 in parts], mu_sixth)
            parts, mu_sixth = self.st7
            y0_next = tuple(fits((v1 * mu_sixth + (c0 << 20) + (1 << 16)) >> 17, 16) for v1, c0 in parts)
        y_next = [y0_next] + self.y[:4]

        # stage 9, linear tap products and power of the centre sample
        w = self.taps
        lin_products_next = []
        for k in range(3):
            wr, wi = w[2 * k], w[2 * k + 1]
            yr, yi = self.y[k]
            if "taps" in self.trimmed:
                # taps at 2^-13, samples at 2^-11, each complex product floored to 2^-17
                tap_bits = self.fraction["tap"]
                sample_bits = self.fraction["sample"]
                wr, wi = wr >> (16 - tap_bits), wi >> (16 - tap_bits)
                yr, yi = yr >> (14 - sample_bits), yi >> (14 - sample_bits)
                shift = tap_bits + sample_bits - 17
                lin_products_next += [fits((wr * yr - wi * yi) >> shift, 21), fits((wr * yi + wi * yr) >> shift, 21)]
            else:
                lin_products_next += [fits(v >> 10, 23) for v in (wr * yr, wi * yi, wr * yi, wi * yr)]
        yr, yi = self.y[1]
        centre_bits = self.fraction["centre"]
        q_bits = self.fraction["q"]
        if "cubic" in self.trimmed:
            # centre sample and power at 2^-8
            yr, yi = yr >> (14 - centre_bits), yi >> (14 - centre_bits)
            power_next = fits((yr * yr + yi * yi) >> centre_bits, centre_bits + 3)
            centre_next = (yr, yi)
        else:
            power_next = fits((yr * yr + yi * yi) >> 14, 17)
            centre_next = self.y[1]

        # stage 10, linear sum and cubic regressor
        lp = self.lin_products
        if "taps" in self.trimmed:
            lin_next = (fits(sum(lp[0::2]), 22) << 3, fits(sum(lp[1::2]), 22) << 3)
        else:
            lin_next = (fits(sum(lp[4 * k] - lp[4 * k + 1] for k in range(3)), 25),
                        fits(sum(lp[4 * k + 2] + lp[4 * k + 3] for k in range(3)), 25))
        if "cubic" in self.trimmed:
            # q at 2^-9, handed on at 2^-13
            shift = 2 * centre_bits - q_bits
            q_next = tuple(fits((self.power * part) >> shift, q_bits + 3) << (13 - q_bits) for part in self.centre)
        else:
            q_next = (fits((self.power * self.centre[0]) >> 15, 16), fits((self.power * self.centre[1]) >> 15, 16))

        # stage 11, cubic products
        w3r, w3i = w[6], w[7]
        qr, qi = self.q
        if "cubic" in self.trimmed:
            # w3 at 2^-11 and q at 2^-9, the complex product floored to 2^-17 and handed on at 2^-20
            w3_bits = self.fraction["w3"]
            w3r, w3i = w3r >> (16 - w3_bits), w3i >> (16 - w3_bits)
            qr, qi = qr >> (13 - q_bits), qi >> (13 - q_bits)
            shift = w3_bits + q_bits - 17
            cubic_next = [fits((w3r * qr - w3i * qi) >> shift, 22) << 3, 0,
                          fits((w3r * qi + w3i * qr) >> shift, 22) << 3, 0]
        else:
            cubic_next = [fits(v >> 9, 24) for v in (w3r * qr, w3i * qi, w3r * qi, w3i * qr)]
        lin_late_next = self.lin

        # stage 12, estimate
        active = 1 if (self.ec_enable and not self.frozen and not mode_change) else 0
        cp = self.cubic_products
        if active:
            total_r = self.lin_late[0] + cp[0] - cp[1]
            total_i = self.lin_late[1] + cp[2] + cp[3]
            estimate_next = (sat((total_r + 64) >> 7, 16), sat((total_i + 64) >> 7, 16))
        else:
            estimate_next = (0, 0)

        # stage 13, subtractor and output register
        out_next = (sat(4 * self.rx[0] - self.estimate[0], 14), sat(4 * self.rx[1] - self.estimate[1], 14))
        out_valid_next = self.rx[2]
        out_active_next = self.estimate_active

        # LMS regressor, aligned with its error
        rotation_next = (self.rotation + 1) % 4
        lms_trimmed = "lms" in self.trimmed
        regressor_bits = self.fraction["regressor"]
        chosen = (self.y[2], self.y[3], self.y[4], self.q)[self.rotation]
        if lms_trimmed:
            # every regressor at 2^-4
            shift = (13 if self.rotation == 3 else 14) - regressor_bits
            chosen = (chosen[0] >> shift, chosen[1] >> shift)
        regressor_next = [(chosen, self.rotation)] + self.regressor[:2]
        (sr, si), tap = self.regressor[2]
        er, ei = self.out
        prod_r = er * sr + ei * si
        prod_i = ei * sr - er * si
        if lms_trimmed:
            # the gradient stays at 2^-17 whatever the regressor's LSB
            prod_r <<= 4 - regressor_bits
            prod_i <<= 4 - regressor_bits
            product_next = (fits(prod_r, 21), fits(prod_i, 21))
        else:
            if tap == 3:
                prod_r <<= 1
                prod_i <<= 1
            product_next = (fits(prod_r, 31), fits(prod_i, 31))
        product_tap_next = tap
        product_valid_next = 1 if (self.out_valid and self.out_active) else 0

        # LMS update
        taps_next = list(self.taps)
        quiet = self.frozen or mode_change or self.hold != 0 or commit or bulk or not self.ec_enable
        lms_go = self.product_valid and self.lms_enable and not quiet
        if pend.tap_wr is not None and pend.tap_wr[0] >> 1 == self.product_tap:
            lms_go = False
        if lms_go:
            k = self.product_tap
            shift = (0 if lms_trimmed else 10) + (self.lms_shift & 15)
            for part in range(2):
                delta = ((self.product[part] >> shift) + 1) >> 1
                taps_next[2 * k + part] = sat(self.taps[2 * k + part] + delta, TAP_BITS)
        if pend.tap_wr is not None:
            index, data = pend.tap_wr
            taps_next[index] = data

        # drift tracker
        def magnitude(k):
            return abs(self.taps[2 * k]) + abs(self.taps[2 * k + 1])
        imbalance_next = magnitude(2) - magnitude(0)
        step_next = ((self.imbalance << 1) + 1) >> ((self.track_shift & 15) + 1)
        position_next = self.position
        s_next = self.s
        limit_held_next = self.limit_held
        track_limit_next = 0
        track_go = self.track_enable and not quiet and not self.limit_held
        if track_go:
            band = (self.track_hyst & 0xFF) << 14
            moved = self.position + self.step_size
            if moved >= MU_ONE + band:
                if self.s < S_MAX:
                    s_next = self.s + 1
                    position_next = moved - MU_ONE
                else:
                    limit_held_next = 1
                    track_limit_next = 1
            elif moved < -band:
                if self.s > 0:
                    s_next = self.s - 1
                    position_next = moved + MU_ONE
                else:
                    limit_held_next = 1
                    track_limit_next = 1
            else:
                position_next = moved

        # commit, bulk load, mode change
        b_next = self.b
        frozen_next = self.frozen
        hold_next = self.hold - 1 if self.hold else 0
        if commit:
            b, parts = pend.commit
            b_next = max(b, 1)
            s_next = S_COMMIT
            position_next = 0
            limit_held_next = 0
            taps_next = list(parts)
            frozen_next = 0
            hold_next = HOLD_CYCLES
        elif bulk:
            b, s = pend.bulk_wr
            b_next = max(b, 1)
            s_next = min(s, S_MAX)
            position_next = 0
            limit_held_next = 0
            hold_next = HOLD_CYCLES
        if mode_change:
            frozen_next = 1

        # REGISTER UPDATE
        if mem_write is not None:
            address, (wi, wq, wv) = mem_write
            self.mem[address] = (wi, wq, wv)
        self.ref = ref_next
        self.rx = rx_next
        self.line_on = 1
        self.waddr = waddr_next
        self.raddr = raddr_next
        self.fill = fill_next
        self.read_ok = read_ok_next
        self.read_ok_late = read_ok_late_next
        self.dout = dout_next
        self.newest = newest_next
        self.newest_ok = newest_ok_next
        self.window = window_next
        self.st5 = st5_next
        self.st6 = st6_next
        self.st7 = st7_next
        self.y = y_next
        self.lin_products = lin_products_next
        self.power = power_next
        self.centre = centre_next
        self.lin = lin_next
        self.q = q_next
        self.lin_late = lin_late_next
        self.cubic_products = cubic_next
        self.estimate = estimate_next
        self.estimate_active = active
        self.out = out_next
        self.out_valid = out_valid_next
        self.out_active = out_active_next
        self.rotation = rotation_next
        self.regressor = regressor_next
        self.product = product_next
        self.product_tap = product_tap_next
        self.product_valid = product_valid_next
        self.taps = taps_next
        self.imbalance = imbalance_next
        self.step_size = step_next
        self.position = fits(position_next, 26)
        self.s = s_next
        self.limit_held = limit_held_next
        self.track_limit = track_limit_next
        self.b = b_next
        self.frozen = frozen_next
        self.hold = hold_next
        return Outputs(self.out[0], self.out[1], self.out_valid, self.track_limit)


# SYNTHETIC CHANNELS FOR THE ERLE FIGURES

@dataclass
class Channel:
    name: str
    delay: float                    # echo delay in samples, at the start
    drift: float = 0.0              # change of delay per sample
    gain: complex = 0.5
    cubic: complex = 0.0            # third-order coupling, on |x|^2 x
    noise_dbfs: float = -120.0      # complex noise power at the received input
    band: float = 96.0 / 102.4      # occupied fraction of the sample rate
    lms_shift: int = 7
    track_shift: int = 9
    track_enable: int = 1


CHANNELS = [
    Channel("A integer delay", delay=40.0, gain=0.5 * complex(0.76, 0.64)),
    Channel("B fractional delay", delay=57.3, gain=0.35 * complex(0.36, -0.93),
            cubic=0.04 * complex(0.5, 0.87), noise_dbfs=-65.0, band=64.0 / 76.8),
    Channel("C drifting delay", delay=77.7, drift=1e-5, gain=0.4 * complex(-0.6, 0.8),
            cubic=0.03, noise_dbfs=-65.0, band=0.6, track_shift=5),
    Channel("D integer delay, cubic", delay=57.0, gain=0.35 * complex(0.36, -0.93),
            cubic=0.04 * complex(0.5, 0.87), noise_dbfs=-65.0, band=64.0 / 76.8),
    Channel("C, tracker off", delay=77.7, drift=1e-5, gain=0.4 * complex(-0.6, 0.8),
            cubic=0.03, noise_dbfs=-65.0, band=0.6, track_shift=5, track_enable=0),
]


def make_stream(channel, count, seed, level_dbfs=-12.0):
    import numpy as np
    rng = np.random.default_rng(seed)

    # band-limited reference, flat across the occupied band
    pad = 64
    total = count + 2 * pad
    spectrum = rng.normal(size=total) + 1j * rng.normal(size=total)
    freq = np.fft.fftfreq(total)
    spectrum[np.abs(freq) > channel.band / 2] = 0
    clean = np.fft.ifft(spectrum)
    clean *= 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(clean) ** 2))

    # echo through a windowed-sinc fractional delay
    half = 24
    n = np.arange(count) + pad
    delay = channel.delay + channel.drift * np.arange(count)
    whole = np.floor(delay).astype(int)
    frac = delay - whole
    echo_lin = np.zeros(count, dtype=complex)
    echo_cub = np.zeros(count, dtype=complex)
    cube = np.abs(clean) ** 2 * clean
    for k in range(-half + 1, half + 1):
        arg = k - frac
        weight = np.sinc(arg) * (0.5 + 0.5 * np.cos(np.pi * arg / half))
        index = n - whole - k
        ok = index >= 0
        echo_lin[ok] += weight[ok] * clean[index[ok]]
        echo_cub[ok] += weight[ok] * cube[index[ok]]
    echo = channel.gain * echo_lin + channel.cubic * echo_cub
    noise = (rng.normal(size=count) + 1j * rng.normal(size=count)) * 10 ** (channel.noise_dbfs / 20) / np.sqrt(2)

    def quantize(z):
        zi = np.clip(np.round(z.real * 2048), -2048, 2047).astype(int)
        zq = np.clip(np.round(z.imag * 2048), -2048, 2047).astype(int)
        return zi, zq

    ref_i, ref_q = quantize(clean[pad:pad + count])
    rx_i, rx_q = quantize(echo + noise)
    return ref_i, ref_q, rx_i, rx_q


def solve_taps(ref_i, ref_q, rx_i, rx_q, lag, block=1024):
    """Least-squares kernel on one block, with the basis of the identification."""
    import numpy as np
    x = (ref_i + 1j * ref_q) / 2048
    r = (rx_i + 1j * rx_q) / 2048
    n = np.arange(lag + 2, lag + 2 + block)
    centre = x[n - lag]
    basis = np.stack([x[n - lag + 1], centre, x[n - lag - 1], np.abs(centre) ** 2 * centre], axis=1)
    w, *_ = np.linalg.lstsq(basis, r[n], rcond=None)
    w_i = [int(np.clip(round(v.real * 65536), -131072, 131071)) for v in w]
    w_q = [int(np.clip(round(v.imag * 65536), -131072, 131071)) for v in w]
    return w_i, w_q


def run_erle(channel, count=240000, seed=1, track_hyst=16, window=40000, trimmed=None, narrower=None):
    import numpy as np
    ref_i, ref_q, rx_i, rx_q = make_stream(channel, count, seed)
    lag = int(round(channel.delay))
    w_i, w_q = solve_taps(ref_i, ref_q, rx_i, rx_q, lag)

    live = LiveModel(trimmed, narrower)
    live.ec_enable = 1
    live.lms_enable = 1
    live.track_enable = channel.track_enable
    live.lms_shift = channel.lms_shift
    live.track_shift = channel.track_shift
    live.track_hyst = track_hyst
    live.commit(lag - LAG_OFFSET - S_COMMIT, w_i, w_q)

    out = np.zeros(count, dtype=complex)
    steps = 0
    last_s = live.s
    for t in range(count):
        o = live.step(ref_i[t], ref_q[t], 1, rx_i[t], rx_q[t], 1)
        out[t] = complex(o.out_i, o.out_q) / 4
        if live.s != last_s:
            steps += 1
            last_s = live.s

    # the output after edge t carries the received sample of edge t - 1
    rx = (rx_i + 1j * rx_q)[:-1]
    residual = out[1:]
    start = 1024

    def erle(a, b):
        return 10 * np.log10(np.mean(np.abs(rx[a:b]) ** 2) / np.mean(np.abs(residual[a:b]) ** 2))

    return {"name": channel.name, "first": erle(start, start + 4096), "last": erle(count - window, count),
            "lag": live.centre_lag(), "true": channel.delay + channel.drift * count, "steps": steps,
            "limit": live.limit_held}


# ERROR BUDGET
# Each stage trimmed alone, the rest at 1.0's widths, then all stages trimmed together.
BUDGET_CASES = [("1.0", (), None)] + [(stage, (stage,), None) for stage in STAGES] + [("all", STAGES, None)]

# Each stage's share of the allowed loss in dB, on channels A, B, C and D
SHARES = {
    "farrow": (0.1, 0.1, 0.1, 0.02),
    "taps": (0.5, 0.03, 0.03, 0.05),
    "cubic": (0.2, 0.03, 0.03, 0.1),
    "lms": (0.1, 0.03, 0.03, 0.02),
}


def narrower_cases(names):
    """1.0, then each named width one bit narrower with its stage trimmed alone."""
    return [("1.0", (), None)] + [(name, (WIDTHS[name][0],), name) for name in names]


def budget_run(job):
    label, trimmed, narrower, channel, count, seed = job
    return label, run_erle(channel, count=count, seed=seed, trimmed=trimmed, narrower=narrower)


def budget(count, seed, jobs, cases=BUDGET_CASES):
    from multiprocessing import Pool
    channels = CHANNELS[:4]
    letters = [c.name.split()[0] for c in channels]
    work = [(label, trimmed, narrower, channel, count, seed)
            for label, trimmed, narrower in cases for channel in channels]
    with Pool(jobs) as pool:
        results = pool.map(budget_run, work)
    table = {}
    for label, r in results:
        table.setdefault(label, []).append(r)
    base = table["1.0"]

    print(f"{'trimmed':9s}" + "".join(f" {letter + ' first':>9s} {letter + ' end':>7s}" for letter in letters)
          + "   loss (dB, first/end)")
    for label, trimmed, narrower in cases:
        row = table[label]
        loss = " ".join(f"{b['first'] - r['first']:+.2f}/{b['last'] - r['last']:+.2f}" for b, r in zip(base, row))
        print(f"{label:9s}" + "".join(f" {r['first']:9.2f} {r['last']:7.2f}" for r in row) + "   " + loss, flush=True)

    # figure that takes the largest part of its stage's share
    narrowed = [(label, trimmed[0]) for label, trimmed, narrower in cases if narrower is not None]
    if narrowed:
        print(f"\n{'narrower':9s} {'stage':7s} {'lsb':>5s}  largest part of the share")
    for label, stage in narrowed:
        figures = []
        for letter, share, b, r in zip(letters, SHARES[stage], base, table[label]):
            figures.append(((b["first"] - r["first"]) / share, letter + " first", b["first"] - r["first"], share))
            figures.append(((b["last"] - r["last"]) / share, letter + " end", b["last"] - r["last"], share))
        used, figure, loss, share = max(figures)
        verdict = "over" if used > 1 else "inside"
        lsb = f"2^-{WIDTHS[label][1] - 1}"
        print(f"{label:9s} {stage:7s} {lsb:>5s}  {figure} {loss:.2f} dB, {verdict} the share of {share}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["erle", "budget"])
    parser.add_argument("--count", type=int, default=240000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--narrower", nargs="*", choices=list(WIDTHS), metavar="WIDTH",
                        help="budget: each width one bit narrower, every width if none is named "
                             f"({', '.join(WIDTHS)})")
    args = parser.parse_args(argv)
    if args.narrower is not None and args.command != "budget":
        parser.error("--narrower applies to budget only")
    if args.command == "budget":
        if args.narrower is None:
            budget(args.count, args.seed, args.jobs)
        else:
            budget(args.count, args.seed, args.jobs, narrower_cases(args.narrower or list(WIDTHS)))
        return
    print(f"{'channel':20s} {'first 4096':>10s} {'last 40000':>10s} {'lag':>8s} {'true':>8s} steps limit")
    for channel in CHANNELS:
        r = run_erle(channel, count=args.count, seed=args.seed)
        print(f"{r['name']:20s} {r['first']:10.1f} {r['last']:10.1f} {r['lag']:8.3f} {r['true']:8.3f} "
              f"{r['steps']:5d} {r['limit']:5d}", flush=True)


if __name__ == "__main__":
    main()
