from dataclasses import dataclass, field, replace
from typing import Optional, Sequence

import numpy as np

from . import capture, cascade, correct, lookup, record, trigger
from .crc import FULL_RATE, WIDTHS, windows

LANES = 8
TS_PRESET_MASK = ((1 << 64) - 1) & ~0xFFF


@dataclass
class Segment:
    """Valid DSP clocks [start, stop) of one segment, counted from the first clock of the input.

    A segment ends at a flush: a host flush command, a ratio change or a slice fault
    (fault_mask set, good_ts the last full-rate sample covered by a passed check). Segments
    that touch are parted by a flush. A later start without a fault or a ratio change is a
    gap in validity without a flush, as a HOLD leaves, and the record engine treats the
    next segment as it does after a flush, except for the triggers inside the gap (see the
    record engine).

    The y samples end before timestamp t0 + LANES * (stop - 1), which at a flush is the
    first y sample that the flush drops. The clocks that the flush drops part the segment
    from the next one, so flushed marks a segment that ends at a flush of its own although
    the next starts later. The flush also discards the outputs in flight in the cascade, and
    last_output, when given, is the last output that reaches the record engine.
    """
    start: int
    stop: int
    ratio: int = 8
    fault_mask: int = 0
    good_ts: Optional[int] = None
    flushed: bool = False
    last_output: Optional[int] = None


@dataclass
class Settings:
    """Register settings of one acquisition.

    t0 is the timestamp of the first input clock (lane 0). With ts_preset set, numbering
    starts instead at slice 0's first marker, which is given TS_PRESET with its low 12 bits
    cleared, as after a DSP reset and a realign.
    """
    t0: int = 0
    ts_preset: Optional[int] = None
    tables: Optional[Sequence] = None
    offsets: Sequence = (0, 0, 0, 0)
    coefficients: Optional[np.ndarray] = None
    ratio: int = 8
    trigger_a: trigger.TriggerSettings = field(default_factory=trigger.TriggerSettings)
    trigger_b: trigger.TriggerSettings = field(default_factory=trigger.TriggerSettings)
    source: int = trigger.SOFTWARE
    holdoff: int = 0
    software: Sequence = ()
    external: Sequence = ()
    pre: int = 16
    post: int = 16
    records: Optional[int] = 1
    arm: Optional[int] = None
    stop: Optional[int] = None
    memory_reset: Optional[int] = None
    ring_words: int = 1 << 25
    ring_base: int = 0
    directory_entries: int = 128


@dataclass
class SegmentResult:
    segment: Segment
    x_first: int
    x: np.ndarray
    y_first: int
    y: np.ndarray
    j0: int
    out: np.ndarray
    events_a: np.ndarray
    events_b: np.ndarray


@dataclass
class Record:
    """A closed record: its 16 entry words and the data words read out.

    The first known_words of words are fixed by the rules. In a record closed short of its
    allocation, the upper half of a last word beyond them may hold a later output or zero.
    """
    entry: list
    words: np.ndarray
    known_words: int
    complete: bool
    ratio: int

    @property
    def lost(self):
        return bool(self.entry[1] & record.LOST)

    @property
    def crc(self):
        """CRC-32 that the record's end packet carries."""
        return 0 if self.lost else record.record_crc(self.words)

    def packets(self):
        """Readout words of the record. A lost record is its header and end packet only."""
        return record.packets(self.entry, self.words, lost=self.lost)


@dataclass
class Acquisition:
    settings: Settings
    segments: list
    records: list
    pending: Optional[dict]
    ring_full: bool
    stopped: bool
    full_words: np.ndarray
    corr: np.ndarray
    memory: tuple
    suspect: tuple = (0, 0)

    def stage(self, name):
        """(timestamps, values) of the valid samples of a stage, in order."""
        if name == "memory":
            return self.memory
        stamps, values = [], []
        for result in self.segments:
            if name in ("capture", "lookup"):
                low = result.x_first - self.settings.t0
                source = self.full_words if name == "capture" else self.corr
                values.append(source[low:low + len(result.x)])
                stamps.append(result.x_first + np.arange(len(result.x)))
            elif name == "correction":
                values.append(result.y)
                stamps.append(result.y_first + np.arange(len(result.y)))
            elif name == "cascade":
                values.append(result.out)
                stamps.append((result.j0 + np.arange(len(result.out))) * result.segment.ratio)
            else:
                raise ValueError(f"no model of the {name} stage stream")
        if not values:
            return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
        return np.concatenate(stamps).astype(np.int64), np.concatenate(values).astype(np.int64)

    def memory_reset(self, fully_read, sent=0):
        """Memory reset after the acquisition has ended, with records [0, fully_read) read out.

        Every later record is marked lost (flag bit 3), and its other directory words keep
        their values. sent is the number of words of record fully_read's packets that had
        gone out when the reset came. Returns the readout from that record's first word on:
        its packets cut short and completed, then every lost record as header and end packet.
        """
        lost = self.records[fully_read:]
        if not lost:
            return []
        stream = record.interrupted_packets(lost[0].entry, lost[0].words, sent, lost=lost[0].lost)
        for item in lost:
            item.entry[1] |= record.LOST
        for item in lost[1:]:
            stream += item.packets()
        return stream

    def crc(self, name, start, length, period=0):
        """Stage CRC windows [(first timestamp, crc)] for CRC_START, CRC_LENGTH and CRC_PERIOD."""
        stamps, values = self.stage(name)
        return windows(stamps, values, WIDTHS[name], start, length, period, full_rate=name in FULL_RATE)


