import numpy as np

from .fixed import rnd, sat
from .response import cascade_response, stage_sets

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
