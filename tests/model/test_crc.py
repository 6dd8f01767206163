import zlib

import numpy as np
import pytest

from ellesmere import crc
from reference import crc32_bits


def test_check_value():
    assert crc.crc32_samples(list(b"123456789"), 8) == 0xCBF43926
    assert crc.crc32_samples([], 16) == 0


@pytest.mark.parametrize("length", [1, 2, 7, 64])
def test_bytes_match_zlib(length):
    data = np.random.default_rng(length).integers(0, 256, length)
    assert crc.crc32_samples(data, 8) == zlib.crc32(bytes(int(v) for v in data))


@pytest.mark.parametrize("width", [16, 17, 32])
def test_wide_samples_bitwise(width):
    rng = np.random.default_rng(width)
    values = [int(v) for v in rng.integers(0, 1 << width, 40, dtype=np.uint64)]
    assert crc.crc32_samples(values, width) == crc32_bits(values, width)


def test_16_bit_samples_are_byte_pairs():
    # LSB-first bits give little-endian bytes
    values = [0x1234, 0xABCD, 0x0001]
    data = b"".join(v.to_bytes(2, "little") for v in values)
    assert crc.crc32_samples(values, 16) == zlib.crc32(data)


def test_signed_samples_take_low_bits():
    values = [-1, -65536, 65535, 0, -3]
    expected = crc32_bits([v & 0x1FFFF for v in values], 17)
    assert crc.crc32_samples(np.array(values, dtype=np.int64), 17) == expected

    values16 = [-1, -32768, 32767]
    expected = crc32_bits([v & 0xFFFF for v in values16], 16)
    assert crc.crc32_samples(np.array(values16, dtype=np.int64), 16) == expected


def test_single_window():
    timestamps = np.arange(100, 200)
    values = np.arange(100) * 7
    windows = crc.windows(timestamps, values, 16, 150, 10)
    assert len(windows) == 1
    first, signature = windows[0]
    assert first == 150
    assert signature == crc32_bits(values[50:60], 16)


def test_window_starts_at_first_sample_at_or_after_start():
    # sparse timestamps
    timestamps = np.arange(40) * 16
    values = np.arange(40) + 300
    first, signature = crc.windows(timestamps, values, 16, 33, 5)[0]
    assert first == 48
    assert signature == crc32_bits(values[3:8], 16)


def test_periodic_windows():
    timestamps = np.arange(0, 1000)
    values = (np.arange(1000) * 13) % 65536
    windows = crc.windows(timestamps, values, 16, 100, 20, 250)
    assert [w[0] for w in windows] == [100, 350, 600, 850]
    for first, signature in windows:
        assert signature == crc32_bits(values[first:first + 20], 16)


def test_periodic_pattern_gives_equal_signatures():
    timestamps = np.arange(0, 4096)
    values = np.tile(np.arange(64) * 1000 % 65536, 64)
    windows = crc.windows(timestamps, values, 16, 128, 100, 512)
    assert len(windows) >= 7
    assert len({signature for _, signature in windows}) == 1
