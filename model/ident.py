"""Bit-exact model of the identification engine (ec_ident with its lanes)."""

import argparse
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from constants import LAG_OFFSET, D_MIN, LAG_COUNT, BLOCK_LEN
else:
    from .constants import LAG_OFFSET, D_MIN, LAG_COUNT, BLOCK_LEN

# WINDOW OF EVERY SUM
FIRST = D_MIN + LAG_COUNT          # first n of every lag and Gram sum
SAMPLES = BLOCK_LEN - FIRST        # n = FIRST .. BLOCK_LEN - 1

# BANK LAYOUT
GRAM_BASE = 0x80
ENTRY_COUNT = 14

# LANE SHIFTS
PRE_SHIFT = 6
SHIFT_X = 8                        # lag values and Gram entries without the cubic term
SHIFT_C = 2                        # Gram entries with the cubic term
SHIFT_SOLVE = 6

# LANE OPERANDS
# Every operand enters a lane as 18 bits. A narrower lane is modelled by rounding
# one kind of operand, or all of them, to its top bits at the lane's input.
OPERAND_BITS = 18
OPERAND_KINDS = ("sample", "cubic", "matrix", "tap", "numerator", "reciprocal", "constant")

# SOLVER
ONE = 1 << 16
RECIP_DIVIDEND = (1 << 33) - 1
MU_LIMIT = (1 << 17) - 1
K_MAX = 12

# CYCLE COUNT, FROM THE RTL SCHEDULE
PRIME = 3                          # stream samples ahead of the first product
PASS_CYCLES = SAMPLES + PRIME + 1  # samples, priming and the bank write
CAPTURE_CYCLES = BLOCK_LEN + 2     # with both valids high throughout
SEARCH_TAIL = 18                   # plus one edge per lane of the last lag pass
MU_WAIT = 17                       # after the first Gram pass
DRAIN = 14                         # after the last Gram pass
SOLVE_SETUP = 49                   # row scales, diagonals and the first divisions
ROW_CYCLES = 12
SOLVE_TAIL = 18                    # closing quotient, back-translation and commit

# Gram entries in pass order: (name, row, column, A source, B source, cubic class).
# A lane forms sum A conj(B), so M[i][j] = sum conj(phi_i) phi_j has A = phi_j, B = phi_i.
ENTRIES = [
    ("M00", 0, 0, "x0", "x0", False),
    ("M01", 0, 1, "x1", "x0", False),
    ("M02", 0, 2, "x2", "x0", False),
    ("M11", 1, 1, "x1", "x1", False),
    ("M12", 1, 2, "x2", "x1", False),
    ("M22", 2, 2, "x2", "x2", False),
    ("M03", 0, 3, "c", "x0", True),
    ("M13", 1, 3, "c", "x1", True),
    ("M23", 2, 3, "c", "x2", True),
    ("M33", 3, 3, "c", "c", True),
    ("q3", 3, 4, "r", "c", True),
    ("q2", 2, 4, "r", "x2", False),
    ("q0", 0, 4, "r", "x0", False),
    ("q1", 1, 4, "r", "x1", False),
]


# INTEGER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def magnitude(value):
    """|v| for v >= 0 and -v - 1 below, as the hardware forms it from the sign bit."""
    return value if value >= 0 else -value - 1


def bit_length(value):
    return int(value).bit_length()


def shift_round(value, shift, bits):
    """Right shift with round-half-up for shift > 0, left shift otherwise, then saturate."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    else:
        value = value << -shift
    return sat(value, bits)


def capture_word(i, q):
    """Capture RAM word: I and Q sign-extended to 16 bits, I in the upper half."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def bank_word(re, im):
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


# LANE ARITHMETIC

def entering(value, kind, widths):
    """An operand as the lane sees it: rounded half up to widths[kind] bits and saturated."""
    bits = widths.get(kind, OPERAND_BITS) if widths else OPERAND_BITS
    if bits >= OPERAND_BITS:
        return value
    drop = OPERAND_BITS - bits
    top = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip((value + (1 << (drop - 1))) >> drop, -top - 1, top) << drop
    return max(-top - 1, min(top, (value + (1 << (drop - 1))) >> drop)) << drop


