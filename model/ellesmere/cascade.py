import numpy as np

from .fixed import rnd, sat
from .response import PASSBAND, cascade_response, stage_sets

RATIOS = tuple(1 << log2 for log2 in range(3, 13))


def ratio_log2(ratio):
    log2 = int(ratio).bit_length() - 1
    if ratio != 1 << log2 or not 3 <= log2 <= 12:
        raise ValueError(f"ratio {ratio} is not a power of two from 8 to 4096")
    return log2


def stage_filters(ratio):
    """Side-tap sets h[1..N] for stages 1..log2(R)."""
    from . import coeffs
    return stage_sets(ratio, coeffs.HBA, coeffs.HBB, coeffs.HBC)


def support(ratio):
    """Half-width D_R of an output's support in full-rate samples: output j uses y[jR - D_R .. jR + D_R]."""
    return sum((2 * len(side) - 1) << index for index, side in enumerate(stage_filters(ratio)))


def halfband(u, first, side):
    """One stage: u[i] has stage index first + i. Returns (first output index, outputs)."""
    reach = 2 * len(side) - 1
    low = -(-(first + reach) // 2)
    high = (first + len(u) - 1 - reach) // 2
    count = high - low + 1
    if count <= 0:
        return low, np.zeros(0, dtype=np.int64)
    u = np.asarray(u, dtype=np.int64)
    centre = 2 * low - first
    span = 2 * count
    acc = u[centre:centre + span:2] << 17
    for tap, coefficient in enumerate(side, start=1):
        later = u[centre + 2 * tap - 1:centre + 2 * tap - 1 + span:2]
        earlier = u[centre - 2 * tap + 1:centre - 2 * tap + 1 + span:2]
        acc = acc + coefficient * (later + earlier)
    return low, sat(rnd(acc, 18), 17)


def stages(y, t0, ratio):
    """Every stage's output as a list of (first index, samples); stage s index j is timestamp j * 2^s."""
    first, u = t0, np.asarray(y, dtype=np.int64)
    result = []
    for side in stage_filters(ratio):
        first, u = halfband(u, first, side)
        result.append((first, u))
    return result


def decimate(y, t0, ratio):
    """Outputs whose whole support lies in y (y[i] at timestamp t0 + i). Returns (j0, out), out[i] = output j0 + i."""
    j0, u = stages(y, t0, ratio)[-1]
    return j0, sat(u, 16)


def response(ratio, f):
    """Cascade response of the generated filters, f in cycles per full-rate sample."""
    return cascade_response([np.array(side) / (1 << 18) for side in stage_filters(ratio)], f)


def output_range(first_valid, last_valid, ratio):
    """First and last output j whose support lies in full-rate samples [first_valid, last_valid]."""
    reach = support(ratio)
    return -(-(first_valid + reach) // ratio), (last_valid - reach) // ratio


def worst_alias_bins(ratio, outputs, count=3):
    """Full-rate bins j of a ratio * outputs grid where the coefficient response is highest over the
    bands that fold onto the output passband, one per neighbourhood of outputs / 8 bins."""
    size = ratio * outputs
    j = np.arange(size // 2 + 1)
    folded = np.minimum(j % outputs, outputs - j % outputs)
    edge = int(PASSBAND * outputs)
    alias = (j >= outputs - edge) & (folded <= edge)
    magnitude = np.ones(size)
    for index, side in enumerate(stage_filters(ratio)):
        taps = np.zeros(4 * len(side) - 1)
        taps[2 * len(side) - 1] = 0.5
        for tap, coefficient in enumerate(side, start=1):
            taps[2 * len(side) - 1 + 2 * tap - 1] = taps[2 * len(side) - 1 - 2 * tap + 1] = coefficient / (1 << 18)
        stage = np.abs(np.fft.fft(taps, size >> index))
        magnitude *= np.tile(stage, 1 << index)
    level = np.where(alias, magnitude[:size // 2 + 1], 0.0)
    picks = []
    for _ in range(count):
        pick = int(np.argmax(level))
        picks.append(pick)
        level[max(0, pick - outputs // 8):pick + outputs // 8] = 0.0
    return picks


def tone_rejection(ratio, bin_index, outputs, amplitude=32000, phase=0.0):
    """Alias rejection in dB of a full-rate tone on bin bin_index of a ratio * outputs grid, measured
    through the bit-exact cascade at the output bin it folds onto."""
    size = ratio * outputs
    n = np.arange(size + 2 * support(ratio) + 2 * ratio)
    x = np.round(amplitude * np.cos(2 * np.pi * bin_index * n / size + phase)).astype(np.int64)
    _, out = decimate(x, 0, ratio)
    spectrum = np.abs(np.fft.rfft(out[:outputs].astype(float))) * 2 / outputs
    folded = min(bin_index % outputs, outputs - bin_index % outputs)
    return -20 * np.log10(max(spectrum[folded], 1e-12) / amplitude)
