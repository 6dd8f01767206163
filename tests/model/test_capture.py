import numpy as np
import pytest

from ellesmere import capture

TRAIN_A = 0xB38F


def bit(word, index):
    return (word >> index) & 1


def test_word_fields():
    assert capture.pack_word(0x1234, 0, 0) == 0x1234
    assert capture.pack_word(0x3FFF, 1, 0) == 0x7FFF
    assert capture.pack_word(0, 0, 1) == 0x8000
    assert capture.pack_word(0x2AAA, 1, 1) == 0xEAAA

    for word in (0x0000, 0xFFFF, 0x8001, 0x4002, TRAIN_A):
        code, overrange, marker = capture.unpack_word(word)
        assert (code, overrange, marker) == (word & 0x3FFF, bit(word, 14), bit(word, 15))


def test_lane_order():
    rng = np.random.default_rng(4)
    for word in [0x0001, 0x0002, 0x8000, 0x4000] + list(rng.integers(0, 1 << 16, 50)):
        word = int(word)
        pairs = [tuple(int(b) for b in pair) for pair in capture.lanes_from_word(word)]
        assert pairs == [(bit(word, 2 * lane + 1), bit(word, 2 * lane)) for lane in range(8)]
        assert capture.word_from_lanes(pairs) == word


def test_training_words():
    assert capture.TRAIN_A == TRAIN_A
    assert capture.TRAIN_B == 0x4C70
    assert capture.TRAIN_B == ~TRAIN_A & 0xFFFF
    assert [int(w) for w in capture.training_words(6)] == [TRAIN_A, 0x4C70] * 3


@pytest.mark.parametrize("lane", range(8))
def test_training_rotations(lane):
    sequence = [bit(TRAIN_A, 2 * lane + 1), bit(TRAIN_A, 2 * lane),
                bit(0x4C70, 2 * lane + 1), bit(0x4C70, 2 * lane)]
    assert [int(b) for b in capture.lane_sequence(lane)] == sequence

    rotations = {tuple(sequence[k:] + sequence[:k]) for k in range(4)}
    assert len(rotations) == 4


def test_training_phase_unambiguous():
    # only the aligned rotation decodes as TRAIN_A, TRAIN_B
    words = [int(w) for w in capture.training_words(16)]
    bits = np.asarray(capture.serialize(words))
    assert bits.shape == (8, 32)

    decoded = [int(w) for w in capture.deserialize(bits, 0)]
    assert decoded[:16] == words

    pairs = set()
    for start in range(4):
        decoded = [int(w) for w in capture.deserialize(bits, start)][:2]
        pairs.add(tuple(decoded))
        assert (tuple(decoded) == (TRAIN_A, 0x4C70)) == (start == 0)
    assert len(pairs) == 4


def test_serialize_send_order():
    words = [0x8001, 0x4002, 0x1234, 0xFFFF]
    bits = np.asarray(capture.serialize(words))
    for lane in range(8):
        expected = []
        for word in words:
            expected += [bit(word, 2 * lane + 1), bit(word, 2 * lane)]
        assert [int(b) for b in bits[lane]] == expected


def test_slice_and_interleave():
    full = np.arange(64, dtype=np.int64) + 1000
    streams = [np.asarray(capture.slice_words(full, 0, s)) for s in range(4)]
    for s in range(4):
        assert list(streams[s]) == [1000 + n for n in range(64) if n % 4 == s]

    shifted = [np.asarray(capture.slice_words(full, 6, s)) for s in range(4)]
    for s in range(4):
        assert list(shifted[s]) == [1000 + n for n in range(64) if (6 + n) % 4 == s]

    merged = np.asarray(capture.interleave(streams))
    assert list(merged) == list(full)


def test_capture_word_pairs():
    words = [0x0101, 0x0202, 0x0303, 0x0404]
    assert [int(w) for w in capture.capture_words(words)] == [0x02020101, 0x04040303]


def test_lane_of_slice_words():
    streams = [[(s << 8) | k for k in range(4)] for s in range(4)]
    merged = [int(w) for w in capture.interleave(streams)]
    for clock in range(2):
        for lane in range(8):
            slice_index = lane % 4
            assert merged[8 * clock + lane] == (slice_index << 8) | (2 * clock + lane // 4)