def lane_sum(a_re, a_im, b_re, b_im, conj=True, pre=True):
    """Sum over samples of a * conj(b) (or a * b), each product pre-shifted as in a lane."""
    a_re = np.asarray(a_re, dtype=np.int64)
    a_im = np.asarray(a_im, dtype=np.int64)
    b_re = np.asarray(b_re, dtype=np.int64)
    b_im = np.asarray(b_im, dtype=np.int64)
    if conj:
        p_re = a_re * b_re + a_im * b_im
        p_im = a_im * b_re - a_re * b_im
    else:
        p_re = a_re * b_re - a_im * b_im
        p_im = a_im * b_re + a_re * b_im
    if pre:
        p_re = (p_re + (1 << (PRE_SHIFT - 1))) >> PRE_SHIFT
        p_im = (p_im + (1 << (PRE_SHIFT - 1))) >> PRE_SHIFT
    return wrap(int(p_re.sum()), 40), wrap(int(p_im.sum()), 40)


def lane_scale(acc, shift):
    return sat(acc[0] >> shift, 32), sat(acc[1] >> shift, 32)


# CUBIC-BASIS UNIT

def cubic_setup(m00):
    """mu (LSB 2^-16) and block scale k from the real part of the M00 bank word."""
    mu = min((m00 * 9) >> 16, MU_LIMIT) if m00 > 0 else 0
    k = min(K_MAX, max(0, 13 - bit_length(mu)))
    return mu, k


