import numpy as np
import pytest

from ellesmere import coeffs, record, system, trigger
from reference import RATIOS, crc32_bits, paired_words, segment_outputs, slice_streams

SIDES = (coeffs.HBA, coeffs.HBB, coeffs.HBC)
MASK32 = 0xFFFFFFFF


def ints(values):
    return [int(v) for v in values]


def noise_words(count, seed, centre=8192, spread=2000):
    rng = np.random.default_rng(seed)
    return rng.integers(centre - spread, centre + spread, count)


def level_word(y):
    # code for a corrected level
    return (y + 32768) // 4


def clocks_for(ratio, outputs):
    reach = 18 * ratio - 13
    return (2 * reach + 16 + outputs * ratio) // 8 + 1


def run(full_rate_words, **settings):
    segments = settings.pop("segments", None)
    return system.acquire(slice_streams(full_rate_words), system.Settings(**settings), segments)


def expected_outputs(full_rate_words, t0, ratio, start=0, stop=None, **options):
    stop = len(full_rate_words) // 8 if stop is None else stop
    _, _, j0, out = segment_outputs(full_rate_words, t0, start, stop, ratio, *SIDES, **options)
    return {j0 + i: v for i, v in enumerate(out)}


def flag(entry, bit):
    return (int(entry[1]) >> bit) & 1


def readout(item):
    parsed = record.parse_packets(ints(item.packets()))
    kinds = [int(kind) for kind, _, _ in parsed]
    assert kinds[0] == 0x90 and kinds[-1] == 0x92
    assert set(kinds[1:-1]) <= {0x91}
    data = [int(w) for _, _, payload in parsed[1:-1] for w in payload]
    return ints(parsed[0][2]), data, int(parsed[-1][2][0])


