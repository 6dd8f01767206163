import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ellesmere import capture, cascade, record, system, trigger  # noqa: E402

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
    assert [r.entry[9] for r in result.records] == [4, 29, 44]

    j0, out = cascade.decimate(result.segments[0].y, result.segments[0].y_first, 8)
    first = result.records[0]
    j_first = first.entry[4]
    words = np.asarray(first.words)
    assert j_first % 2 == 1
    assert (words[1:] & 0xFFFF).tolist() == (out[j_first + 1 - j0:j_first + 30 - j0:2] & 0xFFFF).tolist()
    assert first.entry[10] == record.record_crc(first.words)
    assert first.packets()[-1] == first.entry[10]


def test_fault_closes_open_record_and_marks_suspects():
    segments = [system.Segment(0, 8000, 8, fault_mask=0b0100, good_ts=T0 + 8 * 7000),
                system.Segment(8100, 20000, 16)]
    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=None, pre=100, post=400)
    result = system.acquire(stimulus(), settings, segments)
    flag_words = [r.entry[1] for r in result.records]
    assert [bool(f & record.SUSPECT) for f in flag_words[11:16]] == [False, False, True, True, False]
    assert flag_words[15] == record.flags(fault=True, log2=3, source=1, fault_mask=0b0100)
    assert result.records[15].entry[7] == 0
    assert (flag_words[16] >> 8) & 0xF == 4
    assert [bool(f & record.OVERRANGE) for f in flag_words].count(True) == 1


def test_stop_truncates_and_ring_fills():
    settings = system.Settings(t0=T0, software=[T0 + 8 * 5000], records=None, pre=100, post=4000,
                               stop=T0 + 8 * 6000)
    result = system.acquire(stimulus(), settings)
    assert len(result.records) == 1 and result.stopped
    assert result.records[0].entry[1] & record.TRUNCATED
    assert result.records[0].entry[7] == 1100

    settings = system.Settings(t0=T0, trigger_a=EDGE_A, source=trigger.UNIT_A, records=None, pre=10, post=20,
                               ring_words=40)
    result = system.acquire(stimulus(), settings)
    assert len(result.records) == 2 and result.ring_full