def cubic_basis(x_i, x_q, mu, k):
    """(|x|^2 - mu) x scaled by 2^k, as 18-bit operands with LSB 2^-17."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    t = x_i * x_i + x_q * x_q - (mu << 6)
    mag = np.where(t >= 0, t, -t - 1)
    length = np.array([bit_length(v) for v in mag], dtype=np.int64)
    exponent = np.maximum(length - 11, 0)
    half = np.where(exponent > 0, np.left_shift(1, np.maximum(exponent - 1, 0)), 0)
    mantissa = np.clip((t + half) >> exponent, -2048, 2047)
    shift = 16 - exponent - k
    out = []
    for part in (mantissa * x_i, mantissa * x_q):
        values = [shift_round(int(p), int(s), 18) for p, s in zip(part, shift)]
        out.append(np.array(values, dtype=np.int64))
    return out[0], out[1]


def square_metric(re, im):
    """Peak metric of one lag value: both parts floored to 12 bits by a common shift, squared."""
    length = bit_length(magnitude(re) | magnitude(im))
    exponent = max(0, length - 11)
    n_re = re >> exponent
    n_im = im >> exponent
    square = n_re * n_re + n_im * n_im
    return square << (2 * exponent), exponent, square


# LAG SEARCH

def lag_search(ref_i, ref_q, rx_i, rx_q, lanes, widths=None):
    n = np.arange(FIRST, BLOCK_LEN)
    rx_re = entering(np.asarray(rx_i, dtype=np.int64)[n] << 6, "sample", widths)
    rx_im = entering(np.asarray(rx_q, dtype=np.int64)[n] << 6, "sample", widths)
    values = []
    for index in range(LAG_COUNT):
        d = D_MIN + index
        ref_re = entering(np.asarray(ref_i, dtype=np.int64)[n - d] << 6, "sample", widths)
        ref_im = entering(np.asarray(ref_q, dtype=np.int64)[n - d] << 6, "sample", widths)
        acc = lane_sum(rx_re, rx_im, ref_re, ref_im)
        values.append(lane_scale(acc, SHIFT_X))

    # running peak, lags in increasing order, the first of equal metrics kept
    best = -1
    found = 0
    peak = 0
    for index, (re, im) in enumerate(values):
        metric, exponent, square = square_metric(re, im)
        if metric > best:
            best = metric
            found = index
            peak = (exponent << 24) | square
    return values, D_MIN + found, peak, best


# GRAM BUILD

def gram(ref_i, ref_q, rx_i, rx_q, delay, widths=None):
    n = np.arange(FIRST, BLOCK_LEN)
    ref_i = np.asarray(ref_i, dtype=np.int64)
    ref_q = np.asarray(ref_q, dtype=np.int64)
    sources = {
        "x0": (ref_i[n - delay + 1] << 6, ref_q[n - delay + 1] << 6),
        "x1": (ref_i[n - delay] << 6, ref_q[n - delay] << 6),
        "x2": (ref_i[n - delay - 1] << 6, ref_q[n - delay - 1] << 6),
        "r": (np.asarray(rx_i, dtype=np.int64)[n] << 6, np.asarray(rx_q, dtype=np.int64)[n] << 6),
    }
    sources = {name: tuple(entering(part, "sample", widths) for part in parts) for name, parts in sources.items()}
    values = [None] * ENTRY_COUNT
    values[0] = lane_scale(lane_sum(*sources["x0"], *sources["x0"]), SHIFT_X)
    mu, k = cubic_setup(values[0][0])
    basis = cubic_basis(ref_i[n - delay], ref_q[n - delay], mu, k)
    sources["c"] = tuple(entering(part, "cubic", widths) for part in basis)
    for e, (_, _, _, a, b, cubic) in enumerate(ENTRIES):
        if values[e] is None:
            acc = lane_sum(*sources[a], *sources[b])
            values[e] = lane_scale(acc, SHIFT_C if cubic else SHIFT_X)
    return values, mu, k


# SOLVER

def entry_index(row, column):
    for e, (_, i, j, _, _, _) in enumerate(ENTRIES):
        if (i, j) == (row, column):
            return e
    raise KeyError((row, column))


def row_entries(values, k):
    """Row i of the system in the tap variables: (value, exponent) for columns 0..3 and q."""
    rows = []
    for i in range(4):
        row = []
        for j in range(5):
            if j == 4 or i <= j:
                e = entry_index(i, j)
                re, im = values[e]
            else:
                e = entry_index(j, i)
                re, im = values[e][0], -values[e][1]
            exponent = 0 if ENTRIES[e][5] else SHIFT_X - SHIFT_C
            if j == 3:
                exponent -= k
            row.append(((re, im), exponent))
        rows.append(row)
    return rows


def normalize(rows):
    """18-bit operands, each row scaled by its own power of two."""
    operands = []
    scales = []
    for row in rows:
        length = None
        for (re, im), exponent in row:
            bits = bit_length(magnitude(re) | magnitude(im))
            if bits:
                length = bits + exponent if length is None else max(length, bits + exponent)
        scale = 0 if length is None else length - 17
        scales.append(scale)
        operands.append([(shift_round(re, scale - exponent, 18), shift_round(im, scale - exponent, 18))
                         for (re, im), exponent in row])
    return operands, scales


def reciprocal(diagonal):
    """Mantissa m in [2^16, 2^17) and shift y with 1/a = m 2^(y-33); zero for a <= 0."""
    if diagonal <= 0:
        return 0, 0
    y = 17 - bit_length(diagonal)
    return RECIP_DIVIDEND // (diagonal << y), y


def complex_mac(acc, a, b, subtract=False):
    re = a[0] * b[0] - a[1] * b[1]
    im = a[1] * b[0] + a[0] * b[1]
    if subtract:
        return wrap(acc[0] - re, 40), wrap(acc[1] - im, 40)
    return wrap(acc[0] + re, 40), wrap(acc[1] + im, 40)


def round_tap(product):
    return sat((product + (1 << 9)) >> 10, 18)


def solve(values, mu, k, sweeps, widths=None):
    def lane(value, kind):
        return tuple(entering(part, kind, widths) for part in value)

    rows = row_entries(values, k)
    operands, scales = normalize(rows)
    recips = [reciprocal(operands[i][i][0]) for i in range(4)]
    one = lane((ONE, 0), "constant")
    taps = [(0, 0)] * 4
    for _ in range(sweeps):
        for i in range(4):
            acc = complex_mac((0, 0), lane(operands[i][4], "matrix"), one)
            for j in range(4):
                if j != i:
                    acc = complex_mac(acc, lane(operands[i][j], "matrix"), lane(taps[j], "tap"), subtract=True)
            numerator = lane_scale(acc, SHIFT_SOLVE)
            mantissa, y = recips[i]
            num_op = (shift_round(numerator[0], 11 - y, 18), shift_round(numerator[1], 11 - y, 18))
            product = lane_scale(complex_mac((0, 0), lane(num_op, "numerator"), lane((mantissa, 0), "reciprocal")),
                                 SHIFT_SOLVE)
            taps[i] = (round_tap(product[0]), round_tap(product[1]))

    # back to the plain cubic basis: w1 -= mu w3
    acc = complex_mac((0, 0), lane(taps[1], "tap"), one)
    acc = complex_mac(acc, lane(taps[3], "tap"), lane((mu, 0), "constant"), subtract=True)
    product = lane_scale(acc, SHIFT_SOLVE)
    out = list(taps)
    out[1] = (round_tap(product[0]), round_tap(product[1]))
    return out, {"operands": operands, "scales": scales, "reciprocals": recips, "centred_taps": taps}


# WHOLE IDENTIFICATION

def lag_passes(lanes):
    return -(-LAG_COUNT // lanes)


def gram_passes(lanes):
    return -(-ENTRY_COUNT // lanes)


def phase_edges(lanes=3, sweeps=32, capture_cycles=None):
    """Edges, counted from the one that accepts START, at which PHASE takes each value.

    found_delay and peak change one edge before the Gram phase starts, and the
    commit edge is the one that enters phase 5; phase 0 follows one edge later.
    """
    if capture_cycles is None:
        capture_cycles = CAPTURE_CYCLES
    last_lanes = LAG_COUNT - lanes * (lag_passes(lanes) - 1)
    search = capture_cycles
    gram_start = search + lag_passes(lanes) * PASS_CYCLES + SEARCH_TAIL + last_lanes
    solve_start = gram_start + gram_passes(lanes) * PASS_CYCLES + MU_WAIT + DRAIN
    commit_edge = solve_start + SOLVE_SETUP + sweeps * 4 * ROW_CYCLES + SOLVE_TAIL
    return {1: 0, 2: search, 3: gram_start, 4: solve_start, 5: commit_edge, 0: commit_edge + 1}


def cycles(lanes=3, sweeps=32, capture_cycles=None):
    """clk cycles from the edge that accepts START to the edge that raises commit."""
    return phase_edges(lanes, sweeps, capture_cycles)[5]


def banks_image(lag_values, gram_values, lanes):
    """Bank words written by one identification, per lane: {address: 64-bit word}."""
    banks = [dict() for _ in range(lanes)]
    for index, (re, im) in enumerate(lag_values):
        banks[index % lanes][index // lanes] = bank_word(re, im)
    for e, (re, im) in enumerate(gram_values):
        banks[e % lanes][GRAM_BASE + e // lanes] = bank_word(re, im)
    return banks


def identify(ref_i, ref_q, rx_i, rx_q, sweeps=32, lanes=3, capture_cycles=None, widths=None):
    """Identification of one captured block pair (1,024 signed 12-bit samples each).
    widths rounds each named kind of lane operand to that many bits."""
    lag_values, delay, peak, metric = lag_search(ref_i, ref_q, rx_i, rx_q, lanes, widths)
    gram_values, mu, k = gram(ref_i, ref_q, rx_i, rx_q, delay, widths)
    taps, solver = solve(gram_values, mu, k, sweeps, widths)
    w_i = [t[0] for t in taps]
    w_q = [t[1] for t in taps]
    return {
        "found_delay": delay,
        "peak": peak,
        "peak_metric": metric,
        "b": delay - LAG_OFFSET - 2,
        "w_i": w_i,
        "w_q": w_q,
        "commit_w_i": sum((w & 0x3FFFF) << (18 * k_) for k_, w in enumerate(w_i)),
        "commit_w_q": sum((w & 0x3FFFF) << (18 * k_) for k_, w in enumerate(w_q)),
        "mu": mu,
        "k": k,
        "lag_values": lag_values,
        "gram_values": gram_values,
        "banks": banks_image(lag_values, gram_values, lanes),
        "capture_ref": [capture_word(i, q) for i, q in zip(ref_i, ref_q)],
        "capture_rx": [capture_word(i, q) for i, q in zip(rx_i, rx_q)],
        "solver": solver,
        "ident_cycles": cycles(lanes, sweeps, capture_cycles),
    }


# FLOAT REFERENCE

def float_taps(ref_i, ref_q, rx_i, rx_q, delay):
    """Least-squares kernel in floating point over the same window, as tap LSBs (2^-16)."""
    x = (np.asarray(ref_i) + 1j * np.asarray(ref_q)) / 2048
    r = (np.asarray(rx_i) + 1j * np.asarray(rx_q)) / 2048
    n = np.arange(FIRST, BLOCK_LEN)
    centre = x[n - delay]
    basis = np.stack([x[n - delay + 1], centre, x[n - delay - 1], np.abs(centre) ** 2 * centre], axis=1)
    w, *_ = np.linalg.lstsq(basis, r[n], rcond=None)
    return w * 65536


# SYNTHETIC BLOCKS

def kernel_blocks(delay, taps, level_dbfs=-12.0, noise_dbfs=-60.0, band=96.0 / 102.4, seed=1):
    """Band-limited reference and an echo that follows the four-term kernel exactly."""
    rng = np.random.default_rng(seed)
    pad = 64
    total = BLOCK_LEN + 2 * pad
    spectrum = rng.normal(size=total) + 1j * rng.normal(size=total)
    spectrum[np.abs(np.fft.fftfreq(total)) > band / 2] = 0
    clean = np.fft.ifft(spectrum)
    clean *= 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(clean) ** 2))

    def quantize(z):
        return (np.clip(np.round(z.real * 2048), -2048, 2047).astype(int),
                np.clip(np.round(z.imag * 2048), -2048, 2047).astype(int))

    ref_i, ref_q = quantize(clean[pad:pad + BLOCK_LEN])
    x = (ref_i + 1j * ref_q) / 2048
    echo = np.zeros(BLOCK_LEN, dtype=complex)
    n = np.arange(delay + 1, BLOCK_LEN)
    centre = x[n - delay]
    echo[n] = (taps[0] * x[n - delay + 1] + taps[1] * centre + taps[2] * x[n - delay - 1]
               + taps[3] * np.abs(centre) ** 2 * centre)
    echo += (rng.normal(size=BLOCK_LEN) + 1j * rng.normal(size=BLOCK_LEN)) * 10 ** (noise_dbfs / 20) / np.sqrt(2)
    rx_i, rx_q = quantize(echo)
    return ref_i, ref_q, rx_i, rx_q


def accuracy(level_dbfs, trials=40, channel="kernel", seed=7, widths=None):
    """Largest difference per tap (LSB) between the model and the float solution."""
    rng = np.random.default_rng(seed)
    worst = np.zeros(4)
    for trial in range(trials):
        delay = int(rng.integers(D_MIN + 4, D_MIN + LAG_COUNT - 4))
        gain = rng.uniform(0.05, 1.0) * np.exp(2j * np.pi * rng.uniform())
        cubic = gain * rng.uniform(0.0, 0.1) * np.exp(2j * np.pi * rng.uniform())
        frac = rng.uniform(-0.5, 0.5)
        if channel == "kernel":
            taps = [gain * 0.3 * max(frac, 0), gain * (1 - abs(frac)), gain * 0.3 * max(-frac, 0), cubic]
            blocks = kernel_blocks(delay, taps, level_dbfs, seed=trial)
        else:
            from live import Channel, make_stream
            blocks = make_stream(Channel("sinc", delay=delay + frac, gain=gain, cubic=cubic, noise_dbfs=-60.0),
                                 BLOCK_LEN, trial, level_dbfs=level_dbfs)
        result = identify(*blocks, widths=widths)
        reference = float_taps(*blocks, result["found_delay"])
        for t in range(4):
            error = max(abs(result["w_i"][t] - reference[t].real), abs(result["w_q"][t] - reference[t].imag))
            worst[t] = max(worst[t], error)
    return worst


# CUBIC OPERAND SATURATION STUDY

def cubic_clips(x_i, x_q, mu, k):
    """Samples whose cubic operand saturates in either part of c (step 4), and samples whose
    12-bit mantissa clips in step 2 while c stays in range."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    t = x_i * x_i + x_q * x_q - (mu << 6)
    mag = np.where(t >= 0, t, -t - 1)
    exponent = np.maximum(np.array([bit_length(v) for v in mag], dtype=np.int64) - 11, 0)
    half = np.where(exponent > 0, np.left_shift(1, np.maximum(exponent - 1, 0)), 0)
    unclipped = (t + half) >> exponent
    mantissa = np.clip(unclipped, -2048, 2047)
    shift = 16 - exponent - k
    saturated = np.zeros(len(t), dtype=bool)
    for part in (mantissa * x_i, mantissa * x_q):
        full = np.array([shift_round(int(p), int(s), 64) for p, s in zip(part, shift)], dtype=np.int64)
        saturated |= full != np.clip(full, -(1 << 17), (1 << 17) - 1)
    return saturated, (unclipped != mantissa) & ~saturated


