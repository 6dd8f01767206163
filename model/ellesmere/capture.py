import numpy as np

TRAIN_A = 0xB38F
TRAIN_B = 0x4C70
LANES = 8


def pack_word(code, ovr=0, marker=0):
    """Converter word: bit 15 marker, bit 14 overrange, bits 13..0 offset-binary code."""
    code = np.asarray(code, dtype=np.int64)
    word = (np.asarray(marker, dtype=np.int64) & 1) << 15 | (np.asarray(ovr, dtype=np.int64) & 1) << 14 | (code & 0x3FFF)
    return int(word) if word.ndim == 0 else word


def unpack_word(word):
    """Returns (code, overrange, marker)."""
    word = np.asarray(word, dtype=np.int64)
    code, ovr, marker = word & 0x3FFF, (word >> 14) & 1, (word >> 15) & 1
    if word.ndim == 0:
        return int(code), int(ovr), int(marker)
    return code, ovr, marker


def lanes_from_word(word):
    """Eight (first, second) bit pairs: lane l sends bit 2l+1 then bit 2l."""
    return [((word >> (2 * lane + 1)) & 1, (word >> (2 * lane)) & 1) for lane in range(LANES)]


def word_from_lanes(pairs):
    word = 0
    for lane, (first, second) in enumerate(pairs):
        word |= (first & 1) << (2 * lane + 1) | (second & 1) << (2 * lane)
    return word


def serialize(words):
    """Bit stream of every lane for a sequence of words, shape (8, 2 * len(words)), in send order."""
    words = np.asarray(words, dtype=np.int64)
    bits = np.empty((LANES, 2 * len(words)), dtype=np.uint8)
    for lane in range(LANES):
        bits[lane, 0::2] = (words >> (2 * lane + 1)) & 1
        bits[lane, 1::2] = (words >> (2 * lane)) & 1
    return bits


def deserialize(bits, start=0):
    """Words from lane bit streams, the first word's first bit at index start of every lane."""
    bits = np.asarray(bits, dtype=np.int64)[:, start:]
    count = bits.shape[1] // 2
    words = np.zeros(count, dtype=np.int64)
    for lane in range(LANES):
        words |= bits[lane, 0:2 * count:2] << (2 * lane + 1) | bits[lane, 1:2 * count:2] << (2 * lane)
    return words


def training_words(count, first=TRAIN_A):
    words = np.full(count, first, dtype=np.int64)
    words[1::2] = first ^ 0xFFFF
    return words


def lane_sequence(lane):
    """The 4-bit sequence one lane sends over a TRAIN_A, TRAIN_B pair."""
    return [bit for word in (TRAIN_A, TRAIN_B) for bit in lanes_from_word(word)[lane]]


def slice_words(full_rate_words, first_timestamp, slice_index):
    """Words of one slice from a full-rate word stream (slice s takes samples with n mod 4 = s)."""
    offset = (slice_index - first_timestamp) % 4
    return np.asarray(full_rate_words)[offset::4]


def capture_words(slice_stream):
    """cap_word = {word1, word0} per slice clock from one slice's words in time order."""
    slice_stream = np.asarray(slice_stream, dtype=np.int64)
    count = len(slice_stream) // 2
    return slice_stream[1:2 * count:2] << 16 | slice_stream[0:2 * count:2]


def interleave(words):
    """Full-rate stream from four slice streams aligned on one DSP clock: lane i is slice i mod 4."""
    words = np.asarray(words)
    if words.shape[0] != 4 or words.shape[1] % 2:
        raise ValueError("need four slice streams of an even number of samples")
    return words.T.reshape(-1)
