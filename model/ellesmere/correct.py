import numpy as np

from .fixed import rnd, sat

TAPS = 7
UNITY = 1 << 16


def default_coefficients():
    coefs = np.zeros((4, TAPS), dtype=np.int64)
    coefs[:, 3] = UNITY
    return coefs


def merge(corr, slice_index, offsets=(0, 0, 0, 0)):
    """x = corr - 32768 - OFFSET_s, 18-bit signed, slice_index per sample or one slice for all."""
    offsets = np.asarray(offsets, dtype=np.int64)
    return np.asarray(corr, dtype=np.int64) - 32768 - offsets[np.asarray(slice_index) % 4]


def merge_stream(corr, t0, offsets=(0, 0, 0, 0)):
    """merge() over a full-rate stream whose first sample has timestamp t0."""
    slices = (t0 + np.arange(len(corr))) % 4
    return merge(corr, slices, offsets)


def fir(x, t0, coefs=None):
    """Slice correction FIR over x[i] at timestamp t0 + i.

    Returns (t0 + 3, y), with y only where the whole 7-sample window lies in x.
    """
    if coefs is None:
        coefs = default_coefficients()
    coefs = np.asarray(coefs, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    count = len(x) - (TAPS - 1)
    if count <= 0:
        return t0 + 3, np.zeros(0, dtype=np.int64)
    phase = (t0 + 3 + np.arange(count)) % 4
    acc = np.zeros(count, dtype=np.int64)
    for tap in range(TAPS):
        acc += coefs[phase, tap] * x[tap:tap + count]
    return t0 + 3, sat(rnd(acc, 16), 17)
