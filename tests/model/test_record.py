import numpy as np
import pytest

from ellesmere import host, record
from reference import crc32_bits


def ints(values):
    return [int(v) for v in values]


def test_flag_bits():
    assert record.flags(closed=True, log2=3, source=0) == 0x301
    assert record.flags(closed=False, fault=True, log2=12, source=5, fault_mask=0b1010) == \
        (1 << 1) | (12 << 8) | (5 << 16) | (0b1010 << 24)
    word = record.flags(closed=True, fault=True, suspect=True, lost=True, overrange=True,
                        truncated=True, log2=7, source=4, fault_mask=0xF)
    assert word == 0x3F | (7 << 8) | (4 << 16) | (0xF << 24)


def test_directory_entry_layout():
    # word 10 reserved, 11 region base, 12 region size
    t = (0x12345678 << 32) | 0x9ABCDEF0
    j_first = (0x1 << 32) | 0xFFFFFFF0
    assert record.region_size(4, 8) == 2 + 4 + 1 + 32
    entry = ints(record.directory_entry(0x80000001, 0x301, t, j_first, j_first + 6, 10, 12, 0x1FFFFFF,
                                        0x1FFFFF0, record.region_size(4, 8)))
    assert entry == [0x80000001, 0x301, 0x9ABCDEF0, 0x12345678, 0xFFFFFFF0, 0x1, 6, 10, 12, 0x1FFFFFF,
                     0, 0x1FFFFF0, 39, 0, 0, 0]


def pair(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


@pytest.mark.parametrize("j_first,length", [(100, 8), (101, 8), (101, 7), (100, 1), (7, 2)])
def test_absolute_parity_pairing(j_first, length):
    j0 = 90
    out = np.arange(40, dtype=np.int64) * 997 - 20000
    value = {j0 + i: int(v) for i, v in enumerate(out)}
    first, last = j_first // 2, (j_first + length - 1) // 2
    assert tuple(record.word_span(j_first, length)) == (first, last)

    words = ints(record.record_words(out, j0, j_first, length))
    expected = [pair(value.get(2 * p, 0), value.get(2 * p + 1, 0)) for p in range(first, last + 1)]
    if j_first >= j0:
        assert words == expected
    else:
        assert len(words) == last - first + 1


def test_halves_outside_the_outputs_are_zero():
    out = np.array([-1, -2, -3], dtype=np.int64)
    words = ints(record.record_words(out, 11, 11, 3))
    assert words == [pair(0, -1), pair(-2, -3)]
    words = ints(record.record_words(out, 10, 10, 3))
    assert words == [pair(-1, -2), pair(-3, 0)]


def test_packet_framing():
    entry = ints(record.directory_entry(0x1C5, 0x301, 5000, 600, 610, 9000, 9000, 0, 0))
    words = list(range(1, 4501))
    stream = ints(record.packets(entry, words))

    # the header and end packets' tag is not fixed, so only type and count are checked
    assert stream[0] & 0xFF00FFFF == (0x90 << 24) | 16
    assert stream[1:17] == entry
    assert stream[17] == (0x91 << 24) | (0xC5 << 16) | 4096
    assert stream[18:18 + 4096] == words[:4096]
    position = 18 + 4096
    assert stream[position] == (0x91 << 24) | (0xC5 << 16) | 404
    assert stream[position + 1:position + 405] == words[4096:]
    position += 405
    assert stream[position] >> 24 == 0x92 and stream[position] & 0xFFFF == 1
    assert stream[position + 1] == crc32_bits(words, 32)
    assert len(stream) == position + 2


def test_exact_multiple_of_packet_size():
    entry = ints(record.directory_entry(3, 0x301, 0, 0, 0, 8192, 8192, 0, 0))
    stream = ints(record.packets(entry, list(range(4096))))
    parsed = record.parse_packets(stream)
    assert [(int(kind), len(payload)) for kind, _, payload in parsed] == [(0x90, 16), (0x91, 4096), (0x92, 1)]


def test_lost_record_is_header_and_end():
    entry = ints(record.directory_entry(3, record.flags(closed=True, lost=True), 0, 0, 0, 8, 8, 0, 0))
    stream = ints(record.packets(entry, [1, 2, 3, 4], lost=True))
    parsed = record.parse_packets(stream)
    assert [int(kind) for kind, _, _ in parsed] == [0x90, 0x92]
    assert ints(parsed[1][2]) == [0]
    assert ints(parsed[0][2])[1] & record.LOST


def test_empty_record_has_no_data_packet():
    entry = ints(record.directory_entry(4, 0x301, 0, 0, 0, 0, 8, 0, 0))
    parsed = record.parse_packets(ints(record.packets(entry, [])))
    assert [int(kind) for kind, _, _ in parsed] == [0x90, 0x92]
    assert ints(parsed[1][2]) == [0]


def test_parse_round_trip():
    entry = ints(record.directory_entry(0x2FF, 0x301, 1, 2, 3, 4, 4, 5, 6))
    words = [0xFFFFFFFF, 0, 0x12345678]
    parsed = record.parse_packets(ints(record.packets(entry, words)))
    assert [(int(kind), int(tag)) for kind, tag, _ in parsed][1] == (0x91, 0xFF)
    assert ints(parsed[1][2]) == words
    assert int(parsed[2][2][0]) == record.record_crc(words) == crc32_bits(words, 32)


def test_host_requests():
    assert ints(host.request(host.WRITE, 7, 0x5000, [1, 2])) == [0x01070002, 0x5000, 1, 2]
    assert ints(host.request(host.READ, 0xAB, 0x20000, count=300)) == [0x02AB012C, 0x20000]
    assert ints(host.request(host.WRITE_SAME, 1, 0x10000, [9])) == [0x03010001, 0x10000, 9]
    assert ints(host.request(host.READ_SAME, 2, 0x10000, count=0)) == [0x04020000, 0x10000]


def test_host_replies():
    assert host.status() == 0
    assert host.status(5) == (5 << 16) | 1
    assert ints(host.write_reply(9)) == [0x81090001, 0]
    assert ints(host.write_reply(9, 0)) == [0x81090001, 1]
    assert ints(host.read_reply(3, [10, 20, 30])) == [0x82030004, 10, 20, 30, 0]
    assert ints(host.read_reply(3, [10, 20], 1)) == [0x82030003, 10, 20, (1 << 16) | 1]
    assert ints(host.protocol_error(0x7F000001)) == [0xEE000001, 0x7F000001]
