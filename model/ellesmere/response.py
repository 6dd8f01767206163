import numpy as np

PASSBAND = 0.4
RATIOS = tuple(2 ** log2 for log2 in range(3, 13))
SCALE = 2 ** 18


def halfband_response(side, f):
    """Zero-phase response of a half-band with side taps h[1..N] (floats, 1.0 = unity) at f (cycles per input sample)."""
    side = np.asarray(side, dtype=float)
    odd = 2 * np.arange(1, len(side) + 1) - 1
    f = np.asarray(f, dtype=float)
    return 0.5 + 2 * np.cos(2 * np.pi * f[..., None] * odd) @ side


def stage_sets(ratio, hba, hbb, hbc):
    log2 = ratio.bit_length() - 1
    if ratio != 1 << log2 or not 3 <= log2 <= 12:
        raise ValueError(f"ratio {ratio} is not a power of two from 8 to 4096")
    return [hba] + [hbb] * (log2 - 2) + [hbc]


def cascade_response(stages, f):
    """Full-rate response of a cascade of half-band decimators, f in cycles per full-rate sample."""
    f = np.asarray(f, dtype=float)
    total = np.ones_like(f)
    for index, side in enumerate(stages):
        total = total * halfband_response(side, f * (1 << index))
    return total


def _peak_db(magnitude):
    # parabolic interpolation of the peak on each row, in dB
    level = 20 * np.log10(np.maximum(magnitude, 1e-300))
    index = np.argmax(level, axis=1)
    rows = np.arange(level.shape[0])
    inner = np.clip(index, 1, level.shape[1] - 2)
    left, centre, right = level[rows, inner - 1], level[rows, inner], level[rows, inner + 1]
    curvature = left - 2 * centre + right
    with np.errstate(divide="ignore", invalid="ignore"):
        offset = np.where(curvature < 0, 0.5 * (left - right) / curvature, 0.0)
    refined = centre - 0.25 * (left - right) * offset
    return np.where(index == inner, np.maximum(refined, level[rows, index]), level[rows, index])


def ratio_figures(stages, ratio, points=512, chunk=64):
    """Passband ripple (dB, largest deviation from 0 dB) and worst alias rejection (dB) at the output."""
    edge = PASSBAND / ratio
    passband = np.linspace(0.0, edge, 4 * points)
    gain = 20 * np.log10(np.abs(cascade_response(stages, passband)))
    ripple = float(np.max(np.abs(gain)))

    offsets = np.linspace(-edge, edge, points)
    worst = -np.inf
    worst_frequency = 0.0
    bands = np.arange(1, ratio // 2 + 1)
    for start in range(0, len(bands), chunk):
        centres = bands[start:start + chunk] / ratio
        f = np.clip(centres[:, None] + offsets[None, :], 0.0, 0.5)
        peaks = _peak_db(np.abs(cascade_response(stages, f)))
        at = int(np.argmax(peaks))
        if peaks[at] > worst:
            worst = float(peaks[at])
            worst_frequency = float(centres[at])
    return ripple, -worst, worst_frequency


def stopband_attenuation(side, stopband, points=4096):
    f = np.linspace(stopband, 0.5, points)[None, :]
    return -float(_peak_db(np.abs(halfband_response(side, f)))[0])
