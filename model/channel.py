from dataclasses import dataclass, field

import numpy as np

FULL_SCALE = 2048
SINC_HALF = 32              # taps each side of the fractional-delay filter
PAD = 2 * SINC_HALF + 256   # reference history kept ahead of sample 0


@dataclass
class Echo:
    delay: float                    # samples from reference pin to received pin, at sample 0
    gain: complex = 0.5
    cubic: complex = 0.0            # coupling of |x|^2 x, x the delayed reference
    drift: np.ndarray | None = None  # delay offset per sample, added to delay


@dataclass
class Channel:
    echoes: list = field(default_factory=list)
    level_dbfs: float = -12.0       # reference power, complex, relative to full scale
    band: float = 0.75              # occupied fraction of the sample rate
    noise_dbfs: float = -90.0       # complex noise power at the received pins
    rx_offset: complex = 0.0        # added to the received stream, for saturation cases


@dataclass
class Stream:
    ref_i: np.ndarray
    ref_q: np.ndarray
    rx_i: np.ndarray
    rx_q: np.ndarray
    echo: np.ndarray                # noiseless echo, fraction of full scale

    def __len__(self):
        return len(self.ref_i)


def quantize(z):
    zi = np.clip(np.round(z.real * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    zq = np.clip(np.round(z.imag * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return zi, zq


def band_limited(count, band, level_dbfs, rng):
    """Complex Gaussian noise, flat over the band and empty outside it."""
    spectrum = rng.normal(size=count) + 1j * rng.normal(size=count)
    spectrum[np.abs(np.fft.fftfreq(count)) > band / 2] = 0.0
    signal = np.fft.ifft(spectrum)
    return signal * 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))


def delayed(history, delay):
    """history[PAD + n - delay[n]] by a Hann-windowed sinc, delay per sample.
    history runs SINC_HALF samples past the stream, for delays below that."""
    count = len(delay)
    whole = np.floor(delay).astype(np.int64)
    frac = delay - whole
    index = np.arange(count) + PAD - whole
    result = np.zeros(count, dtype=complex)
    for k in range(-SINC_HALF + 1, SINC_HALF + 1):
        arg = k - frac
        weight = np.sinc(arg) * (0.5 + 0.5 * np.cos(np.pi * arg / SINC_HALF))
        result += weight * history[index - k]
    return result


def generate(channel, count, seed, quiet_history=False, periodic=False):
    """Quantized pin streams of count samples. Reference samples before 0 are
    part of the same signal, so an echo is complete from the first sample,
    unless quiet_history makes them zero as after an idle gap. A periodic
    stream is one period of a stream that repeats every count samples."""
    rng = np.random.default_rng(seed)
    if periodic:
        signal = band_limited(count, channel.band, channel.level_dbfs, rng)
        ref_i, ref_q = quantize(signal)
        period = (ref_i + 1j * ref_q) / FULL_SCALE
        pins = period[(np.arange(PAD + count + SINC_HALF) - PAD) % count]
    else:
        history = band_limited(count + PAD + SINC_HALF, channel.band, channel.level_dbfs, rng)
        ref_i, ref_q = quantize(history[PAD:PAD + count])
        pins = np.concatenate([history[:PAD], (ref_i + 1j * ref_q) / FULL_SCALE, history[PAD + count:]])
    if quiet_history:
        pins[:PAD] = 0.0

    echo = np.zeros(count, dtype=complex)
    for path in channel.echoes:
        delay = np.full(count, float(path.delay))
        if path.drift is not None:
            delay = delay + path.drift[:count]
        if np.any(delay > PAD - SINC_HALF):
            raise ValueError("echo delay beyond the kept reference history")
        x = delayed(pins, delay)
        echo += path.gain * x + path.cubic * np.abs(x) ** 2 * x

    noise = (rng.normal(size=count) + 1j * rng.normal(size=count)) * 10 ** (channel.noise_dbfs / 20) / np.sqrt(2)
    rx_i, rx_q = quantize(echo + noise + channel.rx_offset)
    return Stream(ref_i, ref_q, rx_i, rx_q, echo)


def quarter_tone(count, amplitude, jitter, delay, gain, seed):
    """A reference tone at a quarter of the sample rate, with a little uniform
    noise on both parts, and its echo at a whole delay. amplitude and jitter
    are fractions of full scale."""
    rng = np.random.default_rng(seed)
    total = PAD + count
    signal = amplitude * 1j ** (np.arange(total) % 4)
    signal = signal + rng.uniform(-jitter, jitter, total) + 1j * rng.uniform(-jitter, jitter, total)
    pins_i, pins_q = quantize(signal)
    pins = (pins_i + 1j * pins_q) / FULL_SCALE
    echo = gain * pins[PAD - delay:PAD - delay + count]
    rx_i, rx_q = quantize(echo)
    return Stream(pins_i[PAD:], pins_q[PAD:], rx_i, rx_q, echo)


def triangle_drift(count, legs, hold=0):
    """Delay offset that stays at 0 for hold samples and then moves linearly
    through the corner values in legs (samples), equal time per leg."""
    drift = np.zeros(count)
    if not legs:
        return drift
    corners = [0.0] + list(legs)
    span = (count - hold) / len(legs)
    t = np.arange(count - hold) / span
    leg = np.minimum(t.astype(np.int64), len(legs) - 1)
    part = t - leg
    start = np.array(corners[:-1])[leg]
    stop = np.array(corners[1:])[leg]
    drift[hold:] = start + (stop - start) * part
    return drift


def erle_db(rx, residual):
    """Echo return loss enhancement of a residual against its received stream."""
    rx = np.asarray(rx, dtype=complex)
    residual = np.asarray(residual, dtype=complex)
    return 10 * np.log10(np.mean(np.abs(rx) ** 2) / max(np.mean(np.abs(residual) ** 2), 1e-30))
