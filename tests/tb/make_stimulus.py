#!/usr/bin/env python3
import argparse

import numpy as np

CODE_MID = 8192
CODE_MAX = (1 << 14) - 1


def tone_codes(count, slice_index, seed, amplitude=6000.0, frequencies=(0.0123457, 0.0031), noise=3):
    """Codes of one slice: slot k is full-rate sample 4k + slice_index of a two-tone input with noise.

    Frequencies are in cycles per full-rate sample. Bit 14 marks overrange, set where the
    input clips.
    """
    rng = np.random.default_rng(seed * 4 + slice_index)
    n = 4 * np.arange(count, dtype=np.float64) + slice_index
    value = amplitude * (0.7 * np.sin(2 * np.pi * frequencies[0] * n) + 0.3 * np.sin(2 * np.pi * frequencies[1] * n + 0.4))
    value = np.round(value) + rng.integers(-noise, noise + 1, count)
    code = value.astype(np.int64) + CODE_MID
    overrange = (code < 0) | (code > CODE_MAX)
    code = np.clip(code, 0, CODE_MAX)
    return code | overrange.astype(np.int64) << 14


def overrange_codes(count, slice_index, seed, spacing=700):
    """The tone with the overrange flag on scattered samples, about one in spacing."""
    rng = np.random.default_rng(seed * 4 + slice_index + 1000)
    flagged = rng.integers(0, spacing, count) == 0
    return tone_codes(count, slice_index, seed) | flagged.astype(np.int64) << 14


STEP_PERIOD = 20000


def step_codes(count, slice_index, seed, low=-4000, high=4000, period=STEP_PERIOD, noise=3):
    """Square wave of period full-rate samples with noise, for edge triggers."""
    rng = np.random.default_rng(seed * 4 + slice_index)
    n = 4 * np.arange(count, dtype=np.int64) + slice_index
    value = np.where((n // (period // 2)) % 2 == 0, low, high) + rng.integers(-noise, noise + 1, count)
    return np.clip(value + CODE_MID, 0, CODE_MAX).astype(np.int64)


def dc_codes(count, slice_index, seed, level=0, noise=1):
    """A grounded input with one LSB of noise, so hits on neighbouring bins alternate."""
    rng = np.random.default_rng(seed * 4 + slice_index)
    return np.clip(CODE_MID + level + rng.integers(-noise, noise + 1, count), 0, CODE_MAX).astype(np.int64)


def periodic_codes(count, slice_index, seed, period=1024):
    """Tone stimulus repeating every period slots, so every stage stream repeats."""
    samples = 4 * period
    base = tone_codes(period, slice_index, seed, frequencies=(37 / samples, 5 / samples))
    return base[np.arange(count) % period]


def random_codes(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 15, count)


def write_hex(path, codes):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(code) & 0xFFFF:04x}\n" for code in codes))


def main():
    parser = argparse.ArgumentParser(description="write converter stimulus as 16-bit hex words")
    parser.add_argument("--random", type=int, metavar="COUNT", help="uniform random words")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("path")
    arguments = parser.parse_args()
    if arguments.random is None:
        parser.error("only --random is offered on the command line")
    write_hex(arguments.path, random_codes(arguments.random, arguments.seed))


if __name__ == "__main__":
    main()