def _held(earlier, later):
    """Whether a gap without a flush parts two segments."""
    return later.start > earlier.stop and not (earlier.fault_mask or earlier.flushed) and later.ratio == earlier.ratio


def _segment_results(settings, corr, clocks, segments):
    coefficients = settings.coefficients if settings.coefficients is not None else correct.default_coefficients()
    results = []
    for segment in segments:
        if not 0 <= segment.start <= segment.stop <= clocks:
            raise ValueError(f"segment {segment} lies outside the {clocks} clocks of input")
        x_first = settings.t0 + LANES * segment.start
        x = correct.merge_stream(corr[LANES * segment.start:LANES * segment.stop], x_first, settings.offsets)
        y_first = x_first + LANES
        y_count = max(0, LANES * (segment.stop - segment.start - 2))
        _, y = correct.fir(x, x_first, coefficients)
        y = y[LANES - 3:LANES - 3 + y_count]
        j0, out = cascade.decimate(y, y_first, segment.ratio)
        if segment.last_output is not None:
            if segment.last_output >= j0 + len(out):
                raise ValueError(f"segment {segment} has no output {segment.last_output}")
            out = out[:max(0, segment.last_output + 1 - j0)]
        results.append(SegmentResult(segment, x_first, x, y_first, y, j0, out,
                                     trigger.detect(settings.trigger_a, y_first, y),
                                     trigger.detect(settings.trigger_b, y_first, y)))
    return results


