import numpy as np

from .crc import crc32_samples

CLOSED, FAULT, SUSPECT, LOST, OVERRANGE, TRUNCATED = (1 << bit for bit in range(6))
HEADER, DATA, END = 0x90, 0x91, 0x92
ENTRY_WORDS = 16
PACKET_WORDS = 4096
MARGIN_WORDS = 32
REARM_OUTPUTS = 32
MASK32 = 0xFFFFFFFF


def flags(closed=True, fault=False, suspect=False, lost=False, overrange=False, truncated=False,
          log2=3, source=0, fault_mask=0):
    value = (CLOSED if closed else 0) | (FAULT if fault else 0) | (SUSPECT if suspect else 0)
    value |= (LOST if lost else 0) | (OVERRANGE if overrange else 0) | (TRUNCATED if truncated else 0)
    return value | (log2 & 0xF) << 8 | (source & 0x7) << 16 | (fault_mask & 0xF) << 24


def region_size(pre, post):
    """Ring region of one record in words: both halves, the half word of an odd j_first, the margin."""
    return pre // 2 + post // 2 + 1 + MARGIN_WORDS


def directory_entry(sequence, flag_word, t_trig, j_first, j_trig, valid_length, allocated, address,
                    region_base=0, region_words=0):
    # word 10 is reserved, the end packet carries the CRC
    entry = [sequence & MASK32, flag_word & MASK32,
             t_trig & MASK32, (t_trig >> 32) & MASK32,
             j_first & MASK32, (j_first >> 32) & MASK32,
             (j_trig - j_first) & MASK32, valid_length & MASK32, allocated & MASK32,
             address & MASK32, 0, region_base & MASK32, region_words & MASK32]
    return entry + [0] * (ENTRY_WORDS - len(entry))


def word_span(j_first, length):
    """First and last word index (floor(j/2)) of a record of length outputs."""
    return j_first // 2, (j_first + length - 1) // 2


def record_words(out, j0, j_first, length):
    """Data words of a record: word p holds outputs 2p (bits 15:0) and 2p + 1 (bits 31:16).

    out[i] is output j0 + i. A half whose output is not in out is zero, and a length of 0
    has no words.
    """
    out = np.asarray(out, dtype=np.int64)
    if length <= 0:
        return np.zeros(0, dtype=np.int64)
    first, last = word_span(j_first, length)
    indices = np.arange(2 * first, 2 * last + 2, dtype=np.int64)
    position = indices - j0
    present = (position >= 0) & (position < len(out))
    values = np.where(present, out[np.clip(position, 0, max(len(out) - 1, 0))] if len(out) else 0, 0) & 0xFFFF
    return values[0::2] | values[1::2] << 16


def record_crc(words):
    return crc32_samples(words, 32)


def packet_header(kind, tag, count):
    return (kind & 0xFF) << 24 | (tag & 0xFF) << 16 | (count & 0xFFFF)


def packets(entry, words, lost=False):
    """Readout packets of one record: header, data in pieces of up to 4096 words, end with the CRC.

    words are the words read out, those of the valid outputs. A lost record is its header and
    an end packet that carries 0.
    """
    tag = entry[0] & 0xFF
    stream = [packet_header(HEADER, tag, ENTRY_WORDS)] + list(entry)
    words = [] if lost else [int(w) for w in words]
    for start in range(0, len(words), PACKET_WORDS):
        piece = words[start:start + PACKET_WORDS]
        stream += [packet_header(DATA, tag, len(piece))] + piece
    stream += [packet_header(END, tag, 1), 0 if lost else record_crc(words)]
    return stream


def interrupted_packets(entry, words, sent, lost=False):
    """Readout of a record that a memory reset cut short after sent words of its packets.

    The packet under way is completed to its header count with zero words. The record then
    follows again as its header, now with the lost flag, and its end packet.
    """
    stream = packets(entry, words, lost=lost)
    if not 0 <= sent < len(stream):
        raise ValueError(f"{sent} of {len(stream)} words sent: the record is not being read")
    position = 0
    while position + 1 + (stream[position] & 0xFFFF) <= sent:
        position += 1 + (stream[position] & 0xFFFF)
    result = stream[:sent]
    if sent > position:
        result += [0] * (position + 1 + (stream[position] & 0xFFFF) - sent)
    lost_entry = list(entry)
    lost_entry[1] |= LOST
    return result + packets(lost_entry, words, lost=True)


def parse_packets(stream):
    """Split an image-to-host word stream into (type, tag, payload) tuples."""
    result = []
    position = 0
    while position < len(stream):
        word = stream[position]
        kind, tag, count = word >> 24, (word >> 16) & 0xFF, word & 0xFFFF
        payload = list(stream[position + 1:position + 1 + count])
        if len(payload) != count:
            raise ValueError(f"packet at word {position} is cut short")
        result.append((kind, tag, payload))
        position += 1 + count
    return result
