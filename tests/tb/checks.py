import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ellesmere import capture, cascade, correct, crc, lookup, record, trigger  # noqa: E402,F401

FAULT, SUSPECT, LOST, OVERRANGE, TRUNCATED = (record.FAULT, record.SUSPECT, record.LOST,
                                              record.OVERRANGE, record.TRUNCATED)
RING_WORDS = 1 << 25
REGION_MARGIN = 32
REARM_OUTPUTS = record.REARM_OUTPUTS


def region_size(pre, post):
    """Ring region of a record in words, with the half word of an odd j_first and the latency margin."""
    return pre // 2 + post // 2 + 1 + REGION_MARGIN


def read_correction(path):
    """Offsets and coefficient rows of a correction file in tests/cases."""
    offsets, coefficients = [0] * 4, [[0] * 7 for _ in range(4)]
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = [int(value) for value in line.split()]
            offsets[fields[0]] = fields[1]
            coefficients[fields[0]] = fields[2:9]
    return offsets, np.asarray(coefficients, dtype=np.int64)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_log(path):
    """Lines of a model or testbench log split into fields."""
    if not Path(path).exists():
        return []
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


@dataclass
class Received:
    header: list
    data: list = field(default_factory=list)
    end_crc: int = None
    problems: list = field(default_factory=list)
    packet_sizes: list = field(default_factory=list)


def split_records(words):
    """Record packets of the image-to-host stream, in order.

    Register replies are skipped. They may come between the packets of a record but never
    inside a packet, where their words would be taken as payload and break the record.
    """
    records, problems = [], []
    current = None
    position = 0
    while position < len(words):
        word = words[position]
        kind, tag, count = word >> 24, (word >> 16) & 0xFF, word & 0xFFFF
        payload = words[position + 1:position + 1 + count]
        if len(payload) != count:
            problems.append(f"stream ends inside a packet of type {kind:#04x} at word {position}")
            break
        if kind == record.HEADER:
            resent = (current is not None and len(payload) > 1 and payload[0] == current.header[0]
                      and payload[1] & LOST)
            if current is not None and not resent:
                current.problems.append("header without an end packet before it")
                records.append(current)
            if count != record.ENTRY_WORDS:
                problems.append(f"record header of {count} words at word {position}")
            current = Received(list(payload))
            if tag != payload[0] & 0xFF:
                current.problems.append(f"header tag {tag:#04x} is not the sequence number's low byte")
        elif kind in (record.DATA, record.END):
            if current is None:
                problems.append(f"packet type {kind:#04x} outside a record at word {position}")
            elif tag != current.header[0] & 0xFF:
                current.problems.append(f"packet type {kind:#04x} with tag {tag:#04x}")
            elif kind == record.DATA:
                if count > record.PACKET_WORDS:
                    current.problems.append(f"data packet of {count} words")
                current.data += payload
                current.packet_sizes.append(count)
            else:
                if count != 1:
                    current.problems.append(f"end packet of {count} words")
                current.end_crc = payload[0] if payload else None
                records.append(current)
                current = None
        elif kind in (0x81, 0x82):
            pass
        elif kind == 0xEE:
            problems.append(f"protocol error packet {payload} at word {position}")
        else:
            problems.append(f"unknown packet type {kind:#04x} at word {position}")
        position += 1 + count
    if current is not None:
        problems.append("last record has no end packet")
    return records, problems


