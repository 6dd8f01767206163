import numpy as np

ENTRIES = 1 << 14
BINS = 512
BIN_LIMIT = (1 << 36) - 1


def identity_table():
    return np.arange(ENTRIES, dtype=np.int64) << 2


def apply(table, codes):
    """Corrected code (16-bit unsigned, quarter LSB) of each 14-bit code."""
    return np.asarray(table, dtype=np.int64)[np.asarray(codes, dtype=np.int64) & (ENTRIES - 1)]


class Histogram:
    """Code histogram of one slice: 512 bins per sample lane, bin = (value - base) >> shift.

    Values outside the 512 bins are not counted. Lane 0 takes word0 (the earlier sample of a
    slice clock) and lane 1 takes word1. Bins saturate at 2^36 - 1.
    """

    def __init__(self, base=0, shift=0):
        self.base = base
        self.shift = shift
        self.bins = np.zeros((2, BINS), dtype=np.int64)

    def clear(self):
        self.bins[:] = 0

    def count(self, values, lane=None):
        """Count a slice's samples in time order starting with word0, or one lane's samples."""
        values = np.asarray(values, dtype=np.int64)
        if lane is None:
            if values.ndim == 2:
                streams = (values[:, 0], values[:, 1])
            else:
                streams = (values[0::2], values[1::2])
            for index, stream in enumerate(streams):
                self._add(index, stream)
        else:
            self._add(lane, values.reshape(-1))
        return self

    def _add(self, lane, values):
        offset = values - self.base
        index = offset >> self.shift
        index = index[(offset >= 0) & (index < BINS)]
        counts = np.bincount(index, minlength=BINS)
        self.bins[lane] = np.minimum(self.bins[lane] + counts, BIN_LIMIT)

    def total(self):
        return self.bins.sum(axis=0)

    def words(self, lane):
        """Register view: bin b at word 2b (low 32 bits) and 2b + 1 (high 4 bits)."""
        low = self.bins[lane] & 0xFFFFFFFF
        high = self.bins[lane] >> 32
        return np.stack([low, high], axis=1).reshape(-1)