def saturation(level_dbfs, trials, channel, seed=7):
    """Saturated cubic operands and mantissa clips over the Gram window of each block, and the
    largest tap differences from the float solution in blocks with a saturated operand, blocks
    with mantissa clips alone, and blocks with neither."""
    rng = np.random.default_rng(seed)
    counts = {"samples": 0, "saturated": 0, "saturated_blocks": 0, "clipped": 0, "clipped_blocks": 0, "blocks": 0}
    worst = {kind: np.zeros(4) for kind in ("saturated", "clipped", "clean")}
    for trial in range(trials):
        delay = int(rng.integers(D_MIN + 4, D_MIN + LAG_COUNT - 4))
        gain = rng.uniform(0.05, 1.0) * np.exp(2j * np.pi * rng.uniform())
        cubic = gain * rng.uniform(0.0, 0.1) * np.exp(2j * np.pi * rng.uniform())
        frac = rng.uniform(-0.5, 0.5)
        if channel == "kernel":
            taps = [gain * 0.3 * max(frac, 0), gain * (1 - abs(frac)), gain * 0.3 * max(-frac, 0), cubic]
            blocks = kernel_blocks(delay, taps, level_dbfs, seed=trial)
        else:
            from live import Channel, make_stream
            blocks = make_stream(Channel("sinc", delay=delay + frac, gain=gain, cubic=cubic, noise_dbfs=-60.0),
                                 BLOCK_LEN, trial, level_dbfs=level_dbfs)
        result = identify(*blocks)
        n = np.arange(FIRST, BLOCK_LEN) - result["found_delay"]
        saturated, clipped = cubic_clips(np.asarray(blocks[0])[n], np.asarray(blocks[1])[n], result["mu"], result["k"])
        saturated = int(np.count_nonzero(saturated))
        clipped = int(np.count_nonzero(clipped))
        counts["samples"] += len(n)
        counts["saturated"] += saturated
        counts["saturated_blocks"] += saturated > 0
        counts["clipped"] += clipped
        counts["clipped_blocks"] += clipped > 0 and not saturated
        counts["blocks"] += 1
        kind = "saturated" if saturated else "clipped" if clipped else "clean"
        reference = float_taps(*blocks, result["found_delay"])
        for t in range(4):
            error = max(abs(result["w_i"][t] - reference[t].real), abs(result["w_q"][t] - reference[t].imag))
            worst[kind][t] = max(worst[kind][t], error)
    return counts, worst


