import numpy as np
import pytest

from ellesmere import fixed


@pytest.mark.parametrize("width", [16, 17, 18])
def test_saturation_corners(width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))

    assert fixed.sat(high, width) == high
    assert fixed.sat(high + 1, width) == high
    assert fixed.sat(low, width) == low
    assert fixed.sat(low - 1, width) == low
    assert fixed.sat(1 << 40, width) == high
    assert fixed.sat(-(1 << 40), width) == low
    assert fixed.sat(0, width) == 0


@pytest.mark.parametrize("shift", [1, 16, 18])
def test_round_half_up(shift):
    half = 1 << (shift - 1)
    one = 1 << shift

    assert fixed.rnd(half, shift) == 1
    assert fixed.rnd(half - 1, shift) == 0
    assert fixed.rnd(-half, shift) == 0
    assert fixed.rnd(-half - 1, shift) == -1
    assert fixed.rnd(3 * half, shift) == 2
    assert fixed.rnd(-3 * half, shift) == -1
    assert fixed.rnd(5 * one, shift) == 5
    assert fixed.rnd(-5 * one, shift) == -5


def test_round_array():
    values = np.array([-3, -2, -1, 0, 1, 2, 3], dtype=np.int64)
    assert list(fixed.rnd(values, 1)) == [-1, -1, 0, 0, 1, 1, 2]
    assert list(fixed.sat(np.array([-70000, 70000]), 17)) == [-65536, 65535]
