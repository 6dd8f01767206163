import numpy as np

from . import correct, lookup

SAMPLE_RATE = 800e6
FULL_SCALE = 8192
CASE_OFFSETS = (40, -40, 20, -20)
CASE_GAINS = (0.005, -0.005, -0.003, 0.002)
CASE_SKEWS = (0.0, 4e-12, -3e-12, 2e-12)


def correction_coefficients(gains, skews, band=0.4, sample_rate=SAMPLE_RATE, points=512):
    """Least-squares 7-tap gain and fractional-delay correction per slice phase, quantized (1.0 = 65536).

    gains are relative errors of each slice (0.005 = +0.5 %), skews the sampling-time errors in seconds.
    Output n of phase s = n mod 4 is fitted to the ideal sample at n / sample_rate with unit gain
    over |f| <= band * sample_rate.
    """
    gains = 1.0 + np.asarray(gains, dtype=float)
    skews = np.asarray(skews, dtype=float)
    f = np.linspace(-band, band, 2 * points + 1)
    taps = np.arange(-3, 4)
    coefficients = np.zeros((4, correct.TAPS), dtype=np.int64)
    for phase in range(4):
        source = (phase + taps) % 4
        delay = taps + skews[source] * sample_rate
        matrix = gains[source][None, :] * np.exp(2j * np.pi * f[:, None] * delay[None, :])
        system = np.vstack([matrix.real, matrix.imag])
        target = np.concatenate([np.ones(len(f)), np.zeros(len(f))])
        solution = np.linalg.lstsq(system, target, rcond=None)[0]
        coefficients[phase] = np.round(solution * correct.UNITY).astype(np.int64)
    return coefficients


def slice_codes(frequency, offsets, gains, skews, points, amplitude_db=-1.0, seed=1, sample_rate=SAMPLE_RATE):
    """Full-rate converter codes of four interleaved slices sampling one sine, with 0.5 LSB rms noise."""
    n = np.arange(points)
    slices = n % 4
    time = n / sample_rate + np.asarray(skews, dtype=float)[slices]
    amplitude = FULL_SCALE * 10 ** (amplitude_db / 20)
    gain = 1.0 + np.asarray(gains, dtype=float)[slices]
    noise = np.random.default_rng(seed).normal(0.0, 0.5, points)
    analog = FULL_SCALE + gain * amplitude * np.sin(2 * np.pi * frequency * time + 0.3) \
        + np.asarray(offsets, dtype=float)[slices] / 4 + noise
    return np.clip(np.round(analog), 0, 2 * FULL_SCALE - 1).astype(np.int64)


def coherent(frequency, points, sample_rate=SAMPLE_RATE):
    """Nearest odd FFT bin to frequency, so the tone and its images land on bins."""
    index = int(round(frequency / sample_rate * points))
    index += 1 - index % 2
    return index, index * sample_rate / points


def spur_bins(carrier, points):
    quarter = points // 4
    bins = {}
    for k in (1, 2, 3):
        for sign in (1, -1):
            b = (k * quarter + sign * carrier) % points
            bins[min(b, points - b)] = "image"
    for k in (1, 2):
        b = k * quarter
        bins.setdefault(min(b, points - b), "offset")
    bins.pop(carrier, None)
    return bins


def levels(stream, carrier, points):
    spectrum = np.abs(np.fft.rfft(np.asarray(stream, dtype=float)))
    reference = spectrum[carrier]
    result = {"image": -np.inf, "offset": -np.inf}
    for b, kind in spur_bins(carrier, points).items():
        result[kind] = max(result[kind], 20 * np.log10(max(spectrum[b], 1e-12) / reference))
    return result


def spur_levels(frequency, offsets=CASE_OFFSETS, gains=CASE_GAINS, skews=CASE_SKEWS, points=1 << 16,
                amplitude_db=-1.0, coefficients=None):
    """Worst interleave spurs (dBc) of the merged stream x before correction and of y after it.

    Before: OFFSET_s = 0 and the identity FIR. After: OFFSET_s = the slice offsets and the
    least-squares coefficients (or the given 4 x 7 set). Returns a dict with the tone frequency used.
    """
    carrier, tone = coherent(frequency, points)
    codes = slice_codes(tone, offsets, gains, skews, points, amplitude_db)
    corr = lookup.apply(lookup.identity_table(), codes)
    before = correct.merge_stream(corr, 0, (0, 0, 0, 0))
    if coefficients is None:
        coefficients = correction_coefficients(gains, skews)
    # wrap the record so the FIR sees a periodic stream and every bin stays coherent
    x = correct.merge_stream(corr, 0, offsets)
    padded = np.concatenate([x[-3:], x, x[:3]])
    _, after = correct.fir(padded, -3, coefficients)
    return {"frequency": tone, "before": levels(before, carrier, points), "after": levels(after, carrier, points)}