def saturation_run(job):
    channel, level, trials = job
    return channel, level, saturation(level, trials, channel)


def saturation_study(trials, jobs):
    from multiprocessing import Pool
    work = [(channel, level, trials) for channel in ("kernel", "sinc") for level in LEVELS]
    with Pool(jobs) as pool:
        results = pool.map(saturation_run, work)
    print(f"cubic operand over {trials} channels of each echo, drawn as in the accuracy table: samples whose c "
          "saturates (step 4), and samples whose mantissa alone clips (step 2); blocks counted by the worse event; "
          "largest |error| in LSB of the tap format, linear = worst of w0..w2")
    print(f"{'echo':6s} {'level':>9s} {'samples':>9s} {'c sat':>6s} {'blocks':>9s} {'m clip':>6s} {'blocks':>9s}  "
          f"{'c sat: linear':>13s} {'w3':>6s}  {'m clip: linear':>14s} {'w3':>6s}  {'clean: linear':>13s} {'w3':>6s}")

    def worst_of(counts, worst, kind, width):
        if not counts[kind + "_blocks"]:
            return f"{'-':>{width}s} {'-':>6s}"
        return f"{max(worst[kind][:3]):{width}.1f} {worst[kind][3]:6.1f}"

    for channel, level, (counts, worst) in results:
        print(f"{channel:6s} {level:5.1f} dBFS {counts['samples']:9d} {counts['saturated']:6d} "
              f"{counts['saturated_blocks']:4d}/{counts['blocks']:<4d} {counts['clipped']:6d} "
              f"{counts['clipped_blocks']:4d}/{counts['blocks']:<4d}  {worst_of(counts, worst, 'saturated', 13)}  "
              f"{worst_of(counts, worst, 'clipped', 14)}  {max(worst['clean'][:3]):13.1f} {worst['clean'][3]:6.1f}",
              flush=True)


