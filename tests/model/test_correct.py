import numpy as np
import pytest

from ellesmere import correct
from reference import correction_fir, saturate


def test_merge():
    corr = np.array([0, 32768, 65535, 100, 40000, 5], dtype=np.int64)
    offsets = (100, -200, 32767, -32768)
    slices = np.array([0, 1, 2, 3, 0, 1])
    x = correct.merge(corr, slices, offsets)
    assert list(x) == [int(c) - 32768 - offsets[s] for c, s in zip(corr, slices)]

    x = correct.merge(corr, 2, offsets)
    assert list(x) == [int(c) - 32768 - 32767 for c in corr]


def test_merge_extremes_fit_18_bits():
    x = correct.merge(np.array([0, 65535]), np.array([2, 3]), (0, 0, 32767, -32768))
    assert list(x) == [-65535, 65535]
    assert all(-(1 << 17) <= int(v) < (1 << 17) for v in x)


@pytest.mark.parametrize("t0", [0, 8, 13, (1 << 32) - 16])
def test_merge_stream_slices_by_timestamp(t0):
    offsets = (1, 2, 3, 4)
    corr = np.full(16, 32768, dtype=np.int64)
    x = correct.merge_stream(corr, t0, offsets)
    assert list(x) == [-offsets[(t0 + i) % 4] for i in range(16)]


def test_fir_default_is_identity():
    rng = np.random.default_rng(1)
    x = rng.integers(-(1 << 16), 1 << 16, 64)
    t_first, y = correct.fir(x, 40, correct.default_coefficients())
    assert t_first == 43
    assert list(y) == [int(v) for v in x[3:-3]]


@pytest.mark.parametrize("seed", range(4))
def test_fir_random_coefficients(seed):
    rng = np.random.default_rng(10 + seed)
    x = rng.integers(-(1 << 17), 1 << 17, 80)
    coefficients = rng.integers(-(1 << 17), 1 << 17, (4, 7))
    t0 = int(rng.integers(0, 1 << 20))
    t_first, y = correct.fir(x, t0, coefficients)
    expected_first, expected = correction_fir(x, t0, coefficients)
    assert t_first == expected_first
    assert [int(v) for v in y] == expected


def test_fir_coefficient_set_follows_sample():
    x = np.zeros(32, dtype=np.int64)
    x[16] = 1000
    coefficients = np.zeros((4, 7), dtype=np.int64)
    for s in range(4):
        coefficients[s] = [(s + 1) * 65536 * (k + 4) for k in range(-3, 4)]
    t_first, y = correct.fir(x, 5, coefficients)
    y = {t_first + i: int(v) for i, v in enumerate(y)}
    for k in range(-3, 4):
        timestamp = 5 + 16 - k
        s = timestamp % 4
        assert y[timestamp] == saturate(1000 * (s + 1) * (k + 4), 17)


def test_fir_rounding_half_up():
    coefficients = np.zeros((4, 7), dtype=np.int64)
    coefficients[:, 3] = 32768
    x = np.array([0, 0, 0, 1, -1, 3, -3, 0, 0, 0], dtype=np.int64)
    _, y = correct.fir(x, 0, coefficients)
    assert [int(v) for v in y] == [1, 0, 2, -1]


def test_fir_saturation():
    coefficients = np.zeros((4, 7), dtype=np.int64)
    coefficients[:, 3] = 131071
    x = np.array([0, 0, 0, 65535, -65535, 32768, -32769, 0, 0, 0], dtype=np.int64)
    _, y = correct.fir(x, 0, coefficients)
    assert [int(v) for v in y] == [65535, -65536, 65535, -65536]

    coefficients = np.full((4, 7), 131071, dtype=np.int64)
    x = np.full(14, -(1 << 17), dtype=np.int64)
    _, y = correct.fir(x, 0, coefficients)
    assert [int(v) for v in y] == [-65536] * 8
