import numpy as np


def sat(value, width):
    """Clamp to the signed range of width bits."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def rnd(value, shift):
    """Round half up and drop shift bits: (v + 2^(k-1)) >>> k."""
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, width):
    """Two's complement reinterpretation of the low width bits."""
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value & mask) ^ half) - half