class StreamModel:
    """Model outputs of the aligned stream at every ratio asked for.

    codes[s] is slice s's stimulus, slot k at index k mod len; anchors[s] is the slot that
    carries slice s's first aligned marker, which takes timestamp ts_preset + s.
    """

    def __init__(self, codes, anchors, ts_preset, slots, markers, tables=None, offsets=(0, 0, 0, 0),
                 coefficients=None):
        self.ts_preset = ts_preset
        count = slots - (slots % 2)
        words = np.zeros((4, count), dtype=np.int64)
        for s in range(4):
            index = (anchors[s] + np.arange(count)) % len(codes[s])
            words[s] = np.asarray(codes[s], dtype=np.int64)[index] & 0x7FFF
            for slot in markers[s]:
                position = slot - anchors[s]
                if 0 <= position < count:
                    words[s][position] |= 0x8000
        self.words = words
        self.full = capture.interleave(words)
        code, _, _ = capture.unpack_word(self.full)
        tables = tables or [lookup.identity_table()] * 4
        corr = np.empty_like(code)
        for s in range(4):
            corr[s::4] = lookup.apply(tables[s], code[s::4])
        self.corr = corr
        self.x = correct.merge_stream(corr, ts_preset, offsets)
        self.y_first, self.y = correct.fir(self.x, ts_preset, coefficients)
        self.outputs = {}

    def out(self, ratio):
        if ratio not in self.outputs:
            self.outputs[ratio] = cascade.decimate(self.y, self.y_first, ratio)
        return self.outputs[ratio]

    def output(self, ratio, j):
        j0, out = self.out(ratio)
        if j0 <= j < j0 + len(out):
            return int(out[j - j0]) & 0xFFFF
        return None

    def overrange(self, first, end):
        """Whether a converter flagged overrange on a sample with timestamp in [first, end)."""
        low = min(max(0, first - self.ts_preset), len(self.full))
        high = min(max(low, end - self.ts_preset), len(self.full))
        return bool(np.any(self.full[low:high] & 0x4000))