# OPERAND WIDTH STUDY

LEVELS = (-9.0, -12.0, -15.0, -18.0)


def accuracy_run(job):
    label, bits, widths, channel, level, trials = job
    return label, bits, channel, level, accuracy(level, trials, channel, widths=widths)


def operand_widths(bit_counts, trials, jobs):
    """Accuracy with every lane operand, then each kind alone, rounded to fewer bits."""
    from multiprocessing import Pool
    settings = [("every", bits, {kind: bits for kind in OPERAND_KINDS}) for bits in bit_counts]
    settings += [(kind, bits, {kind: bits}) for kind in OPERAND_KINDS for bits in bit_counts if bits < OPERAND_BITS]
    work = [(label, bits, widths, channel, level, trials)
            for label, bits, widths in settings for channel in ("kernel", "sinc") for level in LEVELS]
    with Pool(jobs) as pool:
        results = pool.map(accuracy_run, work)
    worst = {(label, bits, channel, level): errors for label, bits, channel, level, errors in results}

    print(f"largest |error| over {trials} channels, LSB of the tap format; linear = worst of w0..w2 over "
          + "/".join(f"{level:g}" for level in LEVELS) + " dBFS, w3 at each level")
    print(f"{'rounded':10s} {'bits':>4s}  {'kernel linear':>13s}  {'kernel w3':>23s}  "
          f"{'sinc linear':>11s}  {'sinc w3':>23s}")
    for label, bits, _ in settings:
        columns = []
        for channel in ("kernel", "sinc"):
            errors = [worst[label, bits, channel, level] for level in LEVELS]
            columns.append(f"{max(max(e[:3]) for e in errors):.1f}")
            columns.append(" / ".join(f"{e[3]:4.1f}" for e in errors))
        print(f"{label:10s} {bits:4d}  {columns[0]:>13s}  {columns[1]:>23s}  {columns[2]:>11s}  {columns[3]:>23s}",
              flush=True)


