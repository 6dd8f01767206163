import pathlib
import sys
from dataclasses import replace

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ellesmere import capture, cascade, crc, record, system, trigger  # noqa: E402

T0 = 8192
EDGE_A = trigger.TriggerSettings(mode=trigger.EDGE, level=0, hyst=100)


def stimulus(count=40000):
    n = np.arange(4 * count)
    codes = (8192 + 6000 * np.sin(2 * np.pi * n * 0.00123)).astype(np.int64)
    overrange = np.zeros_like(codes)
    overrange[100000] = 1
    return capture.pack_word(codes.reshape(-1, 4).T, overrange.reshape(-1, 4).T, 0)


def test_records_follow_holdoff_and_pairing():
    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=3, pre=10, post=20,
                               holdoff=3000)
    result = system.acquire(stimulus(), settings)
    assert [r.entry[2] for r in result.records] == [9006, 12258, 15510]
    # regions of 5 + 10 + 33 words, each written from the pair of its first output since arming
    assert [r.entry[11] for r in result.records] == [0, 48, 96]
    assert [r.entry[12] for r in result.records] == [48] * 3
    # the second and third regions are armed 32 outputs after the record before ends
    assert [r.entry[9] for r in result.records] == [36, 77, 124]

    j0, out = cascade.decimate(result.segments[0].y, result.segments[0].y_first, 8)
    first = result.records[0]
    j_first = first.entry[4]
    words = np.asarray(first.words)
    assert j_first % 2 == 1
    assert (words[1:] & 0xFFFF).tolist() == (out[j_first + 1 - j0:j_first + 30 - j0:2] & 0xFFFF).tolist()
    assert len(words) == 16
    assert first.entry[10] == 0
    assert first.packets()[-1] == first.crc == record.record_crc(first.words)


def test_fault_closes_open_record_and_marks_suspects():
    # the fault comes while the fourteenth record is open
    segments = [system.Segment(0, 8400, 8, fault_mask=0b0100, good_ts=T0 + 8 * 7000),
                system.Segment(8500, 20000, 16)]
    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=None, pre=100, post=400)
    result = system.acquire(stimulus(), settings, segments)
    flag_words = [r.entry[1] for r in result.records]
    assert [bool(f & record.SUSPECT) for f in flag_words[9:14]] == [False, False, True, True, False]
    assert flag_words[13] == record.flags(fault=True, log2=3, source=1, fault_mask=0b0100)
    assert result.records[13].entry[7] == 0
    empty = result.records[13]
    assert len(empty.words) == 0 and empty.crc == 0
    assert [kind for kind, _, _ in record.parse_packets(empty.packets())] == [0x90, 0x92]
    assert (flag_words[14] >> 8) & 0xF == 4
    assert [bool(f & record.OVERRANGE) for f in flag_words].count(True) == 1


def test_stop_truncates_and_ring_fills():
    settings = system.Settings(t0=T0, software=[T0 + 8 * 5000], records=None, pre=100, post=4000,
                               stop=T0 + 8 * 6000)
    result = system.acquire(stimulus(), settings)
    assert len(result.records) == 1 and result.stopped
    assert result.records[0].entry[1] & record.TRUNCATED
    assert result.records[0].entry[7] == 1100

    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=None, pre=10, post=20,
                               ring_words=143)
    result = system.acquire(stimulus(), settings)
    assert len(result.records) == 2 and result.ring_full

    settings = replace(settings, ring_words=144)
    assert len(system.acquire(stimulus(), settings).records) == 3

    settings = replace(settings, ring_words=1 << 25, directory_entries=2)
    result = system.acquire(stimulus(), settings)
    assert len(result.records) == 2 and result.ring_full and result.stopped