def check_record(index, item, model, expected):
    """Problems with one received record against the model; empty when it matches bit for bit."""
    problems = list(item.problems)
    header = item.header + [0] * (16 - len(item.header))
    flags = header[1]
    ratio = 1 << ((flags >> 8) & 0xF)
    t = header[2] | header[3] << 32
    j_first = header[4] | header[5] << 32
    if j_first & (1 << 63):
        j_first -= 1 << 64
    offset, valid, allocated = header[6], header[7], header[8]

    def problem(text):
        problems.append(f"record {index}: {text}")

    if header[0] != expected.get("sequence", index):
        problem(f"sequence {header[0]}, expected {expected.get('sequence', index)}")
    if ratio != expected["ratio"]:
        problem(f"ratio {ratio}, expected {expected['ratio']}")
    want_flags = 1 | (cascade.ratio_log2(expected["ratio"]) << 8) | (expected.get("source", 0) << 16)
    want_flags |= expected.get("flags", 0)
    # overrange on any sample of the valid outputs, timestamps j_first*R to (j_first + valid)*R - 1
    if model.overrange(j_first * ratio, (j_first + min(valid, allocated)) * ratio):
        want_flags |= OVERRANGE
    if flags & ~expected.get("free_flags", 0) != want_flags & ~expected.get("free_flags", 0):
        problem(f"flags {flags:#010x}, expected {want_flags:#010x}")
    if "t" in expected and t != expected["t"]:
        problem(f"trigger timestamp {t}, expected {expected['t']}")
    if "t_range" in expected and not expected["t_range"][0] <= t <= expected["t_range"][1]:
        problem(f"trigger timestamp {t} outside {expected['t_range']}")
    j_trig = t // ratio
    if offset != expected["pre"] or j_first != j_trig - expected["pre"]:
        problem(f"j_first {j_first} and offset {offset}, expected {j_trig - expected['pre']} and {expected['pre']}")
    if allocated != expected["pre"] + expected["post"]:
        problem(f"allocated length {allocated}, expected {expected['pre'] + expected['post']}")
    if "valid" in expected and valid != expected["valid"]:
        problem(f"valid length {valid}, expected {expected['valid']}")
    if "valid_range" in expected and not expected["valid_range"][0] <= valid <= expected["valid_range"][1]:
        problem(f"valid length {valid} outside {expected['valid_range']}")
    if valid > allocated:
        problem(f"valid length {valid} exceeds the allocated length {allocated}")
    if header[10] != 0:
        problem(f"directory word 10 {header[10]:#010x}, reserved zero")
    base, address, size = header[11], header[9], header[12]
    want_size = region_size(expected["pre"], expected["post"])
    if size != want_size:
        problem(f"region size {size}, expected {want_size}")
    if base >= RING_WORDS or address >= RING_WORDS:
        problem(f"region base {base:#x} or first word address {address:#x} outside the ring")
    elif (address - base) % RING_WORDS >= size:
        problem(f"first word address {address:#x} outside the region of {size} words at {base:#x}")
    elif "rearm" in expected:
        # the region is written from the pair of the re-arming output on
        want_address = (base + (j_first // 2 - expected["rearm"] // 2) % size) % RING_WORDS
        if address != want_address:
            problem(f"first word address {address:#x}, expected {want_address:#x} for re-arming at output "
                    f"{expected['rearm']}")
    if any(header[13:16]):
        problem(f"directory words 13 to 15 not zero: {header[13:16]}")

    # only the valid outputs are read out, in packets of up to 4096 words
    lost = bool(flags & LOST)
    first_word, last_word = record.word_span(j_first, min(valid, allocated))
    want_words = 0 if lost or valid == 0 else last_word - first_word + 1
    if len(item.data) != want_words:
        problem(f"{len(item.data)} data words, expected {want_words}")
    want_packets = [min(record.PACKET_WORDS, want_words - start) for start in range(0, want_words, record.PACKET_WORDS)]
    if item.packet_sizes != want_packets and len(item.data) == want_words:
        problem(f"data packets of {item.packet_sizes} words, expected {want_packets}")
    data_crc = crc.crc32_samples(item.data, 32)
    if item.end_crc != data_crc:
        shown = "missing" if item.end_crc is None else f"{item.end_crc:#010x}"
        problem(f"end packet CRC {shown}, CRC of the data words read {data_crc:#010x}")

    if lost:
        return problems
    # a half outside the valid outputs holds an earlier output or zero, because the
    # point where writing began is not visible at the ports
    for position, word in enumerate(item.data[:want_words]):
        for half in range(2):
            j = 2 * (first_word + position) + half
            value = (word >> (16 * half)) & 0xFFFF
            inside = j_first <= j < j_first + valid
            model_value = model.output(ratio, j)
            if inside and model_value is None:
                problem(f"word {position} half {half}: output {j} lies outside the model's valid outputs")
                return problems
            if inside and value != model_value:
                problem(f"first differing word {position} (output {j}): {word:#010x}, model half {model_value:#06x}")
                return problems
            # a record closed at its acceptance keeps the word written before it
            if (j == j_first + allocated and valid == allocated and value != 0
                    and not (expected.get("closed_at_once") and value == model_value)):
                problem(f"word {position}: upper half after the last output holds {value:#06x}, not zero")
                return problems
            if not inside and value not in (0, model_value):
                problem(f"word {position} half {half}: output {j} outside the valid length holds {value:#06x}")
                return problems
            if j < j_first and "rearm" in expected and value != (model_value if j >= expected["rearm"] else 0):
                problem(f"word {position} half {half}: output {j} before j_first holds {value:#06x}, "
                        f"re-arming at output {expected['rearm']}")
                return problems
    return problems


def rearm_output(header):
    """Output at which the next region starts after a record that ended normally, else None.

    A record lost only after its close still ended normally.
    """
    if len(header) < 13 or header[1] & (FAULT | TRUNCATED) or header[7] != header[8]:
        return None
    j_first = header[4] | header[5] << 32
    if j_first & (1 << 63):
        j_first -= 1 << 64
    return j_first + header[8] + REARM_OUTPUTS


def check_ring(received, restarts=()):
    """Regions of successive records follow one another in the ring.

    restarts holds the indices of records that follow a ring restart, whose region starts
    again at ring address 0.
    """
    problems = []
    for index in range(1, len(received)):
        before, after = received[index - 1].header, received[index].header
        if len(before) < 13 or len(after) < 13:
            continue
        if index in restarts:
            if after[11] != 0:
                problems.append(f"record {index}: region base {after[11]:#x} after a ring restart, expected 0")
            continue
        want = (before[11] + before[12]) % RING_WORDS
        if after[11] != want:
            problems.append(f"record {index}: region base {after[11]:#x}, expected {want:#x} after record {index - 1}")
    return problems