ECHO_NAMES = {"kernel": "four-term kernel", "sinc": "windowed-sinc delay"}


def accuracy_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    cells = [["echo", "reference level", "w0", "w1", "w2", "w3"]]
    for channel, level, worst in rows:
        cells.append([ECHO_NAMES[channel], f"{level:g} dBFS"] + [f"{v:.1f}" for v in worst])
    for row in cells:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["accuracy", "cycles", "widths", "saturation"])
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--sweeps", type=int, default=32)
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--bits", type=int, nargs="+", default=[18, 17, 16, 15],
                        help="widths: operand widths to round to")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--rst", action="store_true", help="accuracy: print the table in reStructuredText")
    args = parser.parse_args(argv)
    if args.command == "cycles":
        print(f"ident_cycles {cycles(args.lanes, args.sweeps)}")
        return 0
    if args.command == "widths":
        operand_widths(args.bits, args.trials, args.jobs)
        return 0
    if args.command == "saturation":
        saturation_study(args.trials, args.jobs)
        return 0
    rows = []
    for channel in ("kernel", "sinc"):
        for level in (-9.0, -12.0, -15.0, -18.0):
            worst = accuracy(level, args.trials, channel)
            rows.append((channel, level, worst))
            if not args.rst:
                print(f"{channel:6s} {level:6.1f} dBFS  worst |error| per tap (LSB): "
                      + " ".join(f"{v:5.1f}" for v in worst))
    if args.rst:
        print(accuracy_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