def test_flush_truncates_and_rearms():
    segments = [system.Segment(0, 2000, 8), system.Segment(2000, 6000, 8)]
    settings = system.Settings(t0=T0, software=[T0 + 8 * 1990, T0 + 8 * 3000], records=None, pre=20, post=400)
    result = system.acquire(stimulus(), settings, segments)
    first, second = result.records
    assert first.entry[1] == record.flags(truncated=True, log2=3)
    assert first.entry[7] < first.entry[8]
    assert second.entry[1] == record.flags(log2=3) and second.entry[7] == 420
    j_first, valid = first.entry[4], first.entry[7]
    assert len(first.words) == (j_first + valid - 1) // 2 - j_first // 2 + 1

    # the second region is written from the first output after the flush
    size = 10 + 200 + 33
    j0 = result.segments[1].j0
    assert second.entry[11:13] == [size, size]
    assert second.entry[9] == size + (second.entry[4] // 2 - j0 // 2) % size
    for item in result.records:
        assert item.entry[10] == 0
        assert item.packets()[-1] == item.crc == record.record_crc(item.words)


def test_ts_preset_numbers_from_the_marker():
    words = stimulus()[:, :4000].copy()
    words[:, 37] |= 0x8000
    settings = system.Settings(ts_preset=(5 << 32) | 0x3ABC, software=[(5 << 32) + 0x3000 + 8 * 1000])
    result = system.acquire(words, settings)
    assert result.settings.t0 == (5 << 32) | 0x3000
    stamps, values = result.stage("capture")
    assert stamps[0] == result.settings.t0 and values[0] == words[0, 37]

    direct = system.acquire(words[:, 37:-1], system.Settings(t0=(5 << 32) | 0x3000,
                                                             software=settings.software))
    assert [r.entry for r in result.records] == [r.entry for r in direct.records]

    with pytest.raises(ValueError):
        system.acquire(stimulus()[:, :100], settings)


def test_memory_reset_marks_unread_records_lost():
    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=3, pre=10, post=20)
    result = system.acquire(stimulus(), settings)
    tails = [r.entry[9:] for r in result.records]
    sent = 16 + 1 + 1 + 5
    stream = result.memory_reset(1, sent)
    assert [r.lost for r in result.records] == [False, True, True]
    assert [r.entry[9:] for r in result.records] == tails
    assert [r.crc for r in result.records][1:] == [0, 0]

    parsed = record.parse_packets(stream)
    assert [kind for kind, _, _ in parsed] == [0x90, 0x91, 0x90, 0x92, 0x90, 0x92]
    assert parsed[1][2] == list(result.records[1].words[:5]) + [0] * 11
    assert not parsed[0][2][1] & record.LOST and parsed[2][2][1] & record.LOST
    assert parsed[3][2] == parsed[5][2] == [0]
    assert parsed[4][2] == result.records[2].entry
    assert result.records[2].packets() == stream[-19:]


def test_stage_crc_start_after_a_window():
    segments = [system.Segment(0, 3000, 8)]
    result = system.acquire(stimulus()[:, :6000], system.Settings(t0=T0, records=0), segments)
    # free from the eighth clock after the one holding the window's last sample
    assert [w[0] for w in result.crc("capture", T0 + 100, 20, 21)][:3] == [T0 + 100, T0 + 176, T0 + 256]
    assert [w[0] for w in result.crc("capture", T0 + 100, 20, 300)][:3] == [T0 + 100, T0 + 400, T0 + 700]
    assert [w[0] for w in result.crc("capture", T0 + 100, 1, 1)][:3] == [T0 + 100, T0 + 160, T0 + 224]

    stamps, values = result.stage("cascade")
    windows = result.crc("cascade", int(stamps[10]), 4, 8)
    assert [w[0] for w in windows][:3] == [int(stamps[10]), int(stamps[14]), int(stamps[18])]
    assert windows[0][1] == crc.crc32_samples(values[10:14], 16)
    assert result.crc("cascade", int(stamps[10]), 0)[0][1] == crc.crc32_samples(values[10:11], 16)


def test_regions_wrap_at_the_ring_end():
    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=3, pre=10, post=20,
                               holdoff=3000, ring_base=(1 << 25) - 50)
    result = system.acquire(stimulus(), settings)
    assert [r.entry[11] for r in result.records] == [(1 << 25) - 50, (1 << 25) - 2, 46]
    assert [r.entry[9] for r in result.records] == [(1 << 25) - 14, 27, 74]