def check_data(data, outputs, j_first, valid, allocated):
    # valid outputs only
    assert 0 <= valid <= allocated
    assert len(data) == (0 if valid == 0 else (j_first + valid - 1) // 2 - j_first // 2 + 1)
    for j in range(j_first, j_first + valid):
        word = data[j // 2 - j_first // 2]
        assert (word >> (16 * (j % 2))) & 0xFFFF == outputs[j] & 0xFFFF, f"output {j}"
    if j_first % 2 and data:
        assert data[0] & 0xFFFF in (0, outputs.get(j_first - 1, 0) & 0xFFFF)
    if (j_first + valid) % 2 and data:
        assert data[-1] >> 16 in (0, outputs.get(j_first + valid, 0) & 0xFFFF)


def test_stage_streams_match_formulas():
    rng = np.random.default_rng(21)
    t0 = 4096 * 3
    words = noise_words(8 * 200, 1)
    words[::37] |= 0x4000
    tables = [rng.integers(0, 1 << 16, 16384) for _ in range(4)]
    offsets = (40, -40, 20, -20)
    coefficients = np.array([[int(v) for v in rng.integers(-3000, 3000, 7)] for _ in range(4)])
    coefficients[:, 3] += 60000
    acquisition = run(words, t0=t0, ratio=16, tables=tables, offsets=offsets, coefficients=coefficients,
                      records=0)

    timestamps, values = acquisition.stage("capture")
    assert ints(timestamps) == list(range(t0, t0 + len(words)))
    assert ints(values) == ints(words)

    timestamps, values = acquisition.stage("lookup")
    assert ints(values) == [int(tables[(t0 + n) % 4][int(w) & 0x3FFF]) for n, w in enumerate(words)]

    y_first, y, j0, out = segment_outputs(words, t0, 0, 200, 16, *SIDES, offsets=offsets,
                                          coefficients=coefficients, tables=tables)
    timestamps, values = acquisition.stage("correction")
    assert ints(timestamps) == list(range(y_first, y_first + len(y)))
    assert ints(values) == y

    timestamps, values = acquisition.stage("cascade")
    assert ints(timestamps) == [16 * (j0 + i) for i in range(len(out))]
    assert ints(values) == out


@pytest.mark.parametrize("ratio", [8, 16, 256])
@pytest.mark.parametrize("start", [0, 3])
def test_first_and_last_valid_output(ratio, start):
    clocks = clocks_for(ratio, 6) + start + 2
    stop = clocks - 1
    t0 = 4096 * 11
    words = noise_words(8 * clocks, ratio)
    acquisition = run(words, t0=t0, ratio=ratio, records=0,
                      segments=[system.Segment(start, stop, ratio)])
    result = acquisition.segments[0]

    reach = 18 * ratio - 13
    first_x = t0 + 8 * start
    last_x = t0 + 8 * (stop - 1)
    assert result.y_first == first_x + 8
    assert result.y_first + len(result.y) - 1 == last_x - 1
    assert result.j0 == -(-(first_x + 8 + reach) // ratio)
    assert result.j0 + len(result.out) - 1 == (last_x - 1 - reach) // ratio
    expected = expected_outputs(words, t0, ratio, start, stop)
    assert ints(result.out) == [expected[result.j0 + i] for i in range(len(result.out))]


def test_nothing_crosses_a_flush():
    ratio = 8
    first = clocks_for(ratio, 4)
    second = clocks_for(ratio, 4)
    words = noise_words(8 * (first + second), 2)
    segments = [system.Segment(0, first, ratio), system.Segment(first, first + second, ratio)]
    base = run(words, t0=0, ratio=ratio, records=0, segments=segments).segments[1]

    changed = words.copy()
    changed[:8 * first] = noise_words(8 * first, 99)
    other = run(changed, t0=0, ratio=ratio, records=0, segments=segments).segments[1]
    assert (base.j0, ints(base.out)) == (other.j0, ints(other.out))
    assert base.j0 * ratio - (18 * ratio - 13) >= 8 * first + 8
    expected = expected_outputs(words, 0, ratio, first, first + second)
    assert ints(base.out) == [expected[base.j0 + i] for i in range(len(base.out))]


def test_trigger_state_clears_at_segment_start():
    # armed low at the end of one segment, high from the start of the next
    ratio = 8
    length = clocks_for(ratio, 8)
    words = np.full(16 * length, level_word(-20000))
    words[8 * length:] = level_word(20000)
    edge = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    segments = [system.Segment(0, length, ratio), system.Segment(length, 2 * length, ratio)]
    acquisition = run(words, t0=0, ratio=ratio, trigger_a=edge, source=trigger.UNIT_A, pre=2, post=2,
                      segments=segments)
    assert acquisition.records == []
    assert len(acquisition.segments[1].events_a) == 0
    assert ints(acquisition.segments[0].events_a) == []


@pytest.mark.parametrize("ratio", RATIOS)
def test_trigger_sample_rule(ratio):
    reach = 18 * ratio - 13
    pre, post = 2, 4
    first_output = -(-(8 + reach) // ratio)
    clocks = clocks_for(ratio, pre + post + 6)
    words = np.full(8 * clocks, level_word(-4000))
    for offset in (0, 1, ratio // 2, ratio - 1):
        t = (first_output + pre + 2) * ratio + offset
        stepped = words.copy()
        stepped[t:] = level_word(4000)
        edge = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=0)
        acquisition = run(stepped, t0=0, ratio=ratio, trigger_a=edge, source=trigger.UNIT_A, pre=pre, post=post)
        assert len(acquisition.records) == 1
        entry = ints(acquisition.records[0].entry)
        j_trig = t // ratio
        assert j_trig * ratio <= t < (j_trig + 1) * ratio
        assert (entry[2], entry[3]) == (t, 0)
        assert (entry[4], entry[5]) == (j_trig - pre, 0)
        assert entry[6] == pre
        assert (entry[1] >> 8) & 0xF == ratio.bit_length() - 1
        assert (entry[1] >> 16) & 0x7 == trigger.UNIT_A


def test_record_contents_and_packets():
    ratio, pre, post = 16, 6, 10
    t0 = 4096 * 7
    clocks = clocks_for(ratio, 60)
    words = noise_words(8 * clocks, 5)
    outputs = expected_outputs(words, t0, ratio)
    j0 = min(outputs)
    t = (j0 + 30 + (j0 + 30 - pre) % 2) * ratio
    acquisition = run(words, t0=t0, ratio=ratio, software=[t], pre=pre, post=post)
    assert len(acquisition.records) == 1
    entry, data, signature = readout(acquisition.records[0])

    j_first = t // ratio - pre
    assert j_first % 2 == 0
    expected_words = paired_words(outputs, j_first, pre + post)
    assert data == expected_words
    assert entry[0] == 0
    assert entry[1] == record.CLOSED | (4 << 8) | (trigger.SOFTWARE << 16)
    assert entry[2:9] == [t & MASK32, t >> 32, j_first, 0, pre, pre + post, pre + post]
    assert signature == crc32_bits(expected_words, 32)
    assert entry[10:] == [0, 0, pre // 2 + post // 2 + 33, 0, 0, 0]
    assert entry == ints(acquisition.records[0].entry)

    parsed = record.parse_packets(ints(acquisition.records[0].packets()))
    assert [int(kind) for kind, _, _ in parsed] == [0x90, 0x91, 0x92]
    assert [len(payload) for _, _, payload in parsed] == [16, len(expected_words), 1]
    assert int(parsed[1][1]) == 0


def test_odd_first_output_pairs_by_absolute_index():
    ratio, pre, post = 8, 4, 6
    words = noise_words(8 * clocks_for(ratio, 60), 6)
    outputs = expected_outputs(words, 0, ratio)
    j0 = min(outputs)
    acquisition = run(words, t0=0, ratio=ratio, software=[(j0 + 31) * ratio], pre=pre, post=post)
    entry = ints(acquisition.records[0].entry)
    j_first = j0 + 31 - pre
    assert j_first % 2 == 1
    assert entry[4] == j_first
    _, data, _ = readout(acquisition.records[0])
    assert len(data) == (pre + post) // 2 + 1
    assert [w & 0xFFFF for w in data[1:]] == [outputs[j] & 0xFFFF for j in range(j_first + 1, j_first + pre + post, 2)]
    assert [w >> 16 for w in data[:-1]] == [outputs[j] & 0xFFFF for j in range(j_first, j_first + pre + post, 2)]

    # leading half from pre-trigger
    assert data[0] & 0xFFFF == outputs[j_first - 1] & 0xFFFF
    check_data(data, outputs, j_first, pre + post, pre + post)


def test_trigger_needs_pre_outputs_since_arming():
    ratio, pre, post = 8, 8, 4
    words = noise_words(8 * clocks_for(ratio, 80), 7)
    j0 = min(expected_outputs(words, 0, ratio))
    j_arm = j0 + 20
    early = (j_arm + pre - 1) * ratio
    ready = (j_arm + pre) * ratio
    acquisition = run(words, t0=0, ratio=ratio, arm=j_arm * ratio, software=[early, ready], pre=pre, post=post)
    assert [int(r.entry[2]) for r in acquisition.records] == [ready]

    acquisition = run(words, t0=0, ratio=ratio, software=[(j0 + pre - 1) * ratio, (j0 + pre) * ratio],
                      pre=pre, post=post)
    assert [int(r.entry[2]) for r in acquisition.records] == [(j0 + pre) * ratio]


def test_holdoff_and_sequence_numbers():
    ratio, pre, post = 8, 2, 2
    words = noise_words(8 * clocks_for(ratio, 400), 8)
    j0 = min(expected_outputs(words, 0, ratio))
    first = (j0 + 10) * ratio
    holdoff = 800
    triggers = [first, first + holdoff - 8, first + holdoff, first + 2 * holdoff - 8, first + 2 * holdoff]
    acquisition = run(words, t0=0, ratio=ratio, software=triggers, holdoff=holdoff, pre=pre, post=post,
                      records=None)
    assert [int(r.entry[2]) for r in acquisition.records] == [first, first + holdoff, first + 2 * holdoff]
    assert [int(r.entry[0]) for r in acquisition.records] == [0, 1, 2]


def test_b_after_a():
    ratio = 8
    clocks = clocks_for(ratio, 120)
    base = level_word(-20000)
    words = np.full(8 * clocks, base)
    start = 8 * 40
    t_b_alone = start + 101
    t_both = start + 205
    t_b_later = start + 333
    words[t_b_alone:t_b_alone + 4] = level_word(-8000)
    words[t_both:t_both + 4] = level_word(2000)
    words[t_b_later:t_b_later + 4] = level_word(2000)

    # A rising at 0, B entering its window
    unit_a = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    unit_b = trigger.TriggerSettings(mode=trigger.WINDOW, polarity=0, low=-10000, high=5000)
    acquisition = run(words, t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b,
                      source=trigger.B_AFTER_A, pre=2, post=2)
    assert ints(acquisition.segments[0].events_a) == [t_both, t_b_later]
    assert ints(acquisition.segments[0].events_b) == [t_b_alone, t_both, t_b_later]
    assert [int(r.entry[2]) for r in acquisition.records] == [t_b_later]
    assert (int(acquisition.records[0].entry[1]) >> 16) & 7 == trigger.B_AFTER_A


def test_b_after_a_ignores_a_before_arming():
    ratio = 8
    words = np.full(8 * clocks_for(ratio, 120), level_word(-20000))
    t_a = 8 * 40 + 205
    t_b = 8 * 40 + 333
    words[t_a:t_a + 4] = level_word(20000)
    words[t_b:t_b + 4] = level_word(-8000)
    unit_a = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    unit_b = trigger.TriggerSettings(mode=trigger.WINDOW, polarity=0, low=-10000, high=5000)
    common = dict(t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b, source=trigger.B_AFTER_A, pre=2, post=2)
    assert [int(r.entry[2]) for r in run(words, **common).records] == [t_b]
    assert run(words, arm=t_a + 8, **common).records == []


def test_external_trigger_source():
    ratio = 8
    words = noise_words(8 * clocks_for(ratio, 80), 9)
    j0 = min(expected_outputs(words, 0, ratio))
    t = (j0 + 20) * ratio + 5
    acquisition = run(words, t0=0, ratio=ratio, source=trigger.EXTERNAL, external=[t], pre=2, post=2)
    entry = ints(acquisition.records[0].entry)
    assert entry[2] == t
    assert entry[4] == j0 + 20 - 2
    assert (entry[1] >> 16) & 7 == trigger.EXTERNAL


def test_ring_full_stops_acquisition():
    # regions of 5 + 5 + 1 + 32 = 43 words, so a 128-word ring holds two
    ratio, pre, post = 8, 10, 10
    words = noise_words(8 * clocks_for(ratio, 400), 10)
    j0 = min(expected_outputs(words, 0, ratio))
    triggers = [(j0 + 40 * k + 20) * ratio for k in range(6)]
    acquisition = run(words, t0=0, ratio=ratio, software=triggers, pre=pre, post=post, records=None,
                      ring_words=128)
    assert len(acquisition.records) == 2
    assert acquisition.ring_full
    assert acquisition.stopped
    for index, item in enumerate(acquisition.records):
        entry = ints(item.entry)
        assert entry[11:13] == [43 * index, 43]
        assert entry[11] <= entry[9] < entry[11] + 43


def fault_case(good_output, slack=2):
    # the faulted segment ends in the post-trigger region of the second record
    ratio, pre, post = 8, 4, 40
    reach = 18 * ratio - 13
    clocks = clocks_for(ratio, 200)
    words = noise_words(8 * clocks, 11)
    outputs = expected_outputs(words, 0, ratio)
    j0, j_last = min(outputs), max(outputs)
    first = (j0 + 20) * ratio
    second = (j_last - 20) * ratio
    good_ts = good_output * ratio + reach + 3 + slack
    segments = [system.Segment(0, clocks, ratio, fault_mask=0b0100, good_ts=good_ts)]
    acquisition = run(words, t0=0, ratio=ratio, software=[first, second], pre=pre, post=post, records=None,
                      segments=segments)
    return acquisition, outputs, j0 + 20 - pre, j_last - 20 - pre


def test_fault_cuts_valid_length():
    _, _, _, j_second = fault_case(0)
    good_output = j_second + 7
    acquisition, _, _, _ = fault_case(good_output)
    assert len(acquisition.records) == 2

    entry = ints(acquisition.records[1].entry)
    assert flag(entry, 0) and flag(entry, 1)
    assert (entry[1] >> 24) & 0xF == 0b0100
    assert entry[7] == good_output - j_second + 1
    assert entry[8] == 44

    assert not flag(ints(acquisition.records[0].entry), 2)
    assert not flag(ints(acquisition.records[0].entry), 1)


def test_fault_record_readout():
    _, _, _, j_second = fault_case(0)
    acquisition, outputs, _, _ = fault_case(j_second + 7)
    entry, data, signature = readout(acquisition.records[1])
    assert entry == ints(acquisition.records[1].entry)
    check_data(data, outputs, j_second, 8, 44)
    assert signature == crc32_bits(data, 32)
    assert entry[10] == 0


def test_fault_valid_length_ends_at_last_written():
    _, outputs, _, j_second = fault_case(0)
    acquisition, _, _, _ = fault_case(max(outputs) + 5)
    entry = ints(acquisition.records[1].entry)
    assert flag(entry, 1)
    assert entry[7] == max(outputs) - j_second + 1


def test_fault_marks_earlier_record_suspect():
    _, _, j_first, _ = fault_case(0)
    acquisition, _, _, _ = fault_case(j_first + 10)
    first, second = (ints(item.entry) for item in acquisition.records)
    assert flag(first, 0) and flag(first, 2) and not flag(first, 1)
    assert first[7] == 44
    assert flag(second, 0) and flag(second, 1) and second[7] == 0


def test_empty_faulted_record_sends_no_data():
    _, _, j_first, _ = fault_case(0)
    acquisition, _, _, _ = fault_case(j_first + 10)
    entry, data, signature = readout(acquisition.records[1])
    assert entry[7] == 0
    kinds = [int(kind) for kind, _, _ in record.parse_packets(ints(acquisition.records[1].packets()))]
    assert kinds == [0x90, 0x92]
    assert data == []
    assert signature == crc32_bits([], 32) == 0
    assert entry[10] == 0


@pytest.mark.parametrize("slack,suspect", [(0, False), (-1, True), (8, False)])
def test_suspect_boundary(slack, suspect):
    # last output j_first + 43
    _, _, j_first, _ = fault_case(0)
    acquisition, _, _, _ = fault_case(j_first + 43, slack)
    assert flag(ints(acquisition.records[0].entry), 2) == suspect


def test_suspect_range_of_one_fault():
    _, _, j_first, _ = fault_case(0)
    acquisition, _, _, _ = fault_case(j_first + 10)
    assert acquisition.suspect == (0, 1)
    acquisition, _, _, _ = fault_case(j_first + 44)
    assert acquisition.suspect == (1, 1)


def three_record_fault(good_output):
    # the second record ends normally, the third is open at the fault
    ratio, pre, post = 8, 4, 40
    reach = 18 * ratio - 13
    clocks = clocks_for(ratio, 300)
    words = noise_words(8 * clocks, 13)
    outputs = expected_outputs(words, 0, ratio)
    j0, j_last = min(outputs), max(outputs)
    triggers = [(j0 + 20) * ratio, (j0 + 120) * ratio, (j_last - 20) * ratio]
    segments = [system.Segment(0, clocks, ratio, fault_mask=0b0001, good_ts=good_output * ratio + reach + 5)]
    acquisition = run(words, t0=0, ratio=ratio, software=triggers, pre=pre, post=post, records=None,
                      segments=segments)
    return acquisition, [t // ratio - pre for t in triggers]


@pytest.mark.parametrize("inside,suspects", [(0, (0, 1)), (1, (1,)), (2, ())])
def test_suspect_walk_stops_at_first_record_inside(inside, suspects):
    # record r ends at output starts[r] + 43
    _, starts = three_record_fault(0)
    good_output = starts[inside] + 42 if inside < 2 else starts[1] + 60
    acquisition, _ = three_record_fault(good_output)
    entries = [ints(item.entry) for item in acquisition.records]
    assert len(entries) == 3 and flag(entries[2], 1)
    assert [r for r in range(2) if flag(entries[r], 2)] == list(suspects)
    assert acquisition.suspect == ((suspects[0] if suspects else 2), 2)


@pytest.mark.parametrize("slack,length", [(0, 8), (-1, 7), (7, 8), (8, 9)])
def test_valid_length_boundary(slack, length):
    _, _, _, j_second = fault_case(0)
    acquisition, _, _, _ = fault_case(j_second + 7, slack)
    assert int(acquisition.records[1].entry[7]) == length


def test_fault_while_armed_discards_pre_trigger():
    ratio, pre, post = 8, 6, 4
    length = clocks_for(ratio, 40)
    words = noise_words(16 * length, 12)
    segments = [system.Segment(0, length, ratio, fault_mask=1, good_ts=8 * length - 1),
                system.Segment(length + 2, 2 * length, ratio)]
    second = expected_outputs(words, 0, ratio, length + 2, 2 * length)
    j0 = min(second)
    early = (j0 + pre - 1) * ratio
    ready = (j0 + pre) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[early, ready], pre=pre, post=post, segments=segments)
    assert [int(r.entry[2]) for r in acquisition.records] == [ready]
    check_data(readout(acquisition.records[0])[1], second, j0, pre + post, pre + post)


def hold_case():
    # a HOLD leaves invalid clocks inside the segment with no flush
    ratio, pre, post = 8, 64, 40
    first = clocks_for(ratio, 120)
    words = noise_words(24 * first, 16)
    segments = [system.Segment(0, first, ratio), system.Segment(first + 30, 3 * first, ratio)]
    old = expected_outputs(words, 0, ratio, 0, first)
    new = expected_outputs(words, 0, ratio, first + 30, 3 * first)
    j_trig = max(old) - 10
    start = min(new) + record.REARM_OUTPUTS
    early = (start + pre - 1) * ratio
    later = (start + pre) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[j_trig * ratio, early, later], pre=pre, post=post,
                      records=None, segments=segments)
    return acquisition, old, new, j_trig - pre, later, start


def test_hold_ends_segment_as_flush():
    acquisition, old, new, j_first, later, start = hold_case()
    assert len(acquisition.records) == 2
    entry, data, signature = readout(acquisition.records[0])
    assert flag(entry, 0) and flag(entry, 5) and not flag(entry, 1)
    assert entry[7] == 64 + 11
    check_data(data, old, j_first, 75, 104)
    assert signature == crc32_bits(data, 32)

    # the pre-trigger content before the gap is gone, so j_first one output short of it is refused
    entry, data, signature = readout(acquisition.records[1])
    assert entry[2] == later and not flag(entry, 5)
    check_data(data, new, later // 8 - 64, 104, 104)
    assert signature == crc32_bits(data, 32)
    size = record.region_size(64, 40)
    assert entry[9] == size + ((later // 8 - 64) // 2 - start // 2) % size


class Gap:
    """A HOLD of some clocks between two segments at R = 8, and the outputs on both sides.

    boundary is the first y sample after the gap, where the window of the next segment begins.
    """
    pre, post = 64, 64
    reach = 18 * 8 - 13

    def __init__(self, hold=60, before=200, after=400, words=None):
        self.first = clocks_for(8, before)
        self.stop = self.first + hold + clocks_for(8, after)
        self.words = noise_words(8 * self.stop, 31) if words is None else words
        self.segments = [system.Segment(0, self.first, 8), system.Segment(self.first + hold, self.stop, 8)]
        self.old = expected_outputs(self.words, 0, 8, 0, self.first)
        self.new = expected_outputs(self.words, 0, 8, self.first + hold, self.stop)
        self.last = max(self.old)
        self.j0 = min(self.new)
        self.boundary = 8 * (self.first + hold) + 8
        self.size = record.region_size(self.pre, self.post)

    def run(self, **settings):
        settings = dict(dict(t0=0, ratio=8, pre=self.pre, post=self.post, records=None), **settings)
        return run(self.words, segments=self.segments, **settings)


@pytest.mark.parametrize("source", [trigger.SOFTWARE, trigger.EXTERNAL], ids=["software", "external"])
def test_trigger_inside_gap_keeps_outputs_before_it(source):
    gap = Gap()
    t = 8 * (gap.first + 5) + 3
    j_first = t // 8 - gap.pre
    listed = "software" if source == trigger.SOFTWARE else "external"
    acquisition = gap.run(source=source, **{listed: [t]})
    assert len(acquisition.records) == 1
    entry, data, signature = readout(acquisition.records[0])
    valid = gap.last + 1 - j_first
    assert 0 < valid < gap.pre
    assert entry[1] == record.CLOSED | record.TRUNCATED | 3 << 8 | source << 16
    assert entry[2:9] == [t, 0, j_first, 0, gap.pre, valid, gap.pre + gap.post]
    assert entry[9] == (j_first // 2 - min(gap.old) // 2) % gap.size
    assert entry[11:13] == [0, gap.size]
    check_data(data, gap.old, j_first, valid, gap.pre + gap.post)
    assert signature == crc32_bits(data, 32)


@pytest.mark.parametrize("where", ["hold", "last held sample"])
def test_trigger_inside_gap_beyond_last_output(where):
    # after the last output before the gap, up to the first y sample after it
    gap = Gap()
    t = 8 * (gap.first + 50) + 3 if where == "hold" else gap.boundary - 1
    assert t < gap.boundary == 8 * gap.segments[1].start + 8
    j_first = t // 8 - gap.pre
    assert j_first > gap.last
    acquisition = gap.run(software=[t])
    assert len(acquisition.records) == 1
    entry, data, signature = readout(acquisition.records[0])
    assert entry[1] == record.CLOSED | record.TRUNCATED | 3 << 8
    assert entry[2:9] == [t, 0, j_first, 0, gap.pre, 0, gap.pre + gap.post]
    assert j_first // 2 - gap.last // 2 < gap.size
    assert entry[9] == (j_first // 2 - min(gap.old) // 2) % gap.size
    assert data == [] and signature == 0
    assert [int(kind) for kind, _, _ in record.parse_packets(ints(acquisition.records[0].packets()))] == [0x90, 0x92]


@pytest.mark.parametrize("lead,base", [(96, False), (97, True)])
def test_gap_record_far_ahead_starts_at_base(lead, base):
    # word 9 follows the last word written unless it lies S or more words ahead
    gap = Gap(hold=260)
    j_first = 2 * (gap.last // 2 + lead)
    t = 8 * (j_first + gap.pre)
    assert t < gap.boundary
    entry = ints(gap.run(software=[t]).records[0].entry)
    assert entry[4] == j_first and entry[7] == 0 and flag(entry, 5)
    assert entry[9] == (0 if base else (j_first // 2 - min(gap.old) // 2) % gap.size)


def test_gap_record_after_rearm_with_nothing_written():
    # the first record ends just before the gap, so the region re-armed after it gets no output
    gap = Gap(hold=120)
    first = gap.last - 130
    rearm = first + gap.pre + gap.post + record.REARM_OUTPUTS
    assert rearm > gap.last
    early = 8 * (rearm - 1 + gap.pre)
    ready = 8 * (rearm + gap.pre)
    assert ready < gap.boundary
    acquisition = gap.run(software=[8 * (first + gap.pre), early, ready])
    entries = [ints(item.entry) for item in acquisition.records]
    assert [entry[2] for entry in entries] == [8 * (first + gap.pre), ready]
    assert entries[0][7] == 128 and not flag(entries[0], 5)
    assert entries[1][7] == 0 and flag(entries[1], 5)
    assert entries[1][9] == entries[1][11] == gap.size


@pytest.mark.parametrize("length", [0, 1])
def test_new_region_after_gap_close(length):
    # the new region starts 32 outputs after the first output past the gap, with either
    # parity of the last output before it
    gap = Gap(before=200 + length)
    t = 8 * (gap.first + 5) + 3
    start = gap.j0 + record.REARM_OUTPUTS
    early = 8 * (start - 1 + gap.pre) + 3
    ready = 8 * (start + gap.pre) + 3
    acquisition = gap.run(software=[t, early, ready])
    assert [int(item.entry[2]) for item in acquisition.records] == [t, ready]

    entry, data, signature = readout(acquisition.records[1])
    j_first = ready // 8 - gap.pre
    assert entry[1] == record.CLOSED | 3 << 8
    assert entry[7] == gap.pre + gap.post
    assert entry[11:13] == [gap.size, gap.size]
    assert entry[9] == gap.size + (j_first // 2 - start // 2) % gap.size
    check_data(data, gap.new, j_first, gap.pre + gap.post, gap.pre + gap.post)
    if j_first % 2:
        assert data[0] & 0xFFFF == 0
    assert signature == crc32_bits(data, 32)


def test_gap_record_counts_and_holdoff():
    gap = Gap()
    inside = 8 * (gap.first + 50)
    start = gap.j0 + record.REARM_OUTPUTS
    held = 8 * (start + gap.pre + 4)
    holdoff = held + 80 - inside
    triggers = [inside, held, inside + holdoff, inside + holdoff + 800]
    acquisition = gap.run(software=triggers, holdoff=holdoff, records=2)
    entries = [ints(item.entry) for item in acquisition.records]
    assert [entry[2] for entry in entries] == [inside, inside + holdoff]
    assert [entry[0] for entry in entries] == [0, 1]
    assert [entry[11] for entry in entries] == [0, gap.size]
    assert entries[0][7] == 0 and flag(entries[0], 5)
    assert entries[1][7] == 128 and not flag(entries[1], 5)


@pytest.mark.parametrize("pre,taken", [(64, False), (0, True)])
def test_unit_event_before_first_output_after_gap(pre, taken):
    # an edge early in the next segment reaches the engine before the first output after the
    # gap and is judged against that segment
    base = Gap()
    words = np.full(len(base.words), level_word(-20000))
    words[8 * base.segments[1].start + 200:] = level_word(20000)
    gap = Gap(words=words)
    edge = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    acquisition = gap.run(trigger_a=edge, source=trigger.UNIT_A, pre=pre)
    events = ints(acquisition.segments[1].events_a)
    assert len(events) == 1 and gap.boundary <= events[0] < 8 * gap.j0 + gap.reach
    assert (events[0] // 8 - pre >= gap.j0) == taken
    assert [int(item.entry[2]) for item in acquisition.records] == (events[:1] if taken else [])
    if taken:
        entry = ints(acquisition.records[0].entry)
        assert entry[1] == record.CLOSED | 3 << 8 | trigger.UNIT_A << 16
        assert entry[7] == pre + gap.post


def test_overrange_flag_of_record_after_gap():
    # flagged from about 100 outputs before a 2.5 us HOLD to inside it, trigger 1.4 us after it
    hold = 250
    gap = Gap(hold=hold, after=600)
    words = gap.words.copy()
    words[8 * (gap.last - 100):8 * (gap.first + hold // 2)] |= 0x4000
    gap = Gap(hold=hold, after=600, words=words)
    t = 8 * (gap.first + hold + 140)
    assert t // 8 - 120 >= gap.j0
    acquisition = gap.run(software=[t], pre=120, post=400, records=1)
    entry = ints(acquisition.records[0].entry)
    assert entry[4] * 8 > 8 * (gap.first + hold // 2)
    assert entry[7] == 520
    assert entry[1] == 0x301


@pytest.mark.parametrize("inside", [False, True])
def test_overrange_flag_of_record_closed_at_gap(inside):
    # samples under the outputs that the gap skips are outside the valid length
    gap = Gap()
    j_first = gap.last - 74
    end = 8 * (gap.last + 1)
    words = gap.words.copy()
    words[end:8 * (gap.first + 30)] |= 0x4000
    if inside:
        words[end - 1] |= 0x4000
    gap = Gap(words=words)
    entry = ints(gap.run(software=[8 * (j_first + gap.pre)]).records[0].entry)
    assert entry[7] == 75 and (j_first + entry[7]) * 8 == end
    assert flag(entry, 5) and flag(entry, 4) == inside


class Restart:
    """Two segments at PRE 8 and POST 600, parted by a flush or by a HOLD gap.

    The first trigger is followed 3 us later by a second, which takes the record when the
    first is not accepted and otherwise lies inside it.
    """
    pre, post = 8, 600
    reach = 18 * 8 - 13
    later = 2400

    def __init__(self, hold, before=300, after=1400):
        self.first = before
        start = before + hold
        self.words = noise_words(8 * (start + after), 41)
        self.segments = [system.Segment(0, before, 8), system.Segment(start, start + after, 8)]
        self.old = expected_outputs(self.words, 0, 8, 0, before)
        self.new = expected_outputs(self.words, 0, 8, start, start + after)
        self.y_first = 8 * start + 8
        self.j0 = min(self.new)
        assert self.j0 == -(-(self.y_first + self.reach) // 8)

    def run(self, t):
        return run(self.words, t0=0, ratio=8, software=[t, t + self.later], pre=self.pre, post=self.post,
                   records=2, segments=self.segments)

    def check_whole(self, item, t):
        entry, data, signature = readout(item)
        j_first = t // 8 - self.pre
        assert entry[1] == record.CLOSED | 3 << 8
        assert entry[2:9] == [t, 0, j_first, 0, self.pre, self.pre + self.post, self.pre + self.post]
        check_data(data, self.new, j_first, self.pre + self.post, self.pre + self.post)
        assert signature == crc32_bits(data, 32)


@pytest.mark.parametrize("offset", [0, 8, 100, 199, 200, 201, 207, 208, 400, 1200])
def test_trigger_after_flush(offset):
    # j_first reaches the first output after the flush 200 samples after its first y sample
    flush = Restart(hold=0)
    t = flush.y_first + offset
    taken = t // 8 - flush.pre >= flush.j0
    assert taken == (offset >= 200)
    acquisition = flush.run(t)
    assert len(acquisition.records) == 1
    flush.check_whole(acquisition.records[0], t if taken else t + flush.later)


@pytest.mark.parametrize("offset", [-67, -8, -1, 0, 8])
def test_trigger_after_gap_before_first_output_takes_whole_record(offset):
    # from j_first = j0 on, including t = j0*R + D_R - 8 (j_first = j0 + 7), below the newest
    # sample of output j0
    gap = Restart(hold=200)
    t = 8 * gap.j0 + gap.reach + offset
    assert gap.y_first <= t and t // 8 - gap.pre >= gap.j0
    acquisition = gap.run(t)
    assert len(acquisition.records) == 1
    gap.check_whole(acquisition.records[0], t)


@pytest.mark.parametrize("hold", [0, 200], ids=["flush", "gap"])
def test_next_segment_words_follow_the_words_before(hold):
    # while the engine waits, the words of the segment after a flush or a gap follow the
    # last word before it, half word of an even last output included
    restart = Restart(hold=hold)
    t = restart.y_first + 400
    j_first = t // 8 - restart.pre
    acquisition = restart.run(t)
    entry = ints(acquisition.records[0].entry)
    assert entry[4] == j_first and entry[11] == 0
    size = record.region_size(restart.pre, restart.post)
    follow = max(restart.old) // 2 - min(restart.old) // 2 + 1
    assert follow % size != 0
    assert entry[9] == (follow + j_first // 2 - restart.j0 // 2) % size
    restart.check_whole(acquisition.records[0], t)


@pytest.mark.parametrize("offset", [0, 1, 100, 199])
def test_trigger_after_gap_before_new_segment_is_not_accepted(offset):
    # t at or after the first y sample past the gap with j_first before j0
    gap = Restart(hold=200)
    t = gap.y_first + offset
    assert t // 8 - gap.pre < gap.j0 and t < 8 * gap.j0 + gap.reach
    acquisition = gap.run(t)
    assert len(acquisition.records) == 1
    gap.check_whole(acquisition.records[0], t + gap.later)


@pytest.mark.parametrize("offset", [-1, -8, -800])
def test_trigger_inside_gap_closes_empty_record(offset):
    gap = Restart(hold=200)
    t = gap.y_first + offset
    j_first = t // 8 - gap.pre
    assert max(gap.old) < j_first < gap.j0
    acquisition = gap.run(t)
    assert len(acquisition.records) == 2
    entry, data, signature = readout(acquisition.records[0])
    assert entry[1] == record.CLOSED | record.TRUNCATED | 3 << 8 == 0x321
    assert entry[2:9] == [t, 0, j_first, 0, gap.pre, 0, gap.pre + gap.post]
    assert data == [] and signature == 0
    gap.check_whole(acquisition.records[1], t + gap.later)


@pytest.mark.parametrize("ratio", [8, 4096])
def test_rearm_after_record_closed_at_gap(ratio):
    # the old segment has 12 outputs, the new one 60, and the HOLD lasts 40 clocks
    pre, post = 8, 8
    reach = 18 * ratio - 13
    before = clocks_for(ratio, 12)
    start = before + 40
    words = noise_words(8 * (start + clocks_for(ratio, 60)), 42)
    segments = [system.Segment(0, before, ratio), system.Segment(start, start + clocks_for(ratio, 60), ratio)]
    last = (8 * (before - 1) - 1 - reach) // ratio
    j0 = -(-(8 * start + 8 + reach) // ratio)
    closed = (last - 2) * ratio
    early = (j0 + record.REARM_OUTPUTS - 1 + pre) * ratio
    ready = (j0 + record.REARM_OUTPUTS + pre) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[closed, early, ready], pre=pre, post=post,
                      records=None, segments=segments)
    assert (acquisition.segments[0].j0 + len(acquisition.segments[0].out) - 1, acquisition.segments[1].j0) \
        == (last, j0)
    entries = [ints(item.entry) for item in acquisition.records]
    assert [entry[2] for entry in entries] == [closed, ready]
    assert flag(entries[0], 5) and entries[0][7] == pre + 3
    assert entries[1][1] == record.CLOSED | (ratio.bit_length() - 1) << 8
    assert entries[1][4] == j0 + record.REARM_OUTPUTS and entries[1][7] == pre + post
    size = record.region_size(pre, post)
    assert entries[1][9] == entries[1][11] == size


class Empty:
    """A segment with no outputs between two HOLD gaps, at PRE 8 and POST 16.

    Its window runs from its first y sample (4,328) to the first after the next gap (4,808),
    and its first output would be 558, so triggers from 4,528 on take a record.
    """
    pre, post = 8, 16
    reach = 18 * 8 - 13

    def __init__(self):
        self.words = noise_words(8 * 1000, 43)
        self.segments = [system.Segment(0, 500, 8), system.Segment(540, 560, 8), system.Segment(600, 1000, 8)]
        self.old = expected_outputs(self.words, 0, 8, 0, 500)
        self.new = expected_outputs(self.words, 0, 8, 600, 1000)
        self.y_first = 8 * 540 + 8
        self.y_next = 8 * 600 + 8
        self.j0 = -(-(self.y_first + self.reach) // 8)
        self.size = record.region_size(self.pre, self.post)

    def run(self, triggers):
        return run(self.words, t0=0, ratio=8, software=triggers, pre=self.pre, post=self.post, records=None,
                   segments=self.segments)


def test_segment_without_outputs_has_its_own_window():
    empty = Empty()
    acquisition = empty.run([])
    assert len(acquisition.segments[1].out) == 0 and len(acquisition.segments[1].y) == 144
    assert acquisition.segments[1].j0 == empty.j0 == 558
    assert (empty.y_first, empty.y_next) == (4328, 4808)

    # before the segment's first output with j_first, in its samples and in the gap after it
    for t in (empty.y_first, empty.y_first + 144, 8 * (empty.j0 + empty.pre) - 1):
        assert empty.run([t]).records == []


@pytest.mark.parametrize("j_first,lead,address", [(566, 42, 4), (571, 44, 6), (572, 45, 0), (592, 55, 0)])
def test_segment_without_outputs_takes_empty_record(j_first, lead, address):
    # the region keeps the words written before the gap, so word 9 follows the last of them
    # unless the word of j_first lies S or more words ahead
    empty = Empty()
    t = 8 * (j_first + empty.pre) + 7
    assert empty.j0 <= j_first and t < empty.y_next
    assert j_first // 2 - max(empty.old) // 2 == lead
    assert address == (0 if lead >= empty.size else (j_first // 2 - min(empty.old) // 2) % empty.size)
    acquisition = empty.run([empty.y_first, t])
    assert len(acquisition.records) == 1
    entry, data, signature = readout(acquisition.records[0])
    assert entry[1] == record.CLOSED | record.TRUNCATED | 3 << 8
    assert entry[2:9] == [t, 0, j_first, 0, empty.pre, 0, empty.pre + empty.post]
    assert entry[9:13] == [address, 0, 0, empty.size]
    assert data == [] and signature == 0


def test_segment_without_outputs_after_rearm_with_nothing_written():
    # the record before the gap re-arms past the last output, so the new region is empty
    empty = Empty()
    first = 440
    assert first + empty.pre + empty.post - 1 <= max(empty.old) < first + empty.pre + empty.post + record.REARM_OUTPUTS
    t = 8 * (566 + empty.pre)
    acquisition = empty.run([8 * (first + empty.pre), t])
    entries = [ints(item.entry) for item in acquisition.records]
    assert [entry[2] for entry in entries] == [8 * (first + empty.pre), t]
    assert entries[0][7] == empty.pre + empty.post and entries[1][7] == 0 and flag(entries[1], 5)
    assert entries[1][9] == entries[1][11] == empty.size


def test_segment_without_outputs_after_flush():
    # after a flush the next words follow those before it, so j_first lies where its word
    # would follow the last word of the segment before the flush
    words = noise_words(8 * 1000, 43)
    segments = [system.Segment(0, 500, 8), system.Segment(500, 520, 8), system.Segment(600, 1000, 8)]
    old = expected_outputs(words, 0, 8, 0, 500)
    pre, post = 8, 16
    size = record.region_size(pre, post)
    j_first = 518
    t = 8 * (j_first + pre) + 7
    assert j_first // 2 - max(old) // 2 < size and (j_first // 2 - min(old) // 2) % size == 25
    acquisition = run(words, t0=0, ratio=8, software=[t], pre=pre, post=post, records=None, segments=segments)
    assert len(acquisition.segments[1].out) == 0 and acquisition.segments[1].j0 == j_first
    assert len(acquisition.records) == 1
    entry = ints(acquisition.records[0].entry)
    assert entry[1] == record.CLOSED | record.TRUNCATED | 3 << 8
    assert entry[4] == j_first and entry[7] == 0
    assert entry[11] == 0 and entry[9] == 25


def test_rearm_after_empty_record_of_segment_without_outputs():
    empty = Empty()
    j0 = min(empty.new)
    t = 8 * (empty.j0 + empty.pre)
    early = 8 * (j0 + record.REARM_OUTPUTS - 1 + empty.pre)
    ready = 8 * (j0 + record.REARM_OUTPUTS + empty.pre)
    acquisition = empty.run([t, early, ready])
    entries = [ints(item.entry) for item in acquisition.records]
    assert [entry[2] for entry in entries] == [t, ready]
    assert entries[1][1] == record.CLOSED | 3 << 8 and entries[1][7] == empty.pre + empty.post
    assert entries[1][9] == entries[1][11] == empty.size


def stop_case():
    ratio, pre, post = 8, 4, 40
    words = noise_words(8 * clocks_for(ratio, 120), 13)
    outputs = expected_outputs(words, 0, ratio)
    j_trig = min(outputs) + 20
    stop = (j_trig + 10) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[j_trig * ratio], pre=pre, post=post, stop=stop)
    return acquisition, outputs, j_trig - pre


def test_stop_in_post_trigger_truncates():
    acquisition, _, _ = stop_case()
    entry = ints(acquisition.records[0].entry)
    assert flag(entry, 0) and flag(entry, 5) and not flag(entry, 1)
    assert acquisition.stopped

    # outputs centred before the stop count as written
    assert entry[7] == 4 + 10
    assert entry[8] == 44


def test_truncated_record_readout():
    acquisition, outputs, j_first = stop_case()
    entry, data, signature = readout(acquisition.records[0])
    check_data(data, outputs, j_first, 14, 44)
    assert signature == crc32_bits(data, 32)
    assert entry[10] == 0


def ratio_change_case():
    pre, post = 4, 40
    first = clocks_for(8, 60)
    second = clocks_for(16, 60)
    words = noise_words(8 * (first + second), 14)
    segments = [system.Segment(0, first, 8), system.Segment(first, first + second, 16)]
    old = expected_outputs(words, 0, 8, 0, first)
    new = expected_outputs(words, 0, 16, first, first + second)
    j_trig = max(old) - 10
    later = (min(new) + pre + 3) * 16
    acquisition = run(words, t0=0, ratio=8, software=[j_trig * 8, later], pre=pre, post=post, records=None,
                      segments=segments)
    return acquisition, old, new, j_trig - pre, later


def test_ratio_change_truncates():
    acquisition, _, _, _, _ = ratio_change_case()
    entry = ints(acquisition.records[0].entry)
    assert flag(entry, 0) and flag(entry, 5) and not flag(entry, 1)
    assert entry[7] == 4 + 11
    assert (entry[1] >> 8) & 0xF == 3


def test_ratio_change_rearms_at_new_ratio():
    acquisition, _, new, _, later = ratio_change_case()
    assert len(acquisition.records) == 2
    entry, data, signature = readout(acquisition.records[1])
    assert entry[2] == later
    assert (entry[1] >> 8) & 0xF == 4
    assert not flag(entry, 5)
    check_data(data, new, later // 16 - 4, 44, 44)
    assert signature == crc32_bits(data, 32)
    assert entry[10] == 0


def test_ratio_change_record_readout():
    acquisition, old, _, j_first, _ = ratio_change_case()
    entry, data, signature = readout(acquisition.records[0])
    check_data(data, old, j_first, 15, 44)
    assert signature == crc32_bits(data, 32)
    assert entry[10] == 0


def test_overrange_flag():
    ratio = 8
    words = noise_words(8 * clocks_for(ratio, 120), 15)
    j0 = min(expected_outputs(words, 0, ratio))
    t = (j0 + 60) * ratio
    marked = words.copy()
    marked[t] |= 0x4000
    acquisition = run(marked, t0=0, ratio=ratio, software=[t], pre=4, post=4)
    assert flag(ints(acquisition.records[0].entry), 4)

    far = words.copy()
    far[8 * 2] |= 0x4000
    far[-4] |= 0x4000
    acquisition = run(far, t0=0, ratio=ratio, software=[t], pre=4, post=4)
    assert not flag(ints(acquisition.records[0].entry), 4)


@pytest.mark.parametrize("t0", [(1 << 32) - 4096 * 2, (1 << 35) - 4096 * 2])
def test_timestamps_across_32_bits(t0):
    ratio, pre, post = 8, 4, 8
    words = noise_words(8 * clocks_for(ratio, 2200), 16)
    reference = run(words, t0=4096, ratio=ratio, software=[4096 + 8 * 1100], pre=pre, post=post)
    shifted = run(words, t0=t0, ratio=ratio, software=[t0 + 8 * 1100], pre=pre, post=post)
    base, base_data, base_signature = readout(reference.records[0])
    entry, data, signature = readout(shifted.records[0])
    t = t0 + 8 * 1100
    j_first = t // ratio - pre
    assert (entry[2], entry[3]) == (t & MASK32, t >> 32)
    assert (entry[4], entry[5]) == (j_first & MASK32, j_first >> 32)
    assert entry[6:9] == base[6:9]
    assert data == base_data
    assert signature == base_signature
    assert entry[10:] == base[10:]


def test_stage_crc_windows():
    ratio = 16
    t0 = 4096
    words = noise_words(8 * clocks_for(ratio, 40), 17)
    acquisition = run(words, t0=t0, ratio=ratio, records=0)
    y_first, y, j0, out = segment_outputs(words, t0, 0, len(words) // 8, ratio, *SIDES)

    start = t0 + 100
    assert acquisition.crc("capture", start, 50)[0][1] == crc32_bits(ints(words[100:150]), 16)
    assert acquisition.crc("lookup", start, 50)[0][1] == \
        crc32_bits([(int(w) & 0x3FFF) << 2 for w in words[100:150]], 16)
    offset = start - y_first
    assert acquisition.crc("correction", start, 64)[0][1] == \
        crc32_bits([v & 0x1FFFF for v in y[offset:offset + 64]], 17)

    start = (j0 + 3) * ratio - 5
    window = acquisition.crc("cascade", start, 10)[0]
    assert int(window[0]) == (j0 + 3) * ratio
    assert window[1] == crc32_bits([v & 0xFFFF for v in out[3:13]], 16)

    windows = acquisition.crc("capture", t0 + 64, 16, 256)
    assert [int(first) for first, _ in windows][:3] == [t0 + 64, t0 + 320, t0 + 576]


def test_a_or_b_takes_earlier_event():
    ratio = 8
    words = np.full(8 * clocks_for(ratio, 120), level_word(-20000))
    t_a = 8 * 60 + 5
    t_b = 8 * 60 + 2
    words[t_b:t_b + 2] = level_word(-8000)
    words[t_a:t_a + 4] = level_word(20000)
    unit_a = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    unit_b = trigger.TriggerSettings(mode=trigger.WINDOW, polarity=0, low=-10000, high=5000)
    acquisition = run(words, t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b, source=trigger.A_OR_B,
                      pre=2, post=2)
    entry = ints(acquisition.records[0].entry)
    assert entry[2] == t_b
    assert (entry[1] >> 16) & 7 == trigger.A_OR_B

    acquisition = run(words, t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b, source=trigger.UNIT_B,
                      pre=2, post=2)
    assert int(acquisition.records[0].entry[2]) == t_b
    acquisition = run(words, t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b, source=trigger.UNIT_A,
                      pre=2, post=2)
    assert int(acquisition.records[0].entry[2]) == t_a


def test_memory_stream_pairs_and_crc():
    ratio = 8
    words = noise_words(8 * clocks_for(ratio, 120), 18)
    outputs = expected_outputs(words, 0, ratio)
    j0 = min(outputs)
    acquisition = run(words, t0=0, ratio=ratio, software=[(j0 + 60) * ratio], pre=40, post=20)
    timestamps, values = acquisition.stage("memory")
    timestamps, values = ints(timestamps), ints(values)
    assert len(values) >= 30
    for t, value in zip(timestamps, values):
        assert t % (2 * ratio) == 0
        j = t // ratio
        assert value == paired_words(outputs, j, 2)[0]

    # window on an even output
    start = timestamps[4]
    window = acquisition.crc("memory", start - 3, 10)[0]
    assert int(window[0]) == start
    assert window[1] == crc32_bits(values[4:14], 32)


def test_record_count_limit():
    ratio = 8
    words = noise_words(8 * clocks_for(ratio, 200), 19)
    j0 = min(expected_outputs(words, 0, ratio))
    triggers = [(j0 + 20 + 50 * k) * ratio for k in range(5)]
    acquisition = run(words, t0=0, ratio=ratio, software=triggers, pre=4, post=4, records=2)
    assert [int(r.entry[2]) for r in acquisition.records] == triggers[:2]
    assert [int(r.entry[0]) for r in acquisition.records] == [0, 1]


def test_rearm_after_gap():
    ratio, pre, post = 8, 4, 4
    words = noise_words(8 * clocks_for(ratio, 200), 23)
    outputs = expected_outputs(words, 0, ratio)
    j0 = min(outputs)
    first = (j0 + 21) * ratio
    j_arm = j0 + 21 - pre + pre + post + record.REARM_OUTPUTS
    j_first = j_arm + 1 - j_arm % 2
    too_early = (j_arm + pre - 1) * ratio
    ready = (j_first + pre) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[first, too_early, ready], pre=pre, post=post,
                      records=2)
    assert [int(r.entry[2]) for r in acquisition.records] == [first, ready]

    # the second region is written from the pair of j_arm on, so word 9 follows from it
    size = record.region_size(pre, post)
    entry = ints(acquisition.records[1].entry)
    assert entry[11] == size
    assert entry[9] == size + (j_first // 2 - j_arm // 2) % size
    # an odd j_first shares its word with output j_first - 1, written only if j_arm is even
    _, data, _ = readout(acquisition.records[1])
    assert data[0] & 0xFFFF == (outputs[j_first - 1] & 0xFFFF if j_first - 1 >= j_arm else 0)


def test_memory_reset_closes_record_lost():
    ratio, pre, post = 8, 4, 40
    words = noise_words(8 * clocks_for(ratio, 200), 24)
    j0 = min(expected_outputs(words, 0, ratio))
    t = (j0 + 20) * ratio
    reset = (j0 + 30) * ratio
    acquisition = run(words, t0=0, ratio=ratio, software=[t, (j0 + 150) * ratio], pre=pre, post=post,
                      records=None, memory_reset=reset)
    assert len(acquisition.records) == 1
    entry = ints(acquisition.records[0].entry)
    assert flag(entry, 3) and not flag(entry, 5)
    assert entry[7] == 30 - (20 - pre)
    assert acquisition.stopped and not acquisition.ring_full
    assert record.parse_packets(ints(acquisition.records[0].packets()))[-1][2] == [0]


def test_memory_reset_before_trigger_drops_record():
    ratio = 8
    words = noise_words(8 * clocks_for(ratio, 200), 25)
    j0 = min(expected_outputs(words, 0, ratio))
    acquisition = run(words, t0=0, ratio=ratio, software=[(j0 + 60) * ratio], pre=4, post=4,
                      memory_reset=(j0 + 40) * ratio)
    assert acquisition.records == [] and acquisition.stopped


def b_after_a_run(marks, **options):
    # marks are (timestamp, level) pulses of four samples on a -20000 base
    ratio = 8
    words = np.full(8 * clocks_for(ratio, 300), level_word(-20000))
    for t, level in marks:
        words[t:t + 4] = level_word(level)
    unit_a = trigger.TriggerSettings(mode=trigger.EDGE, polarity=0, level=0, hyst=100)
    unit_b = trigger.TriggerSettings(mode=trigger.WINDOW, polarity=0, low=-10000, high=5000)
    return run(words, t0=0, ratio=ratio, trigger_a=unit_a, trigger_b=unit_b, source=trigger.B_AFTER_A,
               pre=2, post=2, **options)


def test_b_after_a_sees_earliest_event_of_each_clock():
    # B at lanes 1 and 6 around A at lane 3: only the lane 1 B is seen, and it is too early
    clock = 8 * 60
    acquisition = b_after_a_run([(clock + 1, -8000), (clock + 3, 20000), (clock + 6, -8000)])
    assert ints(acquisition.segments[0].events_a) == [clock + 3]
    assert acquisition.records == []

    acquisition = b_after_a_run([(clock + 1, -8000), (clock + 3, 20000), (clock + 6, -8000),
                                 (clock + 16 + 2, -8000)])
    assert [int(r.entry[2]) for r in acquisition.records] == [clock + 18]


def test_b_after_a_needs_a_new_a_after_rearming():
    start = 8 * 60
    marks = [(start, 20000), (start + 40, -8000), (start + 400, -8000), (start + 800, 20000), (start + 840, -8000)]
    acquisition = b_after_a_run(marks, records=None)
    assert [int(r.entry[2]) for r in acquisition.records] == [start + 40, start + 840]


def crc_case():
    ratio = 8
    first = clocks_for(ratio, 10)
    second = clocks_for(ratio, 10)
    words = noise_words(8 * (first + second + 3), 20)
    segments = [system.Segment(0, first, ratio), system.Segment(first + 3, first + second + 3, ratio)]
    acquisition = run(words, t0=0, ratio=ratio, records=0, segments=segments)
    return acquisition, words, first


def test_crc_window_skips_invalid_clocks():
    acquisition, words, first = crc_case()
    start = 8 * first - 20
    valid = list(range(start, 8 * first)) + list(range(8 * (first + 3), 8 * (first + 3) + 30))
    window = acquisition.crc("capture", start, 50)[0]
    assert int(window[0]) == start
    assert window[1] == crc32_bits([int(words[t]) for t in valid], 16)

    timestamps, values = acquisition.stage("correction")
    timestamps = ints(timestamps)
    gap = [t for t in range(timestamps[0], timestamps[-1]) if t not in set(timestamps)]
    assert gap
    start = gap[0] - 10
    index = timestamps.index(start)
    window = acquisition.crc("correction", start, 40)[0]
    assert window[1] == crc32_bits([int(v) & 0x1FFFF for v in values[index:index + 40]], 17)


def test_crc_short_lengths():
    # LENGTH below 1 takes 1 sample at every stage
    acquisition, words, _ = crc_case()
    for length in (0, 1):
        window = acquisition.crc("capture", 64, length)[0]
        assert window[1] == crc32_bits([int(words[64])], 16)
    timestamps, values = acquisition.stage("cascade")
    window = acquisition.crc("cascade", int(timestamps[2]), 0)[0]
    assert window[1] == crc32_bits([int(values[2]) & 0xFFFF], 16)


def test_crc_start_inside_previous_window_is_not_lost():
    # the second start falls inside the first window, which ends in the clock at 112, and
    # opens the next window at the eighth clock after it
    acquisition, _, _ = crc_case()
    windows = acquisition.crc("capture", 100, 20, 15)
    first_timestamps = [int(first) for first, _ in windows]
    assert first_timestamps[0] == 100
    assert first_timestamps[1] == 176


def flush_end_case(pre, offsets, dropped=48, records=1):
    """A host flush at R = 8 with the next segment 12 clocks on, as the image leaves it.

    The old segment's y samples end at the flush point Z, and the outputs whose support
    ends within the last `dropped` outputs before Z/8 are discarded in the cascade.
    """
    ratio, post = 8, 64
    first = clocks_for(ratio, 200)
    words = noise_words(16 * first, 21)
    z = 8 * (first - 1)
    last = z // 8 - dropped
    segments = [system.Segment(0, first, ratio, flushed=True, last_output=last),
                system.Segment(first + 11, 2 * first, ratio)]
    software = [z + offset for offset in offsets]
    acquisition = run(words, t0=0, ratio=ratio, software=software, pre=pre, post=post, records=records,
                      segments=segments)
    return acquisition, expected_outputs(words, 0, ratio, 0, first), z, last


@pytest.mark.parametrize("pre", [8, 64])
@pytest.mark.parametrize("offset", [-600, -400, -250, -104, -8, -1])
def test_flush_end_trigger_takes_outputs_to_last(pre, offset):
    acquisition, outputs, z, last = flush_end_case(pre, [offset])
    t = z + offset
    j_first = t // 8 - pre
    valid = min(pre + 64, max(0, last + 1 - j_first))
    assert len(acquisition.records) == 1
    entry, data, _ = readout(acquisition.records[0])
    assert entry[2] == t and entry[7] == valid
    assert flag(entry, 0) and flag(entry, 5) and not flag(entry, 1)
    check_data(data, outputs, j_first, valid, pre + 64)
    assert last in outputs and max(acquisition.segments[0].j0 + len(acquisition.segments[0].out) - 1, 0) == last


@pytest.mark.parametrize("offset", [0, 8, 95])
def test_flush_end_trigger_at_or_after_z_ignored(offset):
    acquisition, _, _, _ = flush_end_case(64, [offset])
    assert acquisition.records == []


def test_flush_end_is_no_gap():
    # a flushed segment keeps its window although the next starts later
    acquisition, _, z, _ = flush_end_case(64, [-8, 40], records=2)
    assert [int(item.entry[2]) for item in acquisition.records] == [z - 8]


def test_flush_end_open_record_counts_every_output():
    pre = 8
    acquisition, outputs, z, last = flush_end_case(pre, [-8 * 100])
    entry, data, _ = readout(acquisition.records[0])
    j_first = (z - 800) // 8 - pre
    assert entry[7] == last + 1 - j_first == 100 - 48 + 1 + pre
    check_data(data, outputs, j_first, entry[7], pre + 64)


def test_last_output_beyond_segment_refused():
    words = noise_words(16 * 200, 3)
    with pytest.raises(ValueError):
        run(words, t0=0, segments=[system.Segment(0, 200, 8, flushed=True, last_output=10 ** 6)])