class _Engine:
    """Record engine over the segments, in timestamp order.

    Rules that the model adds to the record format:
    an output j counts as written since arming when j * R is at or after the arming
    timestamp and j lies in the current segment; a trigger is accepted when j_trig - PRE is
    such an output; after a record that ends normally the next arming is at output
    j_first + PRE + POST + REARM_OUTPUTS; a flush or a gap between segments re-arms at the
    next segment and a STOP ends writing before the first output at or after it. A fault
    closes an open record with the fault flag, and a STOP, a host flush, a ratio change or a
    gap closes it with the truncated flag.

    Every segment takes the triggers of its own window of timestamps. A segment that ends
    at a flush has the window from its first y sample up to the first y sample that the
    flush drops, and a record of it ends with the last output that reached the engine, so a
    record open at the flush, or one whose trigger reaches the engine after it, counts the
    outputs from j_first to that one (none when j_first lies after it). A segment that ends at a
    gap has the window from its first y sample up to the first y sample after the gap, so
    the gap belongs to the segment before it. A segment with no outputs has its window as
    well. A trigger is judged against the segment of its window wherever it reaches the
    engine. It is accepted when its j_first lies at or after both the segment's first
    output and the arming output, even if it reaches the engine before that first output,
    and never when j_first lies before the segment's first output. A record still open at
    a gap is closed there with the truncated flag. Its valid length counts the outputs of
    its segment from j_first, and it is 0 when j_first lies beyond the last of them, as in
    a segment with no outputs. The engine sees the gap with the first output after it, j0,
    and after a record closed at the gap the next region is armed at output
    j0 + REARM_OUTPUTS.

    A memory reset (settings.memory_reset, the timestamp from which the engine sees the
    memory down) ends the acquisition as a STOP does, but the open record after its trigger
    is closed with the lost flag, and one before its trigger is dropped. The next
    acquisition starts the ring again at address 0.

    Each record takes a region of S = PRE/2 + POST/2 + 1 + 32 words at the allocation
    pointer, and the next region follows it, modulo the ring size. Nothing is read out while
    the model acquires, so a record starts only while S words of the ring and a directory
    entry are still unused, otherwise acquisition stops with the ring-full flag. Words are
    written circularly into the region from its base, beginning with the pair of the first
    output since arming. After a flush or a gap the next segment's words follow the last
    word written, so the region holds the newest S words since it was taken. Word 9 is the
    address at which the word of j_first lies, or would follow the last word written by
    its segment (by the segments before it when its segment wrote nothing to the region),
    counting the word distance from that last word. It is the base instead when that word
    lies S or more words ahead of the last word written, or when nothing was written to the
    region since it was taken. The leading half word
    holds output j_first - 1 when it was written since arming, and the trailing half word
    is zero. Words never written read as zero. The words read out cover the valid outputs
    only, none for a valid length of 0, and the end packet carries their CRC.
    """

    def __init__(self, settings, overrange):
        self.settings = settings
        self.overrange = np.concatenate(([0], np.cumsum(overrange)))
        self.allocation = record.region_size(settings.pre, settings.post)
        self.sequence = 0
        self.remaining = settings.records
        self.t_arm = settings.t0 if settings.arm is None else settings.arm
        self.used = 0
        self.base = settings.ring_base
        self.holdoff_until = None
        self.records = []
        self.meta = []
        self.writes = []
        self.pending = None
        self.ring_full = False
        self.stopped = False
        self.armed = False
        self.suspect = (0, 0)
        self.closed_by_fault = None
        self.closed_at_gap = None
        self.fill = None
        self._arm()

    def _arm(self):
        if self.remaining is not None and self.remaining <= 0:
            self.armed = False
            return
        full = len(self.records) >= self.settings.directory_entries
        if full or self.used + self.allocation > self.settings.ring_words:
            self.ring_full = True
            self.stopped = True
            self.armed = False
            return
        self.armed = True

    @staticmethod
    def _windows(results):
        """Trigger timestamps [low, high) that each segment takes, and the first output after its gap.

        The first output after a gap is that of the first later segment with outputs, and
        None when a flush or the end of the input comes before it.
        """
        windows = [[result.y_first, result.y_first + len(result.y), None] for result in results]
        for index, later in enumerate(results[1:]):
            if _held(results[index].segment, later.segment):
                windows[index][1] = later.y_first
        for index in range(len(results)):
            later = index + 1
            while later < len(results) and _held(results[later - 1].segment, results[later].segment):
                if len(results[later].out):
                    windows[index][2] = results[later].j0
                    break
                later += 1
        return windows

    def _candidates(self, results, low, high):
        """Candidate triggers of one window, and the unit A events in it."""
        settings = self.settings
        listed = settings.software if settings.source == trigger.SOFTWARE else \
            settings.external if settings.source == trigger.EXTERNAL else ()
        inside = [int(t) for t in listed if low <= t < high]

        def window_events(name):
            events = [np.asarray(getattr(result, name), dtype=np.int64) for result in results]
            events = np.concatenate(events) if events else np.zeros(0, dtype=np.int64)
            return events[(events >= low) & (events < high)]

        a_events = window_events("events_a")
        candidates = trigger.combine(settings.source, a_events, window_events("events_b"),
                                     software=inside, external=inside)
        return candidates, a_events

    def _has_overrange(self, first, last):
        low = min(max(0, first - self.settings.t0), len(self.overrange) - 1)
        high = min(max(low, last - self.settings.t0), len(self.overrange) - 1)
        return bool(self.overrange[high] - self.overrange[low])

    @property
    def halt(self):
        """Timestamp at which writing ends, from a STOP or a memory reset, and whether it is the reset."""
        times = [(t, lost) for t, lost in ((self.settings.stop, False), (self.settings.memory_reset, True))
                 if t is not None]
        return min(times) if times else (None, False)

    def run(self, results, clocks):
        settings = self.settings
        halt, _ = self.halt
        windows = self._windows(results)
        for index, result in enumerate(results):
            self.closed_by_fault = None
            self.closed_at_gap = None
            low, high, gap_next = windows[index]
            if self.stopped or not self.armed:
                if result.segment.fault_mask:
                    self._mark_suspect(result.segment.good_ts)
                continue
            segment, ratio = result.segment, result.segment.ratio
            j_high = result.j0 + len(result.out) - 1
            segment_end = settings.t0 + LANES * segment.stop
            end_of_data = index == len(results) - 1 and segment.stop == clocks and not segment.fault_mask
            j_limit = j_high
            if halt is not None:
                j_limit = min(j_limit, -(-halt // ratio) - 1)
            j_arm = max(-(-self.t_arm // ratio), result.j0)
            origin = 0 if self.fill is None else (self.fill[1] + 1) % self.allocation
            period_open = True
            candidates, a_events = self._candidates(results, low, high)
            for t, source in candidates:
                if halt is not None and t >= halt:
                    break
                if t < self.t_arm or (self.holdoff_until is not None and t < self.holdoff_until):
                    continue
                if source == trigger.B_AFTER_A:
                    if np.searchsorted(a_events, self.t_arm) >= np.searchsorted(a_events, t):
                        continue
                j_trig = t // ratio
                j_first = j_trig - settings.pre
                if j_first < j_arm:
                    continue
                self.holdoff_until = t + settings.holdoff
                closed, last_written = self._record(result, t, source, j_arm, j_trig, j_first,
                                                    segment_end, end_of_data, gap_next, origin)
                self.writes.append((result, j_arm, last_written))
                if not closed:
                    period_open = False
                    break
                j_arm = j_first + settings.pre + settings.post + record.REARM_OUTPUTS
                self.t_arm = j_arm * ratio
                origin = 0
                if not self.armed:
                    period_open = False
                    break
            if period_open and self.armed:
                self.writes.append((result, j_arm, j_limit))

            # last word written to the region and its offset
            if period_open and self.armed and j_limit >= j_arm:
                self.fill = (j_limit // 2, (origin + j_limit // 2 - j_arm // 2) % self.allocation)

            if segment.fault_mask:
                self._mark_suspect(segment.good_ts)
            if not end_of_data and self.t_arm < segment_end:
                self.t_arm = segment_end
            if self.closed_at_gap is not None and self.armed:
                self.t_arm = self.closed_at_gap * ratio
            if halt is not None and halt <= segment_end:
                self.stopped = True
        return self

    def _record(self, result, t, source, j_arm, j_trig, j_first, segment_end, end_of_data, gap_next=None,
                origin=0):
        """Open and close one record. Returns (closed normally, last output written).

        gap_next is the first output after the gap that ends the segment, None at a flush.
        origin is the offset in the region of the word of j_arm.
        """
        settings = self.settings
        segment, ratio = result.segment, result.segment.ratio
        j_high = result.j0 + len(result.out) - 1
        allocated = settings.pre + settings.post
        j_end = j_first + allocated
        written_end = min(j_end, j_high + 1)
        stopped = False
        halt, lost = self.halt
        if halt is not None and halt <= segment_end:
            j_stop = -(-halt // ratio)
            if j_stop < written_end:
                stopped = True
                written_end = j_stop
        if written_end < j_end and end_of_data and not stopped:
            self.pending = {"t": t, "j_trig": j_trig, "j_first": j_first, "ratio": ratio,
                            "source": source, "sequence": self.sequence}
            return False, written_end - 1

        flushed = written_end < j_end and not stopped
        fault = flushed and bool(segment.fault_mask)
        lost = stopped and lost
        truncated = (stopped and not lost) or (flushed and not fault)
        valid_end = written_end
        if fault and segment.good_ts is not None:
            reach = cascade.support(ratio) + 3
            valid_end = min(valid_end, (segment.good_ts - reach) // ratio + 1)
        valid = max(0, valid_end - j_first)

        available = max(j_arm, j_first - 1)
        low, high = available - result.j0, written_end - result.j0
        words = record.record_words(result.out[low:max(high, low)], available, j_first, valid)
        complete = valid == allocated
        known = len(words) if complete else max(0, (j_first + valid) // 2 - j_first // 2)

        # the last word that the segment wrote, or the segments before it
        last = written_end - 1
        if len(result.out) and last >= j_arm:
            last_word = (last // 2, (origin + last // 2 - j_arm // 2) % self.allocation)
        else:
            last_word = self.fill
        if last_word is None or j_first // 2 - last_word[0] >= self.allocation:
            address = self.base
        else:
            lead = j_first // 2 - last_word[0]
            address = (self.base + (last_word[1] + lead) % self.allocation) % settings.ring_words
        flag_word = record.flags(closed=True, fault=fault, truncated=truncated, lost=lost,
                                 overrange=self._has_overrange(j_first * ratio, (j_first + valid) * ratio),
                                 log2=cascade.ratio_log2(ratio), source=source,
                                 fault_mask=segment.fault_mask if fault else 0)
        entry = record.directory_entry(self.sequence, flag_word, t, j_first, j_trig, valid, allocated, address,
                                       self.base, self.allocation)
        self.records.append(Record(entry, words, known, complete, ratio))
        self.meta.append((j_first, valid, ratio))
        if fault:
            self.closed_by_fault = self.sequence
        if flushed and gap_next is not None:
            self.closed_at_gap = gap_next + record.REARM_OUTPUTS

        self.sequence += 1
        self.used += self.allocation
        self.base = (self.base + self.allocation) % settings.ring_words
        self.fill = None
        if self.remaining is not None:
            self.remaining -= 1
        if written_end < j_end:
            if stopped:
                self.stopped = True
                self.armed = False
            else:
                self._arm()
            return False, written_end - 1
        self._arm()
        return True, written_end - 1

    def _mark_suspect(self, good_ts):
        """Suspect walk of one fault, newest record first.

        The walk starts below the record that the fault closed, or below the next record
        when none was open, and ends at the first record that does not reach beyond good_ts.
        The range of sequence numbers is kept as the SUSPECT_FIRST and SUSPECT_END registers
        keep it. The model reads nothing out, so its directory holds every record and the
        walk is never cut short by a reused entry.
        """
        if good_ts is None:
            return
        end = self.sequence if self.closed_by_fault is None else self.closed_by_fault
        first = end
        for item, (j_first, valid, ratio) in zip(reversed(self.records), reversed(self.meta)):
            if int(item.entry[0]) >= end:
                continue
            last_sample = (j_first + valid - 1) * ratio + cascade.support(ratio) + 3
            if not valid:
                break
            if last_sample > good_ts:
                item.entry[1] = item.entry[1] | record.SUSPECT
                first = int(item.entry[0])
            else:
                break
        self.suspect = (first, end)


def _write_stream(writes):
    """Words the record engine writes, in order, each with the timestamp of its even output."""
    stamps, words = [], []
    for result, first, last in writes:
        if last < first:
            continue
        low = first - result.j0
        values = record.record_words(result.out[low:last - result.j0 + 1], first, first, last - first + 1)
        pairs = np.arange(first // 2, first // 2 + len(values), dtype=np.int64)
        stamps.append(2 * pairs * result.segment.ratio)
        words.append(values)
    if not words:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    return np.concatenate(stamps), np.concatenate(words)


def _number_from_marker(words, settings):
    markers = np.flatnonzero((words[0] >> 15) & 1)
    if not len(markers):
        raise ValueError("ts_preset needs a marker in the words of slice 0")
    words = words[:, int(markers[0]):]
    words = words[:, :words.shape[1] // 2 * 2]
    return words, replace(settings, t0=int(settings.ts_preset) & TS_PRESET_MASK)


def acquire(words, settings=None, segments=None):
    """Model of the whole path from per-slice converter words to closed records.

    words[s][k] is the word of slice s at full-rate timestamp settings.t0 + 4k + s, with
    settings.t0 a multiple of 8 (lane 0 of a DSP clock) and an even number of words per slice.
    With settings.ts_preset set, the words ahead of slice 0's first marker are dropped (and a
    last odd word of each slice), so the marker lies on lane 0 of the first clock with
    timestamp TS_PRESET. Segment clocks then count from that clock, and the settings of the
    result carry the t0 that follows.
    """
    settings = settings or Settings()
    words = np.asarray(words, dtype=np.int64)
    if settings.ts_preset is not None:
        words, settings = _number_from_marker(words, settings)
    if settings.t0 % LANES:
        raise ValueError("t0 must be lane 0 of a DSP clock (a multiple of 8)")
    full_words = capture.interleave(words)
    clocks = len(full_words) // LANES
    codes, overrange, _ = capture.unpack_word(full_words)
    tables = settings.tables if settings.tables is not None else [lookup.identity_table()] * 4
    corr = np.empty_like(codes)
    for slice_index in range(4):
        corr[slice_index::4] = lookup.apply(tables[slice_index], codes[slice_index::4])
    if settings.pre % 2 or settings.post % 2 or settings.pre + settings.post < 2:
        raise ValueError("PRE and POST must be even with PRE + POST >= 2")
    if segments is None:
        segments = [Segment(0, clocks, settings.ratio)]
    for earlier, later in zip(segments, segments[1:]):
        if later.start < earlier.stop:
            raise ValueError("segments must be in time order without overlap")
    results = _segment_results(settings, corr, clocks, segments)
    engine = _Engine(settings, overrange).run(results, clocks)
    return Acquisition(settings, results, engine.records, engine.pending, engine.ring_full, engine.stopped,
                       full_words, corr, _write_stream(engine.writes), engine.suspect)
