import numpy as np
import pytest

from ellesmere import lookup

BIN_LIMIT = (1 << 36) - 1


def test_identity_table():
    table = np.asarray(lookup.identity_table())
    assert len(table) == 16384
    assert all(int(table[c]) == c << 2 for c in (0, 1, 2, 8191, 8192, 16383))
    assert list(table) == [c << 2 for c in range(16384)]

    codes = np.array([0, 1, 16383, 8192, 77], dtype=np.int64)
    assert list(lookup.apply(table, codes)) == [0, 4, 65532, 32768, 308]


def test_any_code_maps_to_any_value():
    rng = np.random.default_rng(7)
    table = rng.integers(0, 1 << 16, 16384)
    codes = rng.integers(0, 16384, 1000)
    assert list(lookup.apply(table, codes)) == [int(table[c]) for c in codes]


def counted(histogram, lane):
    words = [int(w) for w in histogram.words(lane)]
    assert len(words) == 1024
    return [words[2 * b] | (words[2 * b + 1] << 32) for b in range(512)]


@pytest.mark.parametrize("base,shift", [(0, 0), (1000, 0), (8000, 2), (32768, 5)])
def test_bins_base_and_width(base, shift):
    rng = np.random.default_rng(base + shift)
    values = rng.integers(0, 1 << 16, 4000)
    values[:4] = [base, base - 1, base + (512 << shift) - 1, base + (512 << shift)]
    histogram = lookup.Histogram(base, shift)
    histogram.count(values)

    expected = [[0] * 512, [0] * 512]
    for index, value in enumerate(values):
        value = int(value)
        if value >= base and (value - base) >> shift < 512:
            expected[index % 2][(value - base) >> shift] += 1
    assert counted(histogram, 0) == expected[0]
    assert counted(histogram, 1) == expected[1]


def test_repeated_hits_counted():
    # A, A and A, B, A hits
    histogram = lookup.Histogram(0, 0)
    histogram.count([5, 5, 5, 6, 5, 7], lane=0)
    histogram.count([9, 9, 10, 9], lane=1)
    lane0 = counted(histogram, 0)
    lane1 = counted(histogram, 1)
    assert (lane0[5], lane0[6], lane0[7]) == (4, 1, 1)
    assert (lane1[9], lane1[10]) == (3, 1)
    assert sum(lane0) == 6 and sum(lane1) == 4


def test_both_lanes_of_a_clock():
    histogram = lookup.Histogram(0, 0)
    histogram.count([1, 2, 1, 2, 3, 3])
    assert counted(histogram, 0)[1:4] == [2, 0, 1]
    assert counted(histogram, 1)[1:4] == [0, 2, 1]


def test_bin_saturates_at_36_bits():
    histogram = lookup.Histogram(0, 0)
    histogram.bins[0][3] = BIN_LIMIT - 2
    histogram.bins[1][4] = (1 << 32) - 1
    histogram.count([3] * 5, lane=0)
    histogram.count([4], lane=1)
    assert counted(histogram, 0)[3] == BIN_LIMIT
    assert counted(histogram, 1)[4] == 1 << 32

    words = [int(w) for w in histogram.words(0)]
    assert words[6] == 0xFFFFFFFF and words[7] == 0xF
    words = [int(w) for w in histogram.words(1)]
    assert words[8] == 0 and words[9] == 1
