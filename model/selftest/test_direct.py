import pathlib
import sys
import zlib

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ellesmere import capture, cascade, coeffs, correct, crc, record  # noqa: E402


def direct_stage(u, first, side):
    """Specification formula, one output at a time with Python integers."""
    reach = 2 * len(side) - 1
    values = {first + i: int(v) for i, v in enumerate(u)}
    result = {}
    for j in range((first + reach + 1) // 2 - 1, (first + len(u)) // 2 + 1):
        window = range(2 * j - reach, 2 * j + reach + 1)
        if not all(n in values for n in window):
            continue
        acc = (values[2 * j] << 17) + sum(h * (values[2 * j + 2 * p - 1] + values[2 * j - 2 * p + 1])
                                          for p, h in enumerate(side, start=1))
        result[j] = max(-(1 << 16), min((1 << 16) - 1, (acc + (1 << 17)) >> 18))
    return result


def direct_decimate(y, t0, ratio):
    first, u = t0, list(y)
    for side in cascade.stage_filters(ratio):
        stage = direct_stage(u, first, side)
        first, u = min(stage), [stage[j] for j in sorted(stage)]
    return first, [max(-32768, min(32767, v)) for v in u]


@pytest.mark.parametrize("ratio,t0", [(8, 0), (8, 5), (16, 3), (32, -7)])
def test_decimate_matches_formula(ratio, t0):
    rng = np.random.default_rng(ratio + t0)
    y = rng.integers(-(1 << 16), 1 << 16, 40 * cascade.support(ratio) // 10 + 3 * ratio)
    j0, out = cascade.decimate(y, t0, ratio)
    expected_j0, expected = direct_decimate(y, t0, ratio)
    assert j0 == expected_j0
    assert out.tolist() == expected


def test_decimate_catches_a_one_lsb_coefficient_change(monkeypatch):
    rng = np.random.default_rng(9)
    y = rng.integers(-(1 << 16), 1 << 16, 800)
    j0, out = cascade.decimate(y, 0, 8)
    changed = (coeffs.HBC[0] + 1,) + coeffs.HBC[1:]
    monkeypatch.setattr(coeffs, "HBC", changed)
    assert direct_decimate(y, 0, 8)[1] != out.tolist()


def test_constant_passes_exactly():
    for ratio in (8, 64):
        y = np.full(4 * cascade.support(ratio) + 8 * ratio, -12345)
        assert set(cascade.decimate(y, 0, ratio)[1].tolist()) == {-12345}


def test_output_range_matches_decimate():
    for ratio in cascade.RATIOS[:5]:
        y = np.zeros(3 * cascade.support(ratio) + 5 * ratio)
        j0, out = cascade.decimate(y, 11, ratio)
        assert (j0, j0 + len(out) - 1) == cascade.output_range(11, 11 + len(y) - 1, ratio)


def test_fir_matches_formula():
    rng = np.random.default_rng(4)
    x = rng.integers(-(1 << 17), 1 << 17, 64)
    coefs = rng.integers(-(1 << 17), 1 << 17, (4, 7))
    first, y = correct.fir(x, 101, coefs)
    for i, value in enumerate(y):
        n = first + i
        acc = sum(int(coefs[n % 4, k + 3]) * int(x[n + k - 101]) for k in range(-3, 4))
        assert value == max(-(1 << 16), min((1 << 16) - 1, (acc + (1 << 15)) >> 16))


def test_training_rotations_distinct():
    for lane in range(8):
        sequence = capture.lane_sequence(lane)
        rotations = {tuple(sequence[i:] + sequence[:i]) for i in range(4)}
        assert len(rotations) == 4


def test_serialize_round_trip():
    words = np.random.default_rng(2).integers(0, 1 << 16, 50)
    assert capture.deserialize(capture.serialize(words)).tolist() == words.tolist()
    assert capture.word_from_lanes(capture.lanes_from_word(0xB38F)) == 0xB38F


def test_crc_bytes_and_odd_width():
    data = b"123456789"
    assert crc.crc32_samples(np.frombuffer(data, np.uint8), 8) == zlib.crc32(data)
    values = np.random.default_rng(5).integers(-(1 << 16), 1 << 16, 33)
    bits = crc.bit_stream(values, 17)
    assert crc.crc32_samples(values, 17) == crc.crc32_register(bits) ^ 0xFFFFFFFF


def test_record_words_pairing():
    out = np.arange(100, 120)
    words = record.record_words(out, 100, 103, 6)
    assert [w & 0xFFFF for w in words] == [102, 104, 106, 108]
    assert [w >> 16 for w in words] == [103, 105, 107, 109]
    words = record.record_words(out[3:9], 103, 103, 6)
    assert [w & 0xFFFF for w in words] == [0, 104, 106, 108]
    assert [w >> 16 for w in words] == [103, 105, 107, 0]
