#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

try:
    import numpy as np

    import checks
    import make_stimulus
    import rates
    import registers as reg
    from checks import cascade, crc, lookup, trigger
    from ellesmere import system
except ImportError as failure:
    print(f"tb: the model or its packages cannot be imported: {failure}")
    print("0 passed, 1 failed")
    sys.exit(1)

SLOT_NS = 5.0
SAMPLE_NS = 1.25
SAMPLE_OFFSET_NS = 0.3
LATENCY_NS = 40.0
# The engine takes its arming timestamp from y_ts when the ARM reaches it, and y_ts trails
# the converters' sampling by the converter, capture FIFO, lookup and correction latency
# (about 700 ns with the testbench's alignment), so it can lie this far before the ARM.
ARM_TS_LAG_NS = 1000.0
TICK_NS = 20000.0
MONITOR_WINDOW_NS = 2560.0
SAMPLES_PER_US = 800
BRING_UP_NS = 300000.0
SLOWEST_US_PER_S = 3.0
CLOCK_WINDOW_SAMPLES = 256 * 8
MARKER_PASS_NS = 1000.0
DSP_CLOCK_NS = 10.0
LANES_PER_CLOCK = 8
# the allocation clock lies up to a few clocks after the reply to the ARM write
ARM_MARGIN_NS = 30.0
MISSES = Path(__file__).resolve().parent / "expected_misses.txt"


class Commands:
    def __init__(self):
        self.lines = []

    def add(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))

    def write(self, address, *data):
        self.add("write", f"{address:x}", *(f"{value & 0xFFFFFFFF:x}" for value in data))

    def write_error(self, address, value):
        self.add("write_error", f"{address:x}", f"{value & 0xFFFFFFFF:x}")

    def table(self, address, *data):
        self.add("table", f"{address:x}", *(f"{value & 0xFFFFFFFF:x}" for value in data))

    def read(self, address, count=1):
        self.add("read", f"{address:x}", count)

    def expect(self, address, value, mask=0xFFFFFFFF):
        self.add("expect", f"{address:x}", f"{value & 0xFFFFFFFF:x}", f"{mask:x}")

    def expect_error(self, address):
        self.add("expect_error", f"{address:x}")

    def poll(self, address, mask, value, timeout_ns):
        self.add("poll", f"{address:x}", f"{mask:x}", f"{value:x}", f"{timeout_ns:.1f}")

    def poll_any(self, address, mask, timeout_ns):
        """Read until any bit of mask is set."""
        self.add("poll_any", f"{address:x}", f"{mask:x}", "0", f"{timeout_ns:.1f}")

    def wait(self, ns):
        self.add("wait", f"{ns:.3f}")

    def mark(self, label):
        self.add("mark", label)

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"

    def length_ns(self):
        """Longest simulated time the commands can take once bring-up is done.

        Bring-up up to the first ready mark is given BRING_UP_NS (it takes about 210 us).
        After it every wait counts in full, an align as its period, and every poll and record
        wait at its time-out, so a case whose records never come ends at its own errors and not
        at the limit.
        """
        total, ready = BRING_UP_NS, False
        for line in self.lines:
            fields = line.split()
            if fields[:2] == ["mark", "ready"]:
                ready = True
            elif not ready:
                continue
            elif fields[0] in ("wait", "usb_stop", "align"):
                total += float(fields[1])
            elif fields[0] in ("adc_stop", "adc_reset"):
                total += float(fields[2])
            elif fields[0] in ("poll", "poll_any"):
                total += float(fields[4])
            elif fields[0] in ("records", "headers"):
                total += float(fields[2])
            elif fields[0] == "pad_wait":
                total += float(fields[1])
            elif fields[0] == "domain_reset":
                total += float(fields[4]) + 20000.0
            elif fields[0] == "trigger":
                total += float(fields[1]) + float(fields[2]) + 10.0
            elif fields[0] == "tick_wait":
                total += TICK_NS + float(fields[1])
            elif fields[0] == "window_wait":
                total += MONITOR_WINDOW_NS + float(fields[1])
            elif fields[0] == "sync_offsets":
                total += 2 * TICK_NS
            elif fields[0] not in ("mark", "tick", "usb_stall"):
                total += 2000.0
        return total


def calibrate(commands):
    """SYNC calibration of both sides, which moves the launch delays."""
    commands.write(reg.capture(0, reg.CAP_SYNC), reg.CAP_SYNC_ENABLE | 8 << 8 | 1 << 16)
    commands.write(reg.capture(0, reg.CAP_COMMAND), reg.CAP_CALIBRATE)
    commands.write(reg.capture(2, reg.CAP_COMMAND), reg.CAP_CALIBRATE)
    commands.wait(2 * TICK_NS)
    commands.poll(reg.capture(0, reg.CAP_STATUS), reg.CAP_CALIBRATING, 0, 200 * TICK_NS)
    commands.poll(reg.capture(2, reg.CAP_STATUS), reg.CAP_CALIBRATING, 0, 200 * TICK_NS)
    commands.mark("calibrated")


class Case:
    group = "short"
    ratio = 8
    pre = 16
    post = 48
    records = 2
    ts_preset = 0x0000_0000_0010_0000
    seed = 1
    slots = 200000
    time_limit_ns = 1.2e6
    signal = "tone"
    converter = {}
    plusarg_list = ()
    crc_stages = ("capture", "lookup", "correction", "cascade")
    crc_start = 4096
    crc_length = 1024
    correction = None
    ring_restarts = ()
    rearmed = None
    whole_records = False
    weight_us = 260

    def __init__(self, name):
        self.name = name

    def codes(self):
        makers = {"tone": make_stimulus.tone_codes, "step": make_stimulus.step_codes,
                  "dc": make_stimulus.dc_codes, "periodic": make_stimulus.periodic_codes,
                  "overrange": make_stimulus.overrange_codes}
        return [makers[self.signal](self.slots, s, self.seed) for s in range(4)]

    # training with the test pattern, then SYNC, offsets from the board and numbering
    def bring_up(self, commands):
        commands.wait(3000)
        commands.poll(reg.HK_ID, 0xFFFFFFFF, reg.ID_VALUE, 400000)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_OUT_OF_RESET, reg.CAP_OUT_OF_RESET, 400000)
        for s in range(4):
            reg.spi_write(commands, s, reg.ADC_TEST_MODE, reg.ADC_TEST_TRAIN)
        for s in range(4):
            commands.write(reg.capture(s, reg.CAP_COMMAND), reg.CAP_TRAIN)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_TRAINED | reg.CAP_TRAIN_FAILED,
                          reg.CAP_TRAINED, 400000)
        for s in range(4):
            reg.spi_write(commands, s, reg.ADC_TEST_MODE, 0)
        reg.set_ts_preset(commands, self.ts_preset)
        reg.set_ratio(commands, self.ratio)
        if self.correction:
            reg.set_correction(commands, *checks.read_correction(checks.ROOT / self.correction))
        if self.records:
            reg.set_record(commands, self.pre, self.post)
        reg.set_crc_windows(commands, self.ts_preset + self.crc_start, self.crc_length, 0)
        commands.add("tick", f"{TICK_NS:.1f}", "100")
        commands.write(reg.capture(0, reg.CAP_SYNC), reg.CAP_SYNC_ENABLE | reg.SYNC_CONTROL_DEFAULT)
        self.align(commands)

    def align(self, commands):
        reg.sync_offsets(commands)
        commands.write(reg.capture(0, reg.CAP_COMMAND), reg.CAP_REALIGN)
        commands.mark("realign")
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
        commands.mark("aligned")
        if self.records:
            commands.poll(reg.ACQ_STATUS, reg.ACQ_SDRAM_READY, reg.ACQ_SDRAM_READY, 400000)
        commands.mark("ready")

    def script(self, commands):
        self.bring_up(commands)
        reg.software_records(commands, self.records, self.ratio, pre=self.pre, post=self.post)
        self.finish(commands)

    def finish(self, commands):
        commands.wait(30000)
        reg.read_crcs(commands)

    def expected(self, index, header, run):
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "valid": self.pre + self.post,
                    "source": reg.SOURCE_SOFTWARE}
        try:
            before = run.ts_at_time(run.mark_time(f"software{index}"))
            after = run.ts_at_time(run.mark_time(f"software{index}_done"))
            expected["t_range"] = (before - 10 * SAMPLES_PER_US, after)
        except RuntimeError:
            pass
        return expected

    def records_expected(self):
        """Records the host must receive, or None where the case counts them itself."""
        return self.records

    def is_rearmed(self, index):
        """Whether a record's region follows the record before it in the same arming."""
        chain = range(1, self.records) if self.rearmed is None else self.rearmed
        return index in chain

    def numbering(self, index):
        """Which realignment numbered a record's samples, -1 for the last."""
        return -1

    def numbering_of(self, index, header):
        return self.numbering(index)

    def preset(self, numbering):
        """TS_PRESET of the numbering that a realignment started."""
        return self.ts_preset

    def plusargs(self):
        return list(self.plusarg_list) + [f"+{key}={value}" for key, value in self.converter.items()]

    def extra_checks(self, run):
        return []

    def compare_model(self, run, header, model_record):
        """A received record against the system model's: entry words 1 to 8, and with
        whole_records also word 9 and the data words."""
        problems = compare_entry(header[0], header, model_record)
        if self.whole_records:
            item = received_by_sequence(run).get(header[0])
            problems += compare_words(item, model_record) if item else [f"record {header[0]} not received"]
        return problems

    def crc_window_start(self, run):
        return self.ts_preset + self.crc_start


class StageCrcs(Case):
    """Stage signatures of the whole data path against the model, without records."""
    ratio = 16
    records = 0

    def script(self, commands):
        self.bring_up(commands)
        self.finish(commands)


class LateRealign(StageCrcs):
    """The bring-up REALIGN a tick after the numbering began, which restarts it.

    The numbering restarts, so the REALIGN flushes the cascade once and the stage
    signatures of the new numbering equal the model's. The windows are armed after the
    REALIGN, because a start that passed in the old numbering would open at once.
    """
    crc_start = 8192

    def align(self, commands):
        reg.sync_offsets(commands)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
        commands.mark("first_numbering")
        commands.wait(TICK_NS)
        commands.read(reg.CASCADE_FLUSH_COUNT)
        commands.write(reg.capture(0, reg.CAP_COMMAND), reg.CAP_REALIGN)
        commands.mark("realign")
        reg.set_crc_windows(commands, self.ts_preset + self.crc_start, self.crc_length, 0)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
        commands.mark("aligned")
        commands.read(reg.CASCADE_FLUSH_COUNT)
        commands.mark("ready")

    def finish(self, commands):
        commands.wait(40000)
        reg.read_crcs(commands)

    def extra_checks(self, run):
        counts = [int(f[4], 16) for f in checks.read_log(run.out / "tb.log")
                  if f[0] == "read" and int(f[2], 16) == reg.CASCADE_FLUSH_COUNT and int(f[3], 16) == 0]
        if len(counts) != 2:
            return [f"FLUSH_COUNT read {len(counts)} times without error, not twice"]
        if counts[1] - counts[0] != 1:
            return [f"FLUSH_COUNT went from {counts[0]} to {counts[1]} across the REALIGN, not up by one"]
        return []


class Corrected(StageCrcs):
    """Per-slice offsets and correction coefficients from the model's interleave case."""
    ratio = 8
    correction = "tests/cases/correction.txt"


class ShortR8(Case):
    ratio = 8


class ShortR16(Case):
    ratio = 16


class ShortR4096(Case):
    ratio = 4096
    weight_us = 480
    pre = 2
    post = 4
    records = 1
    slots = 400000
    time_limit_ns = 1.8e6
    crc_stages = ("capture", "lookup", "correction")


class RatioChange(Case):
    records = 2
    rearmed = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.software_records(commands, 1, 8, pre=self.pre, post=self.post)
        reg.set_ratio(commands, 32)
        reg.software_records(commands, 1, 32, first=1, pre=self.pre, post=self.post)
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["ratio"] = 8 if index == 0 else 32
        return expected


class Overrange(Case):
    """Records over a stimulus with scattered overrange flags, each record's flag exact."""
    records = 6
    signal = "overrange"
    crc_stages = ("capture",)


class PhaseA(Case):
    """Edge-triggered records, whose samples do not depend on the slice clock phases."""
    ratio = 16
    rearmed = ()
    weight_us = 350
    signal = "step"
    converter = {"adc0_delay_ps": 1500, "adc1_delay_ps": 2300, "adc2_delay_ps": 1700, "adc3_delay_ps": 2900}

    def script(self, commands):
        self.bring_up(commands)
        reg.edge_records(commands, self.records, 0, 1000, self.ratio, self.pre, self.post,
                         make_stimulus.STEP_PERIOD * SAMPLE_NS)
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["source"] = reg.SOURCE_A
        earliest = run.ts_at_time(run.mark_time(f"arm{index}")) + self.pre * self.ratio
        expected["t"] = run.edge_after(earliest, level=0, hysteresis=1000)
        return expected


class PhaseB(PhaseA):
    converter = {"adc0_delay_ps": 4100, "adc1_delay_ps": 600, "adc2_delay_ps": 3300, "adc3_delay_ps": 1200,
                 "adc0_drift_ps": 700, "adc1_drift_ps": 500, "adc2_drift_ps": 600, "adc3_drift_ps": 800,
                 "adc_drift_period_ns": 150000}

    def extra_checks(self, run):
        other = run.out.parent / "phase_a"
        if not (other / "rx_words.hex").exists():
            return ["phase_a has no received stream to compare with"]
        mine, _ = checks.split_records(checks.read_words(run.out / "rx_words.hex"))
        theirs, _ = checks.split_records(checks.read_words(other / "rx_words.hex"))
        problems = []
        if len(mine) != len(theirs):
            problems.append(f"{len(mine)} records against {len(theirs)} in phase_a")
        for index, (a, b) in enumerate(zip(mine, theirs)):
            if a.header != b.header:
                problems.append(f"record {index}: header differs from phase_a")
            if a.data != b.data:
                first = next(i for i, (x, y) in enumerate(zip(a.data + [None], b.data + [None])) if x != y)
                problems.append(f"record {index}: first word differing from phase_a is {first}")
        crcs_mine, crcs_theirs = run.stage_crc_reads(), run.stage_crc_reads(other)
        if crcs_mine != crcs_theirs:
            problems.append(f"stage CRCs {crcs_mine} differ from phase_a {crcs_theirs}")
        return problems


class UsbShortStalls(Case):
    """Records read out while TXE_N may stall for a single clock."""
    group = "full"
    plusarg_list = ("+usb_txe_stall_min=1", "+usb_txe_stall=20")


class ClockStop(Case):
    """A slice clock stops during the post-trigger region and returns."""
    group = "full"
    rearmed = ()
    ratio = 8
    pre = 16
    post = 6000
    records = 2
    stop_slice = 2
    stop_ns = 300.0
    crc_stages = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.wait(15000)
        commands.mark("stop")
        commands.add("adc_stop", self.stop_slice, f"{self.stop_ns:.1f}")
        commands.add("records", 1, "200000")
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 400000 + self.stop_ns)
        commands.mark("rejoined")
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        if index == 0:
            stop = run.mark_time("stop")
            good = run.last_good_ts(self.stop_slice, stop)
            # good_ts trails the stream by up to a tick, because markers pass only at launches
            floor = min(run.marker_floor(stop), good - 2 * CLOCK_WINDOW_SAMPLES)
            reach = cascade.support(self.ratio) + 3
            j_first = self.j_first(header)
            highest = max(0, (good - reach) // self.ratio + 1 - j_first)
            lowest = max(0, (floor - reach) // self.ratio + 1 - j_first)
            del expected["valid"]
            expected["valid_range"] = (lowest, min(highest, self.pre + self.post))
            expected["flags"] = checks.FAULT | (1 << self.stop_slice) << 24
        return expected

    @staticmethod
    def j_first(header):
        return header[4] | header[5] << 32


class ClockStop2us(ClockStop):
    stop_ns = 2000.0
    stop_slice = 1


class ClockStop1ms(ClockStop):
    stop_ns = 1.0e6
    stop_slice = 3
    time_limit_ns = 4.0e6
    slots = 800000


class ShortStop(ClockStop):
    """Second review case 2: a 20 ns stop that the FIFO level alone may miss."""
    stop_ns = 20.0
    stop_slice = 1


class TimestampWrap(Case):
    """Timestamps and output indices carry across 32-bit word boundaries."""
    group = "full"
    # the first trigger comes about 10,000 samples before 2^35 and the next after it
    ts_preset = 0x0000_0007_FFFF_5000
    records = 3
    rearmed = ()

    def script(self, commands):
        self.bring_up(commands)
        for index in range(self.records):
            reg.software_records(commands, 1, self.ratio, first=index, pre=self.pre, post=self.post)
            commands.wait(15000)
        self.finish(commands)

    def extra_checks(self, run):
        headers = [item.header for item in checks.split_records(checks.read_words(run.out / "rx_words.hex"))[0]]
        stamps = [h[2] | h[3] << 32 for h in headers]
        if stamps and not (min(stamps) < 1 << 35 <= max(stamps)):
            return [f"trigger timestamps {[hex(t) for t in stamps]} do not straddle 2^35"]
        return []


class UsbStop(Case):
    """The bridge clock stops during readout and returns (review R5, second review case 4).

    A record is read only once it is closed, so the stop waits for its header and lands
    in its first data packet.
    """
    group = "full"
    rearmed = ()
    post = 30000
    records = 1
    crc_stages = ()
    time_limit_ns = 2.0e6

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.add("headers", 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        commands.wait(20000)
        commands.mark("usb_stop")
        commands.add("usb_stop", "3000")
        commands.add("records", 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        reg.host_status(commands)
        self.finish(commands)


class MemoryReset(Case):
    """A memory reset with unread records in the ring (review R6).

    A slow host keeps the first record in readout and the second unread when the
    memory domain is reset. A record cut off in readout is sent again as lost. While the
    host is slow the records are taken on external trigger pulses, because a register
    reply waits for the open packet to end (interface chapter, host protocol), and the
    second pulse waits for the first record's end, because the engine takes no trigger
    while a record is open (acquisition chapter, record engine). The host takes words at
    its normal rate again before the reset write for the same reason.
    """
    group = "full"
    post = 8000
    records = 3
    crc_stages = ()
    time_limit_ns = 5.0e6
    ring_restarts = (2,)
    rearmed = (1,)

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        reg.arm(commands, records=2)
        commands.add("usb_stall", 95)
        for _ in range(2):
            commands.wait(reg.fill_time_ns(self.ratio, self.pre))
            commands.add("trigger", "0", "50")
            commands.wait(reg.fill_time_ns(self.ratio, self.pre) + (self.post + 32) * self.ratio * 1.25)
        commands.add("usb_stall", 10)
        reg.reset_domain(commands, "memory")
        commands.add("records", 2, "2000000")
        reg.arm(commands, records=1)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.add("trigger", "0", "50")
        commands.add("records", 3, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["source"] = reg.SOURCE_EXTERNAL
        if index < 2:
            expected["flags"] = checks.LOST
            expected["free_flags"] = checks.LOST if index == 0 else 0
            if header[1] & checks.LOST:
                del expected["valid"]
        return expected


class UsbResetPad(MemoryReset):
    """A USB reset while a ring restart fills the packet that a memory reset cut.

    The ring counts the pad words as part of the cut record's stream, so the rewind after
    the USB reset must land on the first pad word the bridge did not take (known issue
    F13). A register request cannot be decoded while the pad holds the stream inside a
    packet, so the USB reset comes from a stop of the bridge clock. The memory reset is
    posted early in the first data packet, which leaves most of it to the pad. As in
    memory_reset, the records are taken on external trigger pulses while the host is slow.
    """

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        reg.arm(commands, records=2)
        commands.add("usb_stall", 95)
        for _ in range(2):
            commands.wait(reg.fill_time_ns(self.ratio, self.pre))
            commands.add("trigger", "0", "50")
            commands.wait(reg.fill_time_ns(self.ratio, self.pre) + (self.post + 32) * self.ratio * 1.25)
        commands.add("headers", 1, "400000")
        commands.wait(5000)
        commands.mark("memory_reset")
        commands.add("post", f"{reg.HK_RESET:x}", f"{reg.RESET_BITS['memory']:x}")
        commands.add("pad_wait", "500000")
        commands.wait(5000)
        commands.mark("usb_stop")
        commands.add("usb_stop", "3000")
        commands.add("usb_stall", 10)
        commands.add("records", 2, "1000000")
        reg.arm(commands, records=1)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.add("trigger", "0", "50")
        commands.add("records", 3, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        self.finish(commands)


class ExternalTrigger(Case):
    """External trigger edges at phases across a DSP clock (review R12)."""
    group = "full"
    rearmed = ()
    records = 8
    post = 32
    crc_stages = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        for index in range(self.records):
            reg.arm(commands)
            commands.wait(4000)
            commands.add("mark", f"trigger{index}")
            commands.add("trigger", f"{1000 + index * 1.25 + 0.4 * index:.3f}", "50")
            commands.add("records", index + 1, "100000")
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["source"] = reg.SOURCE_EXTERNAL
        return expected

    def extra_checks(self, run):
        headers = [item.header for item in checks.split_records(checks.read_words(run.out / "rx_words.hex"))[0]]
        errors = []
        for index, header in enumerate(headers):
            t = header[2] | header[3] << 32
            edge = run.trigger_time(index)
            if edge is None:
                return [f"no external trigger edge {index} in the timebase log"]
            errors.append(t - run.ts_at_time(edge))
        if not errors:
            return ["no records"]
        spread = max(errors) - min(errors)
        if spread >= self.ratio:
            return [f"external trigger error spreads over {spread} samples ({errors}), one output is {self.ratio}"]
        return []


class SyncWindow(Case):
    """SYNC starts inside converter 1's window, calibration parks it clear (review R1)."""
    group = "full"
    plusarg_list = ("+adc1_sync_in_window",)

    # The realign after calibration restarts the numbering at TS_PRESET, and the single
    # window armed in bring_up has already closed in the numbering before it (data path
    # chapter, Timestamps and alignment, and Stage CRCs). The stages are armed again once
    # the new numbering runs, with a start that it reaches only after the arm.
    crc_start = 32768

    def bring_up(self, commands):
        super().bring_up(commands)
        calibrate(commands)
        self.align(commands)
        reg.set_crc_windows(commands, self.ts_preset + self.crc_start, self.crc_length, 0)

    def finish(self, commands):
        commands.wait(60000)
        reg.read_crcs(commands)
        for s in range(4):
            commands.read(reg.capture(s, reg.CAP_STATUS))
            commands.read(reg.capture(s, reg.CAP_FAULTS))

    time_limit_ns = 6.0e6
    slots = 1 << 20

    # Calibration parks each side's SYNC clear of the windows of both its converters, and
    # every slice must still be aligned when the stage CRCs have been read.
    def extra_checks(self, run):
        calibrated = run.mark_time("calibrated")
        problems = []
        for s in range(4):
            late = [f for f in checks.read_log(run.out / f"adc{s}.log")
                    if f[0] == "marker" and float(f[3]) > calibrated and f[4] != "clean"]
            if late:
                problems.append(f"converter {s} registers SYNC inside its window after calibration: {late[0]}")
        reads = {int(f[2], 16): f for f in checks.read_log(run.out / "tb.log") if f[0] == "read"}
        for s in range(4):
            status = reads.get(reg.capture(s, reg.CAP_STATUS))
            faults = reads.get(reg.capture(s, reg.CAP_FAULTS))
            if status is None or faults is None:
                problems.append(f"slice {s} status was not read at the end")
            elif not int(status[4], 16) & reg.CAP_ALIGNED:
                problems.append(f"slice {s} not aligned at the end (status {status[4]}, faults {faults[4]})")
        return problems


class Slip(Case):
    """Second review case 1: a converter loses one data-clock cycle after calibration."""
    group = "full"
    rearmed = ()
    post = 6000
    records = 2
    crc_stages = ()
    slip_slice = 2

    def script(self, commands):
        self.bring_up(commands)
        calibrate(commands)
        self.align(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.wait(15000)
        commands.mark("stop")
        commands.add("adc_slip", self.slip_slice)
        commands.add("records", 1, "200000")
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 2000000)
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)

    time_limit_ns = 6.0e6
    slots = 1 << 20

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        if index == 0:
            good = run.last_good_ts(self.slip_slice, run.mark_time("stop"))
            reach = cascade.support(self.ratio) + 3
            j_first = header[4] | header[5] << 32
            highest = max(0, (good - reach) // self.ratio + 1 - j_first)
            del expected["valid"]
            expected["valid_range"] = (0, min(highest, self.pre + self.post))
            expected["flags"] = checks.FAULT | (1 << self.slip_slice) << 24
        return expected


class Histogram(Case):
    """Code histograms of a periodic pattern against the model (review R9).

    A count of whole pattern periods gives the same bins from any starting clock, so
    the bins are known exactly. Slice 0 counts raw codes with one bin preset near
    saturation and one just below 2^32, and slice 3 counts corrected codes.
    """
    group = "full"
    records = 0
    crc_stages = ()
    period_slots = 512
    periods = 40
    slots = 512 * 392
    full = (1 << 36) - 1
    # slice, source, SHIFT, BASE and presets (lane, bin, value)
    runs = ((0, 0, 0, 8192 - 256, ((0, 256, (1 << 36) - 1 - 100), (1, 257, (1 << 32) - 50))),
            (3, 1, 2, 4 * (8192 - 256), ()))

    def codes(self):
        path = checks.ROOT / "tests" / "cases" / "histogram_pattern.txt"
        pattern = [int(line) for line in path.read_text().splitlines() if line and not line.startswith("#")]
        if len(pattern) != self.period_slots:
            raise RuntimeError(f"{path.name} holds {len(pattern)} codes, not {self.period_slots}")
        return [np.asarray(pattern * (self.slots // self.period_slots), dtype=np.int64) for _ in range(4)]

    def samples(self):
        return self.periods * self.period_slots // 2

    def script(self, commands):
        self.bring_up(commands)
        for slice_index, source, shift, base, presets in self.runs:
            reg.histogram_run(commands, slice_index, base, self.samples(), source=source, shift=shift,
                              presets=presets, label=f"histogram{slice_index}")
        self.finish(commands)

    def model_bins(self, run, slice_index, source, shift, base, presets):
        """Bins after the count, from one period of the lane pairs that the anchor fixes."""
        first = run.anchor_slots[slice_index]
        period = np.asarray(run.codes[slice_index], dtype=np.int64)[first:first + self.period_slots] & 0x3FFF
        if source:
            period = lookup.apply(lookup.identity_table(), period)
        model = lookup.Histogram(base, shift).count(period)
        counts = model.bins * self.periods
        for lane, bin_index, value in presets:
            counts[lane][bin_index] += value
        return np.minimum(counts, self.full)

    def coverage(self, slice_index, run, base, shift, source):
        """Hit patterns that one period contains, per lane and across the lanes."""
        first = run.anchor_slots[slice_index]
        values = np.asarray(run.codes[slice_index], dtype=np.int64)[first:first + self.period_slots] & 0x3FFF
        if source:
            values = lookup.apply(lookup.identity_table(), values)
        bins = (values - base) >> shift
        found = {"A, A": 0, "A, B, A": 0, "A, B, C, A": 0, "A, B, A across the lanes": 0}
        for lane in range(2):
            hits = bins[lane::2]
            for i in range(len(hits)):
                a, b, c, d = (hits[(i + k) % len(hits)] for k in range(4))
                found["A, A"] += a == b
                found["A, B, A"] += a == c != b
                found["A, B, C, A"] += a == d and a not in (b, c)
        for i in range(len(bins)):
            a, b, c = (bins[(i + k) % len(bins)] for k in range(3))
            found["A, B, A across the lanes"] += a == c != b
        return [f"histogram {slice_index}: the pattern has no {name} hits" for name, count in found.items()
                if count == 0]

    def extra_checks(self, run):
        reads = [f for f in checks.read_log(run.out / "tb.log") if f[0] == "read"]
        problems = []
        for slice_index, source, shift, base, presets in self.runs:
            bins = reg.histogram_bins(reads, slice_index)
            if bins is None:
                problems.append(f"histogram {slice_index}: bins were not read back")
                continue
            expected = self.model_bins(run, slice_index, source, shift, base, presets)
            read_range = slice(reg.HIST_BINS.start, reg.HIST_BINS.stop)
            outside = expected.sum(axis=1) - expected[:, read_range].sum(axis=1)
            if outside.any():
                problems.append(f"histogram {slice_index}: the model counts outside the bins read")
            for lane in range(2):
                for b in range(reg.HIST_BINS.start, reg.HIST_BINS.stop):
                    if bins[lane][b] != expected[lane][b]:
                        problems.append(f"histogram {slice_index} lane {lane} bin {b}: {bins[lane][b]:#x}, "
                                        f"model {expected[lane][b]:#x}")
            for lane, bin_index, value in presets:
                final = expected[lane][bin_index]
                if value >= 1 << 35 and final != self.full:
                    problems.append(f"histogram {slice_index}: preset bin {bin_index} does not reach saturation")
                if value < 1 << 32 <= final:
                    continue
                if value < 1 << 32:
                    problems.append(f"histogram {slice_index}: preset bin {bin_index} does not cross 2^32")
            problems += self.coverage(slice_index, run, base, shift, source)
        return problems


FAULT_LIMIT_NS = 10000.0
CAP_FAULT_CLOCK = 0x7
CAP_FAULT_MARKER = 0x18
CAP_FAULT_TRAINING = 1 << 7
CAP_GOOD_TS = 0x2C
DIRECTORY = 0x005800


class FaultTiming(Case):
    """Time from a fault of each slice to its sticky cause in the capture FAULT register,
    and where the fault holds the slice, to its faulted bit in housekeeping STATUS first.

    The registers are polled from the host, so the times include the bus and the poll
    interval. The faults chapter's limit is 10 us from the event.
    """
    group = "full"
    records = 0
    crc_stages = ()
    time_limit_ns = 4.0e6
    slots = 1 << 20
    mask = CAP_FAULT_CLOCK
    weight_us = 600
    status_bit = True

    def script(self, commands):
        self.bring_up(commands)
        for s in range(4):
            commands.write(reg.capture(s, reg.CAP_FAULTS), 0x1FF)
            self.fault(commands, s)
            if self.status_bit:
                commands.poll_any(reg.HK_STATUS, 1 << (8 + s), 4 * TICK_NS)
            commands.poll_any(reg.capture(s, reg.CAP_FAULTS), self.mask, 4 * TICK_NS)
            commands.mark(f"flagged{s}")
            self.after(commands, s)
            self.recover(commands, s)
        self.finish(commands)

    def after(self, commands, s):
        pass

    def recover(self, commands, s):
        for other in range(4):
            commands.poll(reg.capture(other, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 40 * TICK_NS)
        commands.mark(f"rejoined{s}")

    def event_time(self, run, s):
        return run.mark_time(f"fault{s}")

    def flagged_time(self, run, s, address):
        """Time of the last poll of an address before the mark that follows the polls."""
        mark = run.mark_time(f"flagged{s}")
        polls = [float(f[1]) for f in checks.read_log(run.out / "tb.log")
                 if f[0] == "poll" and int(f[2], 16) == address and float(f[1]) <= mark]
        return polls[-1] if polls else None

    def extra_checks(self, run):
        problems, lines = [], []
        registers = [("capture FAULT", lambda s: reg.capture(s, reg.CAP_FAULTS))]
        if self.status_bit:
            registers.append(("housekeeping STATUS", lambda s: reg.HK_STATUS))
        for name, address in registers:
            delays = []
            for s in range(4):
                flagged = self.flagged_time(run, s, address(s))
                if flagged is None:
                    problems.append(f"slice {s}: {name} was never polled")
                    continue
                delay = flagged - self.event_time(run, s)
                delays.append(f"{delay:.0f}")
                if not 0 <= delay <= FAULT_LIMIT_NS:
                    problems.append(f"slice {s}: {name} flagged {delay:.0f} ns after the {self.kind}, "
                                    f"limit {FAULT_LIMIT_NS:.0f} ns")
            lines.append(f"{self.kind}, {name}: " + " ".join(delays))
        (run.out / "fault_delays.txt").write_text("\n".join(lines) + "\n")
        return problems


class FaultTimingStop(FaultTiming):
    """A 300 ns clock stop of each slice, 2 us after a tick, with no readout under way."""
    kind = "clock stop"

    def fault(self, commands, s):
        commands.add("tick_wait", "2000")
        commands.mark(f"fault{s}")
        commands.add("adc_stop", s, "300.0")


class SuspectInRing(FaultTiming):
    """A record closes after the last marker pass and a 300 ns clock stop follows before
    the record is read. The bridge refuses every word from the trigger until 3 us after
    the stop, so the record is still in the ring when the fault comes, and it must be
    flagged suspect where it reaches beyond good_ts. good_ts is read before the slice can
    rejoin, which takes two monitor windows and a SYNC launch. The suspect range
    registers must name the record exactly when it is suspect.

    Check launches leave no gap between markers long enough for a record to close, except
    the pause before a tick launch. The record's last sample therefore falls just after
    the last check launch before a tick, and the stop comes 300 ns after that tick, ahead
    of the check of the tick launch's marker."""
    kind = "clock stop"
    records = 4
    rearmed = ()
    trigger_after_tick_ns = 18100

    def fault(self, commands, s):
        commands.add("tick_wait", "1000")
        reg.arm(commands)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.add("tick_wait", self.trigger_after_tick_ns)
        commands.mark(f"software{s}")
        reg.software_trigger(commands)
        commands.mark(f"software{s}_done")
        commands.add("usb_stall", 100)
        commands.add("tick_wait", "300")
        commands.mark(f"fault{s}")
        commands.add("adc_stop", s, "300.0")
        commands.wait(3000)
        commands.add("usb_stall", 10)
        commands.read(reg.capture(s, CAP_GOOD_TS), 2)

    def after(self, commands, s):
        commands.add("records", s + 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        self.read_suspect(commands, s)

    def read_suspect(self, commands, s):
        commands.read(DIRECTORY + 16 * s, 8)
        commands.read(reg.ACQ_STATUS)
        commands.read(reg.ACQ_SUSPECT_FIRST, 2)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["free_flags"] = checks.SUSPECT
        return expected

    def slice_checks(self, run, s, stop, want):
        return []

    def extra_checks(self, run):
        problems = []
        reads = [f for f in checks.read_log(run.out / "tb.log") if f[0] == "read"]

        def read_after(address, stop):
            return next((f for f in reads if int(f[2], 16) == address and float(f[1]) > stop), None)

        suspects = 0
        for s in range(4):
            stop = run.mark_time(f"fault{s}")
            good = read_after(reg.capture(s, CAP_GOOD_TS), stop)
            entry = read_after(DIRECTORY + 16 * s, stop)
            status = read_after(reg.ACQ_STATUS, stop)
            bounds = read_after(reg.ACQ_SUSPECT_FIRST, stop)
            if any(f is None or int(f[3], 16) for f in (good, entry, status, bounds)):
                problems.append(f"slice {s}: good_ts, the directory entry or the suspect registers were not "
                                "read after the fault")
                continue
            if float(good[1]) > stop + 5120.0:
                problems.append(f"slice {s}: good_ts was read {float(good[1]) - stop:.0f} ns after the stop, "
                                "when the slice may have rejoined")
            good_ts = int(good[4], 16) | int(good[5], 16) << 32
            words = [int(v, 16) for v in entry[4:]]
            if not run.ts_at_time(stop - 2 * TICK_NS) <= good_ts <= run.ts_at_time(stop):
                problems.append(f"slice {s}: good_ts {good_ts} is not within two ticks before the stop")
            j_first = words[4] | words[5] << 32
            last = j_first + words[7] - 1
            j_good = (good_ts - cascade.support(self.ratio) - 3) // self.ratio
            want = last > j_good
            suspects += want
            if words[0] != s or bool(words[1] & checks.SUSPECT) != want:
                problems.append(f"slice {s}: directory entry {s} has sequence {words[0]} and flags {words[1]:#010x}, "
                                f"suspect {'expected' if want else 'not expected'} (last output {last}, "
                                f"j_good {j_good})")

            # the record is the newest before the fault, so the range is it alone or empty
            walk = int(status[4], 16) & (reg.ACQ_SUSPECT_BUSY | reg.ACQ_SUSPECT_CUT)
            first, end = int(bounds[4], 16), int(bounds[5], 16)
            want_range = (s if want else s + 1, s + 1)
            if walk or (first, end) != want_range:
                problems.append(f"slice {s}: SUSPECT_FIRST {first}, SUSPECT_END {end}, walk status {walk:#x}, "
                                f"expected {want_range[0]}, {want_range[1]} and 0")
            problems += self.slice_checks(run, s, stop, want)
        if suspects == 0:
            problems.append("no closed record extends beyond good_ts, so the suspect flag was not exercised")
        return problems


class SuspectAfterReadout(SuspectInRing):
    """As suspect_in_ring, but the bridge takes every word, so each record has reached the
    host in full before the stop. Its header keeps the flags it was sent with, and the
    directory window and the suspect range registers must still name it.

    Readout takes about 2 us from the record's last sample, longer than good_ts trails the
    stream at the pause before a tick launch. The record therefore ends just after the end
    of a clock monitor window, and the stop follows its arrival at the host inside the next
    window, which then fails, so good_ts stays at the end of the window before."""
    trigger_after_window_ns = 2000

    def fault(self, commands, s):
        commands.add("tick_wait", "1000")
        reg.arm(commands)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.add("usb_stall", 0)
        commands.add("window_wait", self.trigger_after_window_ns)
        commands.mark(f"software{s}")
        reg.software_trigger(commands)
        commands.mark(f"software{s}_done")
        commands.add("records", s + 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
        commands.mark(f"fault{s}")
        commands.add("adc_stop", s, "300.0")
        commands.add("usb_stall", 10)
        commands.wait(3000)
        commands.read(reg.capture(s, CAP_GOOD_TS), 2)

    def after(self, commands, s):
        self.read_suspect(commands, s)

    def slice_checks(self, run, s, stop, want):
        received = [float(f[1]) for f in checks.read_log(run.out / "tb.log")
                    if f[0] == "records" and int(f[2]) == s + 1]
        if not received or received[0] > stop:
            return [f"slice {s}: record {s} had not reached the host before the stop"]
        return []


class FaultTimingTraining(FaultTiming):
    """TRAIN on normal data fails. The event is the end of the sweep that failed."""
    kind = "failed training"
    mask = CAP_FAULT_TRAINING
    status_bit = False

    def fault(self, commands, s):
        commands.mark(f"train{s}")
        commands.write(reg.capture(s, reg.CAP_COMMAND), reg.CAP_TRAIN)

    def recover(self, commands, s):
        commands.expect(reg.capture(s, reg.CAP_STATUS), reg.CAP_TRAIN_FAILED, reg.CAP_TRAIN_FAILED)
        reg.spi_write(commands, s, reg.ADC_TEST_MODE, reg.ADC_TEST_TRAIN)
        commands.write(reg.capture(s, reg.CAP_COMMAND), reg.CAP_TRAIN)
        commands.wait(2000)
        commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_TRAINED | reg.CAP_TRAIN_FAILED, reg.CAP_TRAINED, 400000)
        reg.spi_write(commands, s, reg.ADC_TEST_MODE, 0)
        super().recover(commands, s)

    def event_time(self, run, s):
        start = run.mark_time(f"train{s}")
        for fields in checks.read_log(run.out / "tb.log"):
            if fields[0] == "training" and float(fields[1]) > start and not int(fields[2], 16) >> s & 1:
                return float(fields[1])
        raise RuntimeError(f"no end of slice {s}'s training sweep in the testbench log")


class FaultTimingSlip(FaultTiming):
    """A one-sample slip of each slice at a different phase of the tick period. Only the
    marker check sees a slip, at the next SYNC launch."""
    kind = "slip"
    mask = CAP_FAULT_MARKER
    time_limit_ns = 8.0e6
    weight_us = 1400

    def bring_up(self, commands):
        super().bring_up(commands)
        calibrate(commands)
        self.align(commands)

    def fault(self, commands, s):
        commands.add("tick_wait", f"{1000 + 5000 * s:.0f}")
        commands.mark(f"fault{s}")
        commands.add("adc_slip", s)

    def recover(self, commands, s):
        for other in range(4):
            commands.poll(reg.capture(other, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 100 * TICK_NS)
        commands.mark(f"rejoined{s}")


class RestartPhase(Case):
    """Two converters restart at once and return moved against their data clocks by
    three bits, so by one bit and by one word. Capture must resume with no host action,
    as the faults chapter states for a range change."""
    group = "full"
    records = 2
    rearmed = ()
    crc_stages = ()
    time_limit_ns = 4.0e6
    slots = 1 << 20
    restart = (1, 2)
    weight_us = 1100
    bits = 3

    def plusargs(self):
        return super().plusargs() + [f"+adc{s}_restart_bits={self.bits}" for s in self.restart]

    def script(self, commands):
        self.bring_up(commands)
        reg.software_records(commands, 1, self.ratio, pre=self.pre, post=self.post)
        commands.mark("restart")
        for s in self.restart:
            commands.add("adc_reset", s, "1000")
        commands.wait(3000)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 1000000)
        commands.mark("rejoined")
        for s in self.restart:
            commands.read(reg.capture(s, reg.CAP_FAULTS), 2)
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)

    def extra_checks(self, run):
        shifted = [f for s in self.restart for f in checks.read_log(run.out / f"adc{s}.log") if f[0] == "reset"]
        if len(shifted) != len(self.restart):
            return [f"{len(shifted)} converter restarts logged, expected {len(self.restart)}"]
        return []


class RestartWordPhase(RestartPhase):
    """The same restart moved by two bits, one word, which the alignment margin covers."""
    bits = 2


def model_events(run, kind, polarity=0, **settings):
    """Timestamps at which a trigger unit fires on the model's y stream."""
    if kind == "edge":
        return trigger.edge(run.model.y_first, run.model.y, settings["level"], settings["hyst"], polarity)
    if kind == "window":
        return trigger.window(run.model.y_first, run.model.y, settings["low"], settings["high"], polarity)
    return trigger.pulse(run.model.y_first, run.model.y, settings["level"], polarity, settings["width"], 0)


def received_triggers(run):
    """Trigger timestamps of the records received, in order."""
    received, _ = checks.split_records(checks.read_words(run.out / "rx_words.hex"))
    return [item.header[2] | item.header[3] << 32 for item in received if len(item.header) > 3]


def first_accepted(events, arm_ts, pre, ratio):
    """First event that the record engine takes after arming at arm_ts.

    As in the model, an output j counts as written since arming when j·R is at or after
    the arming timestamp, and a trigger needs j_trig - PRE to be such an output.
    """
    events = np.asarray(events, dtype=np.int64)
    later = events[(events // ratio - pre) * ratio >= arm_ts]
    return int(later[0]) if len(later) else None


def received_first_outputs(run):
    received, _ = checks.split_records(checks.read_words(run.out / "rx_words.hex"))
    return [item.header[4] | item.header[5] << 32 for item in received if len(item.header) > 5]


class BAfterA(Case):
    """Trigger B after A on a square wave: A on rising edges, B on falling edges.

    Arms are placed by time against the stimulus. An arm in the low half is followed by
    the next A and then the next B. An arm in the high half comes after its A, so the
    falling edge that follows does not qualify and the record waits for the next pair.
    The last ARM takes two records, so the second arming is the engine's own.
    """
    group = "full"
    ratio = 16
    signal = "step"
    records = 4
    rearmed = (3,)
    crc_stages = ()
    slots = 1 << 20
    time_limit_ns = 4.0e6
    square_ns = make_stimulus.STEP_PERIOD * SAMPLE_NS
    # arm issue phase against a falling edge of the input, and records per ARM
    arms = ((3000.0, 1), (15500.0, 1), (3000.0, 2))

    def script(self, commands):
        self.bring_up(commands)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_LEVEL, 0, 1000)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_POLARITY, 0)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_MODE, reg.MODE_EDGE)
        commands.write(reg.TRIGGER_B + reg.TRIGGER_LEVEL, 0, 1000)
        commands.write(reg.TRIGGER_B + reg.TRIGGER_POLARITY, 1)
        commands.write(reg.TRIGGER_B + reg.TRIGGER_MODE, reg.MODE_EDGE)
        reg.set_source(commands, reg.SOURCE_B_AFTER_A)
        index = 0
        for phase, count in self.arms:
            commands.add("align", f"{self.square_ns:.1f}", f"{phase + SAMPLE_OFFSET_NS:.1f}")
            commands.write(reg.ACQ_NUM_RECORDS, count)
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.mark(f"armed{index}")
            index += count
            wait = 2 * self.square_ns + reg.record_time_ns(self.ratio, self.post)
            commands.add("records", index, f"{count * wait:.0f}")
        self.finish(commands)

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["source"] = reg.SOURCE_B_AFTER_A
        a = model_events(run, "edge", 0, level=0, hyst=1000)
        b = model_events(run, "edge", 1, level=0, hyst=1000)
        try:
            low = run.ts_at_time(run.mark_time(f"arm{index}") - ARM_TS_LAG_NS)
            high = run.ts_at_time(run.mark_time(f"armed{index}"))
        except RuntimeError:
            # the engine arms itself after the record before, which the model puts at
            # output j_first + PRE + POST + 32 of that record
            low = (received_first_outputs(run)[index - 1] + self.pre + self.post + checks.REARM_OUTPUTS) * self.ratio
            high = low + 64 * self.ratio
        choices = set()
        for arm in (low, high):
            first_a = a[a >= arm]
            if len(first_a):
                choices.add(first_accepted(b[b > first_a[0]], arm, self.pre, self.ratio))
        if len(choices) == 1:
            expected["t"] = choices.pop()
        else:
            expected["t_choices"] = sorted(c for c in choices if c is not None)
        return expected

    def extra_checks(self, run):
        problems = []
        for index, t in enumerate(received_triggers(run)):
            expected = self.expected(index, None, run)
            if "t_choices" in expected and t not in expected["t_choices"]:
                problems.append(f"record {index}: trigger timestamp {t}, the model gives {expected['t_choices']}")
        return problems


class TriggerRatios(Case):
    """All ten ratios, each with a record from every trigger source on a known edge.

    Edge, window and pulse-width events are taken from the model. The external trigger
    pulse is placed at one phase of the reference clock every time, so its timestamp
    less the time of the pulse must be the same at every ratio.
    """
    group = "full"
    signal = "step"
    pre = 2
    post = 4
    crc_stages = ()
    slots = 1 << 20
    time_limit_ns = 6.0e6
    ratios = tuple(1 << k for k in range(3, 13))
    sources = ("software", "edge", "window", "pulse", "external")
    records = len(ratios) * len(sources)
    rearmed = ()
    weight_us = 1500
    square_ns = make_stimulus.STEP_PERIOD * SAMPLE_NS
    level, hyst, low, high, width = 0, 1000, 8000, 30000, 2000

    def plan(self):
        return [(ratio, source) for ratio in self.ratios for source in self.sources]

    def script(self, commands):
        self.bring_up(commands)
        for index, (ratio, source) in enumerate(self.plan()):
            if index % len(self.sources) == 0 and ratio != self.ratio:
                reg.set_ratio(commands, ratio)
                commands.wait(reg.fill_time_ns(ratio, 0))
            if source in ("edge", "window", "pulse"):
                commands.write(reg.TRIGGER_A + reg.TRIGGER_LEVEL, self.level, self.hyst, self.low & 0x1FFFF,
                               self.high, self.width, 0)
                commands.write(reg.TRIGGER_A + reg.TRIGGER_POLARITY, 1 if source == "pulse" else 0)
                commands.write(reg.TRIGGER_A + reg.TRIGGER_MODE, {"edge": 1, "window": 2, "pulse": 3}[source])
                reg.set_source(commands, reg.SOURCE_A)
            else:
                reg.set_source(commands, reg.SOURCE_SOFTWARE if source == "software" else reg.SOURCE_EXTERNAL)
            commands.write(reg.ACQ_NUM_RECORDS, 1)
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.mark(f"armed{index}")
            wait = reg.record_time_ns(ratio, self.post)
            if source in ("software", "external"):
                commands.wait(reg.fill_time_ns(ratio, self.pre))
                if source == "software":
                    commands.mark(f"software{index}")
                    reg.software_trigger(commands)
                    commands.mark(f"software{index}_done")
                else:
                    commands.add("trigger", "3.100", "50")
            else:
                wait += reg.fill_time_ns(ratio, self.pre) + self.square_ns
            commands.add("records", index + 1, f"{wait:.0f}")
        self.finish(commands)

    def expected(self, index, header, run):
        ratio, source = self.plan()[index]
        expected = super().expected(index, header, run)
        expected["ratio"] = ratio
        expected["source"] = {"software": reg.SOURCE_SOFTWARE, "external": reg.SOURCE_EXTERNAL}.get(source, reg.SOURCE_A)
        if source in ("edge", "window", "pulse"):
            polarity = 1 if source == "pulse" else 0
            events = model_events(run, source, polarity, level=self.level, hyst=self.hyst, low=self.low,
                                  high=self.high, width=self.width)
            choices = {first_accepted(events, run.ts_at_time(run.mark_time(f"{name}{index}") - lag), self.pre, ratio)
                       for name, lag in (("arm", ARM_TS_LAG_NS), ("armed", 0.0))}
            if len(choices) == 1:
                expected["t"] = choices.pop()
            else:
                expected["t_choices"] = sorted(c for c in choices if c is not None)
        return expected

    def extra_checks(self, run):
        problems, offsets = [], {}
        edges = [float(f[1]) for f in checks.read_log(run.out / "timebase.log") if f[0] == "trigger"]
        external = [index for index, (_, source) in enumerate(self.plan()) if source == "external"]
        triggers = received_triggers(run)
        for number, index in enumerate(external):
            if index >= len(triggers) or number >= len(edges):
                problems.append(f"record {index}: no external trigger record or pulse")
                continue
            offsets[self.plan()[index][0]] = triggers[index] - run.ts_at_time(edges[number])
        if len(set(offsets.values())) > 1:
            problems.append(f"external trigger timestamp less pulse time differs between ratios: {offsets}")
        for index, t in enumerate(received_triggers(run)):
            expected = self.expected(index, None, run)
            if "t_choices" in expected and t not in expected["t_choices"]:
                problems.append(f"record {index}: trigger timestamp {t}, the model gives {expected['t_choices']}")
        return problems


class MemoryCrc(Case):
    """Stage signatures of every stage, the SDRAM write stream included, over a window
    that lies inside one record's pre-trigger writes.

    The window start is written after arming, from the timestamp of the last SYNC
    launch's marker, so it falls between 30 and 50 us ahead.
    """
    group = "full"
    ratio = 8
    pre = 8000
    post = 48
    records = 1
    crc_stages = ("capture", "lookup", "correction", "cascade", "memory")
    crc_length = 1024
    window_ahead = 40000

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.add("write_sum", f"{reg.CRC_START_LOW:x}", f"{reg.capture(0, 0x2A):x}", self.window_ahead)
        commands.write(reg.CRC_CONTROL, 1)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        readout = (self.pre + self.post) / 2 * 10.0 * 2
        commands.add("records", 1, f"{reg.record_time_ns(self.ratio, self.post) + readout:.0f}")
        self.finish(commands)

    def crc_window_start(self, run):
        written = [f for f in checks.read_log(run.out / "tb.log")
                   if f[0] == "write_sum" and int(f[2], 16) == reg.CRC_START_LOW]
        if not written:
            raise RuntimeError("the CRC window start was not written")
        return int(written[-1][3], 16) | int(written[-1][4], 16) << 32


class CrcRepeat(Case):
    """Second review case 5: stage CRCs over a periodic pattern repeat window after window.

    The capture signature covers the marker bit, so the window period is two tick
    periods and the pattern of 1,000 slots (4,000 samples) divides it, as the stage CRC
    registers of the interface chapter require.
    """
    group = "full"
    signal = "periodic"
    ratio = 16
    records = 0
    crc_start = 16384
    crc_length = 1024
    crc_period = 2 * round(TICK_NS * SAMPLES_PER_US / 1000)
    pattern_slots = 1000

    def codes(self):
        return [make_stimulus.periodic_codes(self.slots, s, self.seed, period=self.pattern_slots) for s in range(4)]

    def script(self, commands):
        self.bring_up(commands)
        reg.set_crc_windows(commands, self.ts_preset + self.crc_start, self.crc_length, self.crc_period)
        commands.wait(60000)
        reg.read_crcs(commands)
        commands.wait(45000)
        reg.read_crcs(commands)

    def finish(self, commands):
        pass

    # The two reads of each stage must see later windows in the second read and the same
    # signature in both. The window counts differ between the reads, so the status words
    # are not compared.
    def extra_checks(self, run):
        reads = [f for f in checks.read_log(run.out / "tb.log") if f[0] == "read"]
        problems = []
        for stage in self.crc_stages:
            results = [int(f[4], 16) for f in reads if int(f[2], 16) == reg.crc_result_address(stage)]
            counts = [int(f[4], 16) & 0xFFFF for f in reads if int(f[2], 16) == reg.crc_status_address(stage)]
            if len(results) != 2 or len(counts) != 2:
                problems.append(f"{stage} CRC read {len(results)} times and its status {len(counts)} times, not twice")
            elif not 0 < counts[0] < counts[1]:
                problems.append(f"{stage} closed {counts[0]} and then {counts[1]} windows, so no two were compared")
            elif results[0] != results[1]:
                problems.append(f"{stage} CRC changed between windows: {results[0]:#010x}, {results[1]:#010x}")
        return problems


class DomainReset(Case):
    """Each domain reset alone in mid-traffic, with accesses right after (review R3).

    The reset comes during a record, and for the USB domain during its readout. Reads
    queued while the reset is seen wait at the bridge when it ends. What each domain
    shows follows the clock and reset chapter (a reset of one domain alone).
    """
    group = "full"
    rearmed = ()
    domain = "memory"
    post = 4000
    records = 2
    crc_stages = ()
    release_ns = 20000

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        if self.domain == "usb":
            commands.add("headers", 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")
            commands.wait(5000)
        else:
            commands.wait(4000)
        commands.mark("reset")
        commands.add("domain_reset", self.domain, f"{reg.RESET_BITS[self.domain]:x}", 8, self.release_ns)
        if self.domain == "dsp":
            # the open record went with the directory, and training with the slices
            self.bring_up(commands)
        else:
            commands.add("records", 1, "400000")
        if self.domain.startswith("slice"):
            for s in range(4):
                commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
            commands.mark("rejoined")
        first = 0 if self.domain == "dsp" else 1
        reg.software_records(commands, 1, self.ratio, first=first, pre=self.pre, post=self.post)
        self.finish(commands)

    def records_expected(self):
        return 1 if self.domain == "dsp" else self.records

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        if index == 0 and self.domain != "dsp":
            expected["free_flags"] = checks.LOST | checks.FAULT | checks.TRUNCATED | 0xF << 24
            expected.pop("valid")
        return expected


class ResetMemory(DomainReset):
    domain = "memory"
    ring_restarts = (1,)


class ResetUsb(DomainReset):
    domain = "usb"


class ResetSlice(DomainReset):
    domain = "slice1"
    release_ns = 60000


class ResetDsp(DomainReset):
    domain = "dsp"


class RangeChangeTrigger(ExternalTrigger):
    """Second review case 3: external trigger numbering after all converters are reset."""
    records = 4

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        for index in range(self.records):
            if index == 2:
                for s in range(4):
                    commands.add("adc_reset", s, "1000")
                commands.wait(3000)
                for s in range(4):
                    commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 2000000)
            reg.arm(commands)
            commands.wait(4000)
            commands.add("trigger", f"{1000 + index * 2.5:.3f}", "50")
            commands.add("records", index + 1, "100000")
        self.finish(commands)

    time_limit_ns = 4.0e6


# short forms of the stall, error, reset and drift cases, run in CI beside the data path
CAP_TRAINING = 1 << 1
FAULT_TRAINING = 1 << 7
# a register of each reset domain's unit, or of the bus path that the reset clears
RESET_PROBES = {"slice1": reg.capture(1, reg.CAP_STATUS), "dsp": reg.HK_ID, "usb": reg.HOST_STATUS,
                "memory": reg.ACQ_STATUS}


class ShortStalls(UsbShortStalls):
    """Two records, the second written while the first is read out under bridge stalls.

    Refresh is checked over a 125 us window, so it covers the records.
    """
    group = "short"
    post = 2000
    weight_us = 300
    plusarg_list = ("+usb_txe_stall=40", "+usb_rxf_stall=30", "+sdram_refresh_scale=512")

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands, records=2)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        for index in range(2):
            commands.mark(f"software{index}")
            reg.software_trigger(commands)
            commands.mark(f"software{index}_done")
            commands.wait(self.post * self.ratio * SAMPLE_NS + reg.fill_time_ns(self.ratio, self.pre))
        commands.add("records", 2, f"{2 * reg.record_time_ns(self.ratio, self.post):.0f}")
        self.finish(commands)


class ShortStallBursts(ShortStalls):
    """TXE_N stalls of one to 24 clocks after 40 % of the accepted words."""
    plusarg_list = ("+usb_txe_stall_min=1", "+usb_txe_stall=40", "+usb_stall_max=24", "+usb_rxf_stall=30",
                    "+sdram_refresh_scale=512")


class ShortClockStop(ClockStop):
    group = "short"
    post = 2000
    weight_us = 330


class ShortSlip(Slip):
    """A lost data-clock cycle without the calibration sweep, which takes milliseconds.

    The marker check finds the slip only at the next launch, up to a tick later, so the
    record must run on past that tick.
    """
    group = "short"
    weight_us = 400
    time_limit_ns = 1.5e6
    slots = 300000

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.wait(15000)
        commands.mark("stop")
        commands.add("adc_slip", self.slip_slice)
        commands.add("records", 1, "200000")
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 400000)
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)


class ShortTrainFail(Case):
    """Training of slice 1 on normal data fails and faults the slice; a second training
    on the test pattern brings it back, and the next record equals the model's."""
    group = "short"
    train_slice = 1
    rearmed = ()
    weight_us = 360
    time_limit_ns = 1.5e6
    slots = 300000

    def script(self, commands):
        self.bring_up(commands)
        reg.software_records(commands, 1, self.ratio, pre=self.pre, post=self.post)
        status = reg.capture(self.train_slice, reg.CAP_STATUS)
        commands.mark("train_fail")
        commands.write(reg.capture(self.train_slice, reg.CAP_COMMAND), reg.CAP_TRAIN)
        commands.poll(status, reg.CAP_TRAINED | reg.CAP_TRAIN_FAILED | CAP_TRAINING, reg.CAP_TRAIN_FAILED, 400000)
        commands.expect(reg.capture(self.train_slice, reg.CAP_FAULTS), FAULT_TRAINING, FAULT_TRAINING)
        reg.spi_write(commands, self.train_slice, reg.ADC_TEST_MODE, reg.ADC_TEST_TRAIN)
        commands.write(reg.capture(self.train_slice, reg.CAP_COMMAND), reg.CAP_TRAIN)
        commands.poll(status, reg.CAP_TRAINED | reg.CAP_TRAIN_FAILED | CAP_TRAINING, reg.CAP_TRAINED, 400000)
        reg.spi_write(commands, self.train_slice, reg.ADC_TEST_MODE, 0)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 400000)
        commands.mark("rejoined")
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)


class ShortReset(DomainReset):
    """One domain reset during a record, the reset domain's own register read at once and
    again until it answers, then a correct next record."""
    group = "short"
    post = 1500
    weight_us = 330
    reads = 8
    settle_ns = 0

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.wait(4000)
        commands.mark("reset")
        reg.reset_domain(commands, self.domain)
        if self.settle_ns:
            commands.wait(self.settle_ns)
        for _ in range(self.reads):
            commands.read(RESET_PROBES[self.domain])
        commands.mark("probed")
        commands.poll(RESET_PROBES[self.domain], 0, 0, 400000)
        commands.add("records", 1, "400000")
        if self.domain.startswith("slice"):
            # the slice rejoins at the next SYNC launch, and a trigger counts only once
            # PRE outputs of the new segment are written (faults chapter, Hold, flush,
            # restart and rejoin, step 6; acquisition chapter, Stops, flushes and faults)
            for s in range(4):
                commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
            commands.mark("rejoined")
        reg.software_records(commands, 1, self.ratio, first=1, pre=self.pre, post=self.post)
        self.finish(commands)

    def extra_checks(self, run):
        """A read may fail only while the domain is held in reset, so errors come first."""
        start, end = run.mark_time("reset"), run.mark_time("probed")
        address = RESET_PROBES[self.domain]
        statuses = [int(f[3], 16) for f in checks.read_log(run.out / "tb.log")
                    if f[0] == "read" and start <= float(f[1]) <= end and int(f[2], 16) == address]
        if len(statuses) != self.reads:
            return [f"{len(statuses)} of {self.reads} reads of {address:#08x} after the reset were answered"]
        answered = [status == 0 for status in statuses]
        if answered[-1] is False or answered != sorted(answered):
            return [f"reads of {address:#08x} after the reset gave status {[hex(s) for s in statuses]}"]
        return []


class ShortResetSlice(ShortReset):
    domain = "slice1"


class ShortResetDsp(ShortReset):
    """The DSP reset restarts the directory, so the record open at the reset is never sent
    (clocks chapter, Resets) and only the record after the new bring-up arrives."""
    domain = "dsp"

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(2000)
        reg.software_trigger(commands)
        commands.wait(4000)
        commands.mark("reset")
        reg.reset_domain(commands, self.domain)
        for _ in range(self.reads):
            commands.read(RESET_PROBES[self.domain])
        commands.mark("probed")
        commands.poll(RESET_PROBES[self.domain], 0, 0, 400000)
        self.bring_up(commands)
        reg.software_records(commands, 1, self.ratio, pre=self.pre, post=self.post)
        self.finish(commands)

    def records_expected(self):
        return 1

    def expected(self, index, header, run):
        return Case.expected(self, index, header, run)

    def numbering(self, index):
        return -1


class ShortResetUsb(ShortReset):
    """A request still in the bridge when the USB reset starts is dropped without a reply
    (host port chapter, Requests), so the reads start once the reset is over."""
    domain = "usb"
    settle_ns = 1000


class ShortResetMemory(ShortReset):
    domain = "memory"
    ring_restarts = (1,)


class ShortDrift(Case):
    """Records while every data clock wanders by up to 1.5 ns and the bridge runs 100 ppm slow."""
    group = "short"
    ratio = 16
    weight_us = 300
    converter = {"adc0_drift_ps": 1500, "adc1_drift_ps": 1200, "adc2_drift_ps": 1500, "adc3_drift_ps": 1000,
                 "adc_drift_period_ns": 60000, "adc1_skew2_ps": 300, "adc2_skew5_ps": 250,
                 "adc3_skew7_ps": 350}
    plusarg_list = ("+usb_mhz=99.99",)


class LiveReadout(Case):
    """Back-to-back records at R = 8 read out while acquisition writes, at the real refresh
    interval, with a host that drains the bridge at 125 MB/s in blocks of 320 words."""
    group = "rates"
    ratio = 8
    pre = 16
    post = 32768
    records = 8
    crc_stages = ()
    slots = 1 << 20
    time_limit_ns = 10.0e6
    weight_us = 4000
    drain_ns = 3000000
    # TXE_N open on 320 of every 1,024 bridge clocks, 125 MB/s, with no random stalls
    plusarg_list = ("+sdram_refresh_scale=1", "+usb_txe_stall=0", "+usb_txe_open=320", "+usb_txe_window=1024",
                    "+usb_accept_log=accepts.log", "+sdram_command_log=sdram_commands.log")

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands, records=self.records)
        for index in range(self.records):
            commands.wait(reg.fill_time_ns(self.ratio, self.pre))
            commands.mark(f"software{index}")
            reg.software_trigger(commands)
            commands.mark(f"software{index}_done")
            # the next trigger must find the record closed and the next one armed
            commands.wait(self.post * self.ratio * SAMPLE_NS + 10000)
        commands.add("records", self.records, str(self.drain_ns))
        commands.expect(reg.ACQ_STATUS, 0, reg.ACQ_FAULT_BITS)
        commands.expect(reg.ACQ_LATE_TRIGGERS, 0)
        commands.expect(reg.ACQ_RECORDS_TAKEN, self.records)

    def finish(self, commands):
        pass

    def extra_checks(self, run):
        words = checks.read_words(run.out / "rx_words.hex")
        accepts = rates.read_accepts(run.out / "accepts.log")
        sdram = rates.read_commands(run.out / "sdram_commands.log")
        figures = rates.live_readout(words, accepts, sdram)
        (run.out / "rates.txt").write_text(rates.summary(figures) + "\n")
        return rates.check_live(figures)


class LiveReadoutShortBursts(LiveReadout):
    """The same with TXE_N open on 5 of every 16 clocks, also 125 MB/s."""
    # a register reply can wait behind a data packet, 218 us at 3 words in 16 clocks
    plusarg_list = ("+sdram_refresh_scale=1", "+usb_txe_stall=0", "+usb_txe_open=5", "+usb_txe_window=16",
                    "+usb_reply_timeout_ns=400000", "+usb_accept_log=accepts.log",
                    "+sdram_command_log=sdram_commands.log")
    drain_ns = 6000000


class ReadoutAfterStop(Case):
    """One record of 1 MB at R = 8, read out once acquisition has stopped, against the
    bridge's random flow control."""
    group = "rates"
    ratio = 8
    pre = 16
    post = 524288
    records = 1
    crc_stages = ()
    slots = 1 << 20
    time_limit_ns = 12.0e6
    weight_us = 10000
    plusarg_list = ("+sdram_refresh_scale=1", "+usb_accept_log=accepts.log",
                    "+sdram_command_log=sdram_commands.log")

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands, records=1)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.wait(self.post * self.ratio * SAMPLE_NS)
        commands.add("records", 1, "6000000")
        commands.expect(reg.ACQ_STATUS, 0, reg.ACQ_FAULT_BITS)

    def finish(self, commands):
        pass

    def extra_checks(self, run):
        words = checks.read_words(run.out / "rx_words.hex")
        accepts = rates.read_accepts(run.out / "accepts.log")
        sdram = rates.read_commands(run.out / "sdram_commands.log")
        figures = rates.readout_after_stop(words, accepts, sdram)
        (run.out / "rates.txt").write_text(rates.summary(figures) + "\n")
        return rates.check_readout(figures)


class ReadoutHalfOpen(ReadoutAfterStop):
    """The same with TXE_N open on 512 of every 1,024 clocks, the least that the bridge is
    assumed to offer."""
    plusarg_list = ("+sdram_refresh_scale=1", "+usb_txe_stall=0", "+usb_txe_open=512", "+usb_txe_window=1024",
                    "+usb_accept_log=accepts.log", "+sdram_command_log=sdram_commands.log")


class ReadoutAnyStall(ReadoutAfterStop):
    """The record written with TXE_N held high, then read out once acquisition has stopped
    with TXE_N high on each clock independently, a third of the clocks, so that stalls of
    one clock and longer come at any clock as the host port chapter allows."""
    plusarg_list = ("+sdram_refresh_scale=1", "+usb_txe_stall=0", "+usb_txe_refuse=33",
                    "+usb_accept_log=accepts.log", "+sdram_command_log=sdram_commands.log")
    time_limit_ns = 16.0e6

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands, records=1)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.add("usb_stall", 100)
        commands.wait(self.post * self.ratio * SAMPLE_NS + 10000)
        commands.add("usb_stall", 0)
        commands.add("records", 1, "8000000")
        commands.expect(reg.ACQ_STATUS, 0, reg.ACQ_FAULT_BITS)


ACQ_SEQUENCE = reg.ACQ + 0x6
ACQ_RING_FULL = 1 << 3
CAP_LEVEL = 0x05
CAP_ALIGN_DELAY = 0x23
CAP_LAUNCH_MARKER_TS = 0x2A
COMBINER_STATUS = reg.COMBINER + 0x4
COMBINER_TRIGGERS = reg.COMBINER + 0x5
DIRECTORY_CLOSED = 1


def reads_of(run, address):
    """Logged reads of one address that completed without error, as lists of words."""
    return [[int(value, 16) for value in f[4:]] for f in checks.read_log(run.out / "tb.log")
            if f[0] == "read" and int(f[2], 16) == address and int(f[3], 16) == 0]


def received_headers(run):
    received, _ = checks.split_records(checks.read_words(run.out / "rx_words.hex"))
    return [item.header for item in received]


def received_by_sequence(run):
    """Received records by sequence number."""
    if getattr(run, "by_sequence", None) is None:
        received, _ = checks.split_records(checks.read_words(run.out / "rx_words.hex"))
        run.by_sequence = {item.header[0]: item for item in received if item.header}
    return run.by_sequence


def header_ts(header):
    return header[2] | header[3] << 32 if len(header) > 3 else None


class EdgeCase(Case):
    """Records on rising edges of unit A over a square wave of square full-rate samples."""
    signal = "step"
    square = 272
    level, hyst = 0, 1000

    def codes(self):
        return [make_stimulus.step_codes(self.slots, s, self.seed, period=self.square) for s in range(4)]

    def edge_trigger(self, commands):
        commands.write(reg.TRIGGER_A + reg.TRIGGER_LEVEL, self.level, self.hyst)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_POLARITY, 0)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_MODE, reg.MODE_EDGE)
        commands.write(reg.COMBINER_HOLDOFF, 0)
        reg.set_source(commands, reg.SOURCE_A)

    def edges(self, run):
        cache = self.__dict__.setdefault("edge_cache", {})
        if id(run.model) not in cache:
            cache[id(run.model)] = model_events(run, "edge", 0, level=self.level, hyst=self.hyst)
        return cache[id(run.model)]

    def edge_at_or_after(self, run, t):
        events = self.edges(run)
        later = events[events >= t]
        return int(later[0]) if len(later) else -1


class RingFullRewind(EdgeCase):
    """Records on every edge that the engine can take, with NUM_RECORDS 0, while the
    bridge takes no word from before the ARM. The directory fills before the ring, so
    acquisition must stop with ring full after record 127, and the rewind after a USB
    reset must send record 0 first and every record once.

    TXE_N stays high, so the ARM is posted and its reply waits in the host port. The USB
    reset comes from a stop of the bridge clock.
    """
    group = "full"
    ratio = 8
    pre = 2
    post = 2
    records = 128
    crc_stages = ()
    slots = 68 * 4000
    time_limit_ns = 2.0e6
    weight_us = 700

    def script(self, commands):
        self.bring_up(commands)
        self.edge_trigger(commands)
        commands.write(reg.ACQ_NUM_RECORDS, 0)
        commands.add("usb_stall", 100)
        commands.wait(1000)
        commands.mark("arm")
        commands.add("post", f"{reg.ACQ_COMMAND:x}", f"{reg.ACQ_ARM:x}")
        # 129 edges that the engine can take come in 90 us
        commands.wait(150000)
        commands.mark("usb_stop")
        commands.add("usb_stop", "3000")
        commands.add("usb_stall", 10)
        commands.add("records", self.records, "600000")
        commands.wait(20000)
        commands.read(reg.ACQ_STATUS, 3)

    def expected(self, index, header, run):
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "valid": self.pre + self.post,
                    "source": reg.SOURCE_A}
        t = header_ts(header)
        firsts = received_first_outputs(run)
        if index and index - 1 < len(firsts):
            # the first edge whose j_first is at or after the arming output
            rearm = firsts[index - 1] + self.pre + self.post + checks.REARM_OUTPUTS
            events = self.edges(run)
            later = events[events // self.ratio - self.pre >= rearm]
            expected["t"] = int(later[0]) if len(later) else -1
        else:
            expected["t"] = self.edge_at_or_after(run, t)
        return expected

    def extra_checks(self, run):
        problems = []
        headers = received_headers(run)
        if headers and headers[0][0] != 0:
            problems.append(f"the rewind after the USB reset sent the header of sequence {headers[0][0]} first, "
                            "not that of record 0")
        sequences = [header[0] for header in headers]
        repeated = sorted({s for s in sequences if sequences.count(s) > 1})
        if repeated:
            problems.append(f"sequences sent more than once: {repeated}")
        reads = reads_of(run, reg.ACQ_STATUS)
        if not reads or len(reads[-1]) < 3:
            return problems + ["STATUS, RECORDS_TAKEN and SEQUENCE were not read after the readout"]
        status, taken, sequence = reads[-1][:3]
        if not status & ACQ_RING_FULL:
            problems.append(f"STATUS {status:#x} without ring full once the directory held 128 unread records")
        if taken != self.records or sequence != self.records:
            problems.append(f"RECORDS_TAKEN {taken} and SEQUENCE {sequence}, expected {self.records} each: "
                            "acquisition must stop with ring full after record 127")
        return problems


class DspResetDirectory(Case):
    """A DSP reset after one record has been read out. The directory window must show
    no closed entry afterwards, and SEQUENCE must read 0."""
    group = "full"
    records = 1
    crc_stages = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.software_records(commands, 1, self.ratio, pre=self.pre, post=self.post)
        commands.read(DIRECTORY, 8)
        commands.read(DIRECTORY + 8, 8)
        commands.mark("reset")
        reg.reset_domain(commands, "dsp")
        commands.poll(reg.HK_ID, 0, 0, 400000)
        commands.poll(reg.ACQ_STATUS, 0, 0, 400000)
        commands.mark("after_reset")
        commands.read(DIRECTORY, 8)
        commands.read(DIRECTORY + 8, 8)
        commands.read(ACQ_SEQUENCE)

    def extra_checks(self, run):
        reset = run.mark_time("reset")
        entries = [(float(f[1]), [int(value, 16) for value in f[4:]])
                   for f in checks.read_log(run.out / "tb.log")
                   if f[0] == "read" and int(f[2], 16) == DIRECTORY and int(f[3], 16) == 0]
        before = [words for at, words in entries if at < reset]
        after = [words for at, words in entries if at > reset]
        sequence = reads_of(run, ACQ_SEQUENCE)
        if not before or not after or not sequence:
            return ["directory entry 0 or SEQUENCE was not read without error before and after the DSP reset"]
        problems = []
        if not before[-1][1] & DIRECTORY_CLOSED:
            problems.append(f"entry 0 before the DSP reset has word 1 {before[-1][1]:#010x}, not closed")
        if after[-1][1] & DIRECTORY_CLOSED:
            problems.append(f"entry 0 after the DSP reset is still closed (words 0 to 7: "
                            f"{' '.join(f'{w:08x}' for w in after[-1])}), the reset must clear the directory")
        if sequence[-1][0] != 0:
            problems.append(f"SEQUENCE {sequence[-1][0]} after the DSP reset, expected 0")
        return problems


class RealignRepeat(Case):
    """REALIGN several times with nothing else changed. D is measured afresh at the first
    launch after each REALIGN, so it and the FIFO level at which each slice joins must stay
    where the bring-up put them. The measurement can move by a clock with the SYNC edge
    against the sampling instants, which the tolerances allow."""
    group = "full"
    records = 0
    crc_stages = ()
    realigns = 4
    delay_tolerance = 2
    level_tolerance = 4
    time_limit_ns = 1.5e6

    def script(self, commands):
        self.bring_up(commands)
        self.read_alignment(commands)
        for index in range(self.realigns):
            commands.write(reg.capture(0, reg.CAP_COMMAND), reg.CAP_REALIGN)
            commands.mark(f"repeat{index}")
            for s in range(4):
                commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
            self.read_alignment(commands)

    def read_alignment(self, commands):
        commands.read(reg.capture(0, CAP_ALIGN_DELAY))
        for s in range(4):
            commands.read(reg.capture(s, CAP_LEVEL))

    def extra_checks(self, run):
        delays = [words[0] for words in reads_of(run, reg.capture(0, CAP_ALIGN_DELAY))]
        levels = [[words[0] >> 16 & 0x3FF for words in reads_of(run, reg.capture(s, CAP_LEVEL))] for s in range(4)]
        if len(delays) != self.realigns + 1 or any(len(joined) != self.realigns + 1 for joined in levels):
            return [f"ALIGN_DELAY read {len(delays)} times and LEVEL {[len(j) for j in levels]} times without "
                    f"error, expected {self.realigns + 1} each"]
        problems = []
        first = delays[0] & 0xFFFF
        for index, value in enumerate(delays):
            if not value >> 31:
                problems.append(f"alignment {index}: D not valid (ALIGN_DELAY {value:#010x})")
            elif abs((value & 0xFFFF) - first) > self.delay_tolerance:
                problems.append(f"REALIGN {index}: D {value & 0xFFFF} clocks after bring-up gave {first}, "
                                f"D must be measured afresh (D over the REALIGNs: "
                                f"{[d & 0xFFFF for d in delays]})")
        for s in range(4):
            for index, joined in enumerate(levels[s][1:], 1):
                if abs(joined - levels[s][0]) > self.level_tolerance:
                    problems.append(f"slice {s}: FIFO level at join {levels[s]} over the REALIGNs, "
                                    f"not that of the bring-up ({levels[s][0]})")
                    break
        return problems


class RealignLowerNumbering(EdgeCase):
    """Records on every edge of unit A with NUM_RECORDS 0 and HOLDOFF 0, then a REALIGN that
    restarts the numbering at TS_PRESET 0, below every timestamp of the first numbering.
    Triggers of the new numbering must be passed on and records must go on while the
    engine stays armed. The record open at the REALIGN, and the one open at the final
    STOP, may close truncated."""
    group = "full"
    ratio = 8
    pre = 40
    post = 600
    records = 8
    square = 1500
    new_preset = 0
    crc_stages = ()
    slots = 375 * 800
    time_limit_ns = 1.5e6
    weight_us = 420

    def script(self, commands):
        self.bring_up(commands)
        self.edge_trigger(commands)
        commands.write(reg.ACQ_NUM_RECORDS, 0)
        commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
        commands.add("records", 4, f"{6 * reg.record_time_ns(self.ratio, self.post):.0f}")
        commands.read(COMBINER_TRIGGERS)
        reg.set_ts_preset(commands, self.new_preset)
        self.align(commands)
        commands.read(COMBINER_TRIGGERS)
        commands.wait(40000)
        commands.read(COMBINER_STATUS, 2)
        commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
        commands.wait(30000)
        commands.read(reg.ACQ_STATUS, 2)

    def records_expected(self):
        return None

    def is_rearmed(self, index):
        return index > 0

    def numbering_of(self, index, header):
        t = header_ts(header)
        if t is None:
            return 0
        later = t >= self.new_preset if self.new_preset > self.ts_preset else t < self.ts_preset
        return -1 if later else 0

    def preset(self, numbering):
        return self.ts_preset if numbering == 0 else self.new_preset

    def expected(self, index, header, run):
        total = self.pre + self.post
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "valid": total,
                    "source": reg.SOURCE_A, "t": self.edge_at_or_after(run, header_ts(header))}
        if header[1] & checks.TRUNCATED:
            expected["free_flags"] = checks.TRUNCATED
            del expected["valid"]
            expected["valid_range"] = (0, total)
        headers = received_headers(run)
        if index and self.numbering_of(index - 1, headers[index - 1]) != self.numbering_of(index, header):
            expected["after_flush"] = True
        return expected

    def extra_checks(self, run):
        headers = received_headers(run)
        old = [i for i, header in enumerate(headers) if self.numbering_of(i, header) == 0]
        new = [i for i, header in enumerate(headers) if self.numbering_of(i, header) == -1]
        triggers = [words[0] for words in reads_of(run, COMBINER_TRIGGERS)]
        status = reads_of(run, COMBINER_STATUS)
        problems = []
        if len(old) < 4:
            problems.append(f"{len(old)} records before the REALIGN, expected at least 4")
        if len(new) < 2:
            problems.append(f"{len(new)} records in the numbering from TS_PRESET {self.new_preset} in 40 us of "
                            f"unit A edges every {self.square} samples, expected records to go on after the REALIGN "
                            f"(combiner TRIGGERS {triggers} before the REALIGN, after alignment and 40 us later, "
                            f"STATUS {[hex(words[0]) for words in status]})")
        allowed = {old[-1] if old else None, len(headers) - 1}
        for index, header in enumerate(headers):
            if header[1] & checks.TRUNCATED and index not in allowed:
                problems.append(f"record {index} truncated, which only the REALIGN or the STOP may do")
        return problems


class LookupCrcHold(Case):
    """Lookup-stage signatures over windows across a HOLD of each slice in turn.

    A HOLD reaches the held slice's lookup stage a few clocks before the capture gap
    that it causes in every slice. Only valid samples may be signed, so the signature
    must equal the model's over the samples that the lookup stage marks valid, taken
    either clock by clock (every slice valid) or slice by slice. The testbench logs each
    slice's lookup valid with the timestamp of the clock.

    HOLD is set and cleared by adding and taking 1 from CONTROL, which keeps the OFFSET
    written at bring-up, so the hold lasts a read and a write of the bus plus the wait.
    The window start is written 8 us of samples after the last launch's marker, so the
    hold falls inside the window.
    """
    group = "full"
    records = 0
    crc_stages = ()
    crc_length = 6000
    window_ahead = 6400
    hold_after_arm_ns = 6200.0
    # held slice and wait between setting and clearing HOLD
    holds = ((0, 0.0), (1, 0.0), (2, 200.0), (3, 400.0))
    time_limit_ns = 1.5e6

    def script(self, commands):
        self.bring_up(commands)
        for index, (slice_index, wait) in enumerate(self.holds):
            commands.add("write_sum", f"{reg.CRC_START_LOW:x}", f"{reg.capture(0, CAP_LAUNCH_MARKER_TS):x}",
                         self.window_ahead)
            commands.write(reg.CRC_LENGTH, *([self.crc_length] * len(reg.CRC_STAGES)))
            commands.mark(f"arm{index}")
            commands.write(reg.CRC_CONTROL, 1)
            commands.wait(self.hold_after_arm_ns)
            control = reg.capture(slice_index, reg.CAP_CONTROL)
            commands.mark(f"hold{index}")
            commands.add("write_sum", f"{control:x}", f"{control:x}", 1)
            if wait:
                commands.wait(wait)
            commands.add("write_sum", f"{control:x}", f"{control:x}", -1)
            commands.mark(f"release{index}")
            commands.wait(15000)
            commands.read(reg.crc_status_address("lookup"))
            commands.read(reg.crc_result_address("lookup"))
            commands.mark(f"read{index}")

    def model_signatures(self, run, start, changes):
        """Signatures over the samples valid clock by clock and slice by slice, the
        window's first and last timestamp, and the clocks with only some slices valid."""
        model = run.model
        span = changes[-1][0] - changes[0][0] if changes else 0
        stamps = np.arange(start - start % 8, start + self.crc_length + span + 64, dtype=np.int64)
        position = stamps - model.ts_preset
        if position[0] < 0 or position[-1] >= len(model.corr):
            return None
        values = np.asarray(model.corr, dtype=np.int64)[position]
        clocks = stamps - stamps % 8
        change_ts = np.asarray([ts for ts, _ in changes], dtype=np.int64)
        change_value = np.asarray([value for _, value in changes], dtype=np.int64)
        which = np.searchsorted(change_ts, clocks, side="right") - 1
        state = np.where(which >= 0, change_value[np.maximum(which, 0)], 0xF)
        own = (state >> (stamps % 4)) & 1 == 1
        whole = state == 0xF
        signatures = {}
        for name, mask in (("clock", whole), ("slice", own)):
            windows = crc.windows(stamps[mask], values[mask], 16, start, self.crc_length)
            signatures[name] = windows[0][1] if windows else None
        kept = stamps[whole]
        opened = int(np.searchsorted(kept, start))
        if opened + self.crc_length > len(kept):
            return None
        window = (int(kept[opened]), int(kept[opened + self.crc_length - 1]))
        partial = int(np.count_nonzero((state[::8] != 0xF) & (state[::8] != 0)))
        return signatures, window, partial

    def extra_checks(self, run):
        log = checks.read_log(run.out / "tb.log")
        starts = [int(f[3], 16) | int(f[4], 16) << 32 for f in log
                  if f[0] == "write_sum" and int(f[2], 16) == reg.CRC_START_LOW]
        valid = [(float(f[1]), int(f[2], 16), int(f[3])) for f in log if f[0] == "lookup_valid"]
        if not valid:
            return ["the testbench log has no lookup valid changes"]
        problems = []
        for index, (slice_index, _) in enumerate(self.holds):
            name = f"slice {slice_index} held"
            try:
                arm, release, read = (run.mark_time(f"{label}{index}") for label in ("arm", "release", "read"))
            except RuntimeError as error:
                problems.append(f"{name}: {error}")
                continue
            status = [(float(f[1]), int(f[4], 16)) for f in log if f[0] == "read" and int(f[3], 16) == 0
                      and int(f[2], 16) == reg.crc_status_address("lookup") and release < float(f[1]) <= read]
            result = [int(f[4], 16) for f in log if f[0] == "read" and int(f[3], 16) == 0
                      and int(f[2], 16) == reg.crc_result_address("lookup") and release < float(f[1]) <= read]
            if index >= len(starts) or not status or not result:
                problems.append(f"{name}: the window start or the lookup signature was not logged")
                continue
            start = starts[index]
            if status[-1][1] & 0xFFFF == 0:
                problems.append(f"{name}: the lookup window never closed (status {status[-1][1]:#x})")
                continue
            if run.ts_at_time(arm) + 8 * 64 >= start:
                problems.append(f"{name}: CRC_START {start} had passed or was too near when the window was armed")
                continue
            changes = [(ts, value) for at, value, ts in valid if arm < at < read]
            found = self.model_signatures(run, start, changes)
            if found is None:
                problems.append(f"{name}: the window lies outside the modelled stream")
                continue
            signatures, window, partial = found
            gap = [ts for ts, value in changes if value != 0xF]
            if not gap or not window[0] < min(gap) <= max(gap) < window[1]:
                problems.append(f"{name}: the hold (lookup valid changes at {[ts for ts, _ in changes]}) does not "
                                f"lie inside the window {window}")
                continue
            if result[-1] not in (signatures["clock"], signatures["slice"]):
                problems.append(f"{name}: lookup CRC {result[-1]:#010x}, the model over valid samples gives "
                                f"{signatures['clock']:#010x} by whole clocks or {signatures['slice']:#010x} by each "
                                f"slice's own valid, with {partial} clocks before the gap in which only the held "
                                "slice is not valid")
        return problems


class RatioWhileArmed(Case):
    """RATIO_LOG2 written while the engine waits for its trigger. Arming starts again at
    the new ratio, so the record must carry L = 5 in its flags and hold R = 32 outputs."""
    group = "full"
    ratio = 8
    pre = 20
    post = 40
    records = 1
    new_ratio = 32
    crc_stages = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("ratio_change")
        reg.set_ratio(commands, self.new_ratio)
        commands.wait(reg.fill_time_ns(self.new_ratio, self.pre))
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.add("records", 1, f"{reg.record_time_ns(self.new_ratio, self.post):.0f}")

    def expected(self, index, header, run):
        expected = super().expected(index, header, run)
        expected["ratio"] = self.new_ratio
        return expected


class PostWhileWaiting(Case):
    """POST written while the engine waits for its trigger. The region was allocated for
    PRE 16 and POST 48, and a write reaches only a later allocation, so the record must be
    taken with that pair throughout: word 8, the valid length, the region and the data."""
    group = "full"
    ratio = 8
    pre = 16
    post = 48
    records = 1
    new_post = 400
    crc_stages = ()

    def script(self, commands):
        self.bring_up(commands)
        reg.arm(commands)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("post_change")
        commands.write(reg.ACQ_POST, self.new_post)
        commands.wait(2000)
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.add("records", 1, f"{reg.record_time_ns(self.ratio, self.new_post):.0f}")


ACQ_ALLOC_POINTER = reg.ACQ + 0x8
ACQ_ARMED = 1 << 0
ACQ_WAITING = 1 << 1
ACQ_POST_TRIGGER = 1 << 2
HIST_COUNTER = 0x805


def step_of(value, starts):
    """Index of the last start at or before value, or 0."""
    index = int(np.searchsorted(np.asarray(starts), value, side="right")) - 1
    return max(index, 0)


class StopAfterAcceptance(EdgeCase):
    """STOP written at a sweep of times after the rising edge that triggers a record, one
    ARM each. A stop before the acceptance drops the record, and a stop after it closes the
    record truncated with the outputs written so far. Each record must have a valid length
    from 0 to PRE + POST, word 9 inside its region and exact data over its valid length.

    The square wave rises every 20 us at phase 10000.3 ns. Each step arms 2 us after an
    edge and stops after the next one. A stale valid length can span every output since
    the record before, and the replies of the next step then wait behind its readout. The
    sweep therefore runs from the latest stop to the earliest, so that a record comes one
    step before each, and the wait from the ARM to the edge covers the readout of a step's
    worth of outputs. RXF_N and TXE_N stalls are off to keep the write time and the readout
    steady.
    """
    group = "full"
    ratio = 8
    pre = 8
    post = 40
    records = 1
    rearmed = ()
    square = 16000
    period_ns = 20000.0
    edge_phase_ns = 10000.3
    delays_ns = tuple(range(1200, 600, -40)) + tuple(range(600, 360, -20)) + tuple(range(360, 290, -10))
    plusarg_list = ("+usb_rxf_stall=0", "+usb_txe_stall=0")
    crc_stages = ()
    time_limit_ns = 2.0e6
    weight_us = 800

    def phase(self, after_edge):
        return f"{(self.edge_phase_ns + after_edge) % self.period_ns:.3f}"

    def script(self, commands):
        self.bring_up(commands)
        self.edge_trigger(commands)
        commands.write(reg.ACQ_NUM_RECORDS, 1)
        for index, delay in enumerate(self.delays_ns):
            commands.add("align", f"{self.period_ns:.0f}", self.phase(2000))
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.add("align", f"{self.period_ns:.0f}", self.phase(-1000))
            commands.add("align", f"{self.period_ns:.0f}", self.phase(delay))
            commands.mark(f"stop{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
        commands.wait(100000)
        commands.read(reg.ACQ_STATUS, 3)

    def records_expected(self):
        return None

    def step_edges(self, run):
        arms = [run.ts_at_time(run.mark_time(f"arm{index}")) for index in range(len(self.delays_ns))]
        return arms, [self.edge_at_or_after(run, ts) for ts in arms]

    def expected(self, index, header, run):
        arms, edges = self.step_edges(run)
        total = self.pre + self.post
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "source": reg.SOURCE_A,
                    "t": edges[step_of(header_ts(header), arms)]}
        if header[1] & checks.TRUNCATED:
            expected["free_flags"] = checks.TRUNCATED
            expected["valid_range"] = (0, total)
        else:
            expected["valid"] = total
        return expected

    def extra_checks(self, run):
        arms, _ = self.step_edges(run)
        outcome, problems = {}, []
        for header in received_headers(run):
            step = step_of(header_ts(header), arms)
            if step in outcome:
                problems.append(f"two records after the ARM of the stop {self.delays_ns[step]} ns after the edge")
                continue
            size = header[12] if len(header) > 12 else 0
            offset = (header[9] - header[11]) % checks.RING_WORDS if len(header) > 11 else None
            outcome[step] = (header[7], bool(header[1] & checks.TRUNCATED), offset, size)
        lines = []
        for delay, step in sorted((delay, step) for step, delay in enumerate(self.delays_ns)):
            if step not in outcome:
                lines.append(f"{delay} ns: dropped")
                continue
            valid, truncated, offset, size = outcome[step]
            lines.append(f"{delay} ns: valid {valid}{' truncated' if truncated else ''}, word 9 at base + {offset} "
                         f"of {size}")
        (run.out / "sweep.txt").write_text("\n".join(lines) + "\n")
        if not any(truncated for _, truncated, _, _ in outcome.values()):
            problems.append("no step closed a record truncated, so the sweep missed the acceptance: "
                            + "; ".join(lines))
        # later stops see more outputs written, one every R samples, within the jitter of the write
        ordered = sorted((delay, outcome[step][0]) for step, delay in enumerate(self.delays_ns)
                         if step in outcome and outcome[step][1])
        for (early, before), (late, after) in zip(ordered, ordered[1:]):
            if after + 4 < before:
                problems.append(f"valid length {before} for a stop {early} ns after the edge but {after} for one "
                                f"at {late} ns, so it does not count the outputs written")
        full = [delay for step, delay in enumerate(self.delays_ns) if step in outcome and not outcome[step][1]]
        if full and ordered:
            total = self.pre + self.post
            later = [delay for delay, _ in ordered if delay > min(full)]
            if later:
                problems.append(f"stops at {later} ns closed records truncated after one at {min(full)} ns came "
                                "after the close")
            below = [(delay, valid) for delay, valid in ordered if delay < min(full)]
            if below:
                delay, valid = below[-1]
                least = total - (min(full) - delay) / (self.ratio * SAMPLE_NS) - 4
                if valid < least:
                    problems.append(f"valid length {valid} for a stop {delay} ns after the edge, while one at "
                                    f"{min(full)} ns came after the close, so at least {least:.0f} outputs were "
                                    "written")
        return problems


class RegionOverRing(Case):
    """ARM with PRE and POST whose region S = PRE/2 + POST/2 + 33 exceeds the ring, then a
    software trigger and a STOP. The region cannot fit, so the ARM must end in ring full
    with no record and ALLOC_POINTER unchanged. One record with PRE 16 and POST 48 follows
    and must be taken as usual."""
    group = "full"
    records = 1
    crc_stages = ()
    pairs = ((0, 0x08000000), (0x80000000, 0x80000000), (0xFFFFFFFE, 0xFFFFFFFE))

    def script(self, commands):
        self.bring_up(commands)
        commands.write(reg.ACQ_NUM_RECORDS, 1)
        for pre, post in self.pairs:
            commands.read(ACQ_ALLOC_POINTER)
            reg.set_record(commands, pre, post)
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.wait(2000)
            commands.read(reg.ACQ_STATUS, 3)
            reg.software_trigger(commands)
            commands.wait(10000)
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
            commands.wait(5000)
            commands.read(ACQ_ALLOC_POINTER)
        reg.set_record(commands, self.pre, self.post)
        reg.arm(commands)
        commands.wait(reg.fill_time_ns(self.ratio, self.pre))
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.wait(reg.record_time_ns(self.ratio, self.post))

    def records_expected(self):
        return None

    def expected(self, index, header, run):
        if header[8] != self.pre + self.post:
            return None
        expected = super().expected(0, header, run)
        expected["sequence"] = 0
        return expected

    def extra_checks(self, run):
        problems = []
        headers = received_headers(run)
        for header in headers:
            if header[8] != self.pre + self.post:
                problems.append(f"record {header[0]} taken with allocated length {header[8]}, valid length "
                                f"{header[7]}, region of {header[12]} words and word 9 at base + "
                                f"{(header[9] - header[11]) % checks.RING_WORDS}: a region larger than the ring "
                                "must end the ARM in ring full")
        if sum(header[8] == self.pre + self.post for header in headers) != 1:
            problems.append(f"{len(headers)} records received, expected only the one with PRE {self.pre} and "
                            f"POST {self.post}")
        alloc = [words[0] for words in reads_of(run, ACQ_ALLOC_POINTER)]
        status = reads_of(run, reg.ACQ_STATUS)
        if len(alloc) != 2 * len(self.pairs) or len(status) != len(self.pairs):
            return problems + ["ALLOC_POINTER or STATUS was not read without error at every pair"]
        for index, (pre, post) in enumerate(self.pairs):
            size = pre // 2 + post // 2 + 33
            name = f"PRE {pre:#x} POST {post:#x} (S = {size:#x} words, ring 2^25)"
            flags, taken, sequence = status[index][:3]
            if not flags & ACQ_RING_FULL or flags & (ACQ_ARMED | ACQ_WAITING | ACQ_POST_TRIGGER):
                problems.append(f"{name}: STATUS {flags:#x} after the ARM, expected ring full and not armed")
            if taken or sequence:
                problems.append(f"{name}: RECORDS_TAKEN {taken} and SEQUENCE {sequence} after the ARM, expected 0")
            before, after = alloc[2 * index], alloc[2 * index + 1]
            if after != before:
                problems.append(f"{name}: ALLOC_POINTER {before:#x} before the ARM and {after:#x} after the STOP, "
                                "expected no allocation")
        return problems


class LateExternalTrigger(Case):
    """External triggers whose timestamp EXT_OFFSET moves k outputs before the edge, one ARM
    each, k swept across the edge of the pre-trigger region. Each trigger must either be
    taken with its data intact, closing the record at once when it comes after output
    j_first + PRE + POST - 1, or be dropped and counted in LATE_TRIGGERS, and the sweep
    must give both."""
    group = "full"
    ratio = 8
    pre = 16
    post = 16
    records = 1
    rearmed = ()
    crc_stages = ()
    lags = (48, 64, 80, 96) + tuple(range(100, 122, 2))
    # the fixed delay of the trigger input, which EXT_OFFSET would take up, is 45 samples here
    tolerance = 64
    weight_us = 450

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        commands.write(reg.ACQ_NUM_RECORDS, 1)
        commands.read(reg.ACQ_LATE_TRIGGERS)
        for index, lag in enumerate(self.lags):
            commands.write(reg.COMBINER_EXT_OFFSET, -self.ratio * lag)
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.wait(4000)
            commands.mark(f"trigger{index}")
            commands.add("trigger", "1000", "50")
            commands.wait(8000)
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
            commands.read(reg.ACQ_LATE_TRIGGERS)
        commands.wait(20000)

    def records_expected(self):
        return None

    def predicted(self, run):
        """Timestamp of each trigger from the sample at its edge and EXT_OFFSET."""
        times = [run.trigger_time(index) for index in range(len(self.lags))]
        if None in times:
            raise RuntimeError("the timebase log lacks an external trigger edge")
        return [run.ts_at_time(at) - self.ratio * lag for at, lag in zip(times, self.lags)]

    def step_of_record(self, run, header):
        predicted = self.predicted(run)
        t = header_ts(header)
        return min(range(len(predicted)), key=lambda index: abs(predicted[index] - t))

    def expected(self, index, header, run):
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "valid": self.pre + self.post,
                    "source": reg.SOURCE_EXTERNAL, "closed_at_once": True}
        predicted = self.predicted(run)[self.step_of_record(run, header)]
        expected["t_range"] = (predicted - self.tolerance, predicted + self.tolerance)
        return expected

    def extra_checks(self, run):
        late = [words[0] for words in reads_of(run, reg.ACQ_LATE_TRIGGERS)]
        if len(late) != len(self.lags) + 1:
            return ["LATE_TRIGGERS was not read without error before the first step and after each"]
        taken = {}
        for header in received_headers(run):
            taken.setdefault(self.step_of_record(run, header), []).append(header)
        problems, lines, outcomes = [], [], set()
        for step, lag in enumerate(self.lags):
            counted = late[step + 1] - late[step]
            records = taken.get(step, [])
            lines.append(f"k {lag}: {len(records)} records, LATE_TRIGGERS +{counted}"
                         + "".join(f", record {h[0]} valid {h[7]} flags {h[1]:#x}" for h in records))
            if len(records) + counted != 1:
                problems.append(f"k {lag}: {len(records)} records and LATE_TRIGGERS +{counted}, the trigger must be "
                                "either taken or dropped and counted")
            outcomes.add("taken" if records else "dropped" if counted else None)
        for outcome in ("taken", "dropped"):
            if outcome not in outcomes:
                problems.append(f"no trigger of the sweep was {outcome}, so k no longer crosses the edge of the "
                                "pre-trigger region")
        (run.out / "late.txt").write_text("\n".join(lines) + "\n")
        return problems


class EarlyTriggerAtClose(EdgeCase):
    """Two records per ARM on pulses: the first record's trigger, then a pulse whose j_first
    lies d outputs before the arming output j_arm of the second region, then one at j_arm + 5.
    Only a trigger with j_first at or after j_arm may be taken early, so the second record
    must take the third pulse, with word 9 from j_arm and exact data.

    d runs from 58 down to 40 in single outputs, with the second pulse also a DSP clock
    earlier in the same output, so its trigger reaches the engine at every clock from
    before the first record's close to after the next allocation. The steps take their
    places in the stimulus cycle from just after the bring-up on.
    """
    group = "full"
    ratio = 16
    pre = 60
    post = 264
    records = 2
    crc_stages = ()
    steps = tuple((distance, shift) for distance in range(58, 39, -1) for shift in (0, -8))
    step_samples = 14400
    first_pulse = 3200
    first_place = 19
    pulse_width = 48
    slots = len(steps) * step_samples // 4
    time_limit_ns = 1.5e6
    weight_us = 1100

    def place(self, step):
        return (step + self.first_place) % len(self.steps)

    def codes(self):
        n = 4 * np.arange(self.slots, dtype=np.int64)
        rearm = self.pre + self.post + checks.REARM_OUTPUTS
        starts = []
        for step, (distance, shift) in enumerate(self.steps):
            first = self.place(step) * self.step_samples + self.first_pulse
            starts += [first, first + self.ratio * (rearm - distance) + shift, first + self.ratio * (rearm + 5)]
        codes = []
        for s in range(4):
            high = np.zeros(self.slots, dtype=bool)
            for start in starts:
                high |= (n + s >= start) & (n + s < start + self.pulse_width)
            codes.append(np.where(high, 4000, -4000).astype(np.int64) + make_stimulus.CODE_MID)
        return codes

    def script(self, commands):
        self.bring_up(commands)
        self.edge_trigger(commands)
        commands.write(reg.ACQ_NUM_RECORDS, self.records)
        cycle = SAMPLE_NS * self.step_samples * len(self.steps)
        for step in range(len(self.steps)):
            commands.add("align", f"{cycle:.0f}", f"{SAMPLE_NS * self.place(step) * self.step_samples + 500:.3f}")
            commands.mark(f"arm{step}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
        commands.add("records", 2 * len(self.steps), "60000")

    def records_expected(self):
        return 2 * len(self.steps)

    def is_rearmed(self, index):
        return index % 2 == 1

    def expected(self, index, header, run):
        expected = {"ratio": self.ratio, "pre": self.pre, "post": self.post, "valid": self.pre + self.post,
                    "source": reg.SOURCE_A}
        firsts = received_first_outputs(run)
        if index % 2 and index - 1 < len(firsts):
            # the first edge whose j_first is at or after the arming output
            rearm = firsts[index - 1] + self.pre + self.post + checks.REARM_OUTPUTS
            events = self.edges(run)
            later = events[events // self.ratio - self.pre >= rearm]
            expected["t"] = int(later[0]) if len(later) else -1
        else:
            arm = run.ts_at_time(run.mark_time(f"arm{index // 2}"))
            expected["t"] = self.edge_at_or_after(run, arm)
        return expected

    def extra_checks(self, run):
        firsts = received_first_outputs(run)
        problems = []
        for step, (distance, shift) in enumerate(self.steps):
            if 2 * step + 1 >= len(firsts):
                break
            rearm = firsts[2 * step] + self.pre + self.post + checks.REARM_OUTPUTS
            early = firsts[2 * step + 1] - rearm
            if early < 0:
                problems.append(f"d {distance}{' a clock earlier' if shift else ''}: the second record has j_first "
                                f"{firsts[2 * step + 1]}, {-early} outputs before j_arm {rearm}, expected the pulse "
                                "at j_arm + 5")
        return problems


class HistogramFreeCount(Case):
    """Free-mode histogram of a constant raw code 8004 in every slice, cleared and started
    together and stopped 8 us later. COUNTER counts the samples taken in each lane, so it
    must equal bin 4 of BASE 8000 in lane 0 and in lane 1, and no other bin may count."""
    group = "full"
    records = 0
    crc_stages = ()
    code = 8004
    base = 8000

    def codes(self):
        return [np.full(self.slots, self.code, dtype=np.int64) for _ in range(4)]

    def script(self, commands):
        self.bring_up(commands)
        for s in range(4):
            commands.write(reg.histogram(s, reg.HIST_CONFIG), 0)
            commands.write(reg.histogram(s, reg.HIST_BASE), self.base)
            commands.write(reg.histogram(s, reg.HIST_CONTROL), 1 << 2 | 1 << 0)
            commands.wait(8000)
            commands.write(reg.histogram(s, reg.HIST_CONTROL), 1 << 1)
            commands.poll(reg.histogram(s, reg.HIST_STATUS), 0x7, 1 << 1, 20000)
            commands.read(reg.histogram(s, HIST_COUNTER))
            for lane in range(2):
                commands.read(reg.histogram(s, 0x400 * lane), 8)
                commands.read(reg.histogram(s, 0x400 * lane + 8), 8)

    def extra_checks(self, run):
        problems = []
        for s in range(4):
            counter = reads_of(run, reg.histogram(s, HIST_COUNTER))
            bins = [reads_of(run, reg.histogram(s, 0x400 * lane)) + reads_of(run, reg.histogram(s, 0x400 * lane + 8))
                    for lane in range(2)]
            if not counter or any(len(words) != 2 for words in bins):
                problems.append(f"slice {s}: COUNTER or bins 0 to 7 were not read without error")
                continue
            lanes = []
            for words in bins:
                flat = words[0] + words[1]
                lanes.append([flat[2 * b] | (flat[2 * b + 1] & 0xF) << 32 for b in range(8)])
            hit = self.code - self.base
            for lane, values in enumerate(lanes):
                others = [b for b in range(8) if b != hit and values[b]]
                if others:
                    problems.append(f"slice {s} lane {lane}: bins {others} count a constant code of bin {hit}")
                if values[hit] != counter[-1][0]:
                    problems.append(f"slice {s} lane {lane}: COUNTER {counter[-1][0]}, bin {hit} holds {values[hit]}, "
                                    "COUNTER must count the samples taken in each lane")
            if not counter[-1][0]:
                problems.append(f"slice {s}: no sample counted in 8 us of free mode")
        return problems


CAP_FAULT_DISPLACED = 1 << 3
CAP_FAULT_WINDOW = 1 << 6
CAP_FAULT_SLIP = 1 << 8
CAP_PROBE_PENDING = 1 << 8


def timed_reads(run, address):
    """Logged reads of one address that completed without error, as (time, words)."""
    return [(float(f[1]), [int(value, 16) for value in f[4:]]) for f in checks.read_log(run.out / "tb.log")
            if f[0] == "read" and int(f[2], 16) == address and int(f[3], 16) == 0]


def lookup_states(run):
    """Lookup valid changes as (time, mask, timestamp of the clock), in time order."""
    return [(float(f[1]), int(f[2], 16), int(f[3])) for f in checks.read_log(run.out / "tb.log")
            if f[0] == "lookup_valid"]


def valid_runs(run, after):
    """Runs of clocks in which every slice's lookup output is valid, from a time on, as
    (first timestamp, timestamp after the last clock, first time, time after)."""
    states = lookup_states(run)
    before = [entry for entry in states if entry[0] <= after]
    if not before or before[-1][1] != 0xF:
        raise RuntimeError("the slices are not all valid at the start of the modelled span")
    runs, start = [], (run.ts_at_time(after), after)
    for at, mask, stamp in states[len(before):]:
        if mask == 0xF and start is None:
            start = (stamp, at)
        elif mask != 0xF and start is not None:
            runs.append((start[0], stamp, start[1], at))
            start = None
    if start is not None:
        runs.append((start[0], None, start[1], None))
    return runs


def gaps_between(runs):
    """Gaps between valid runs as (first timestamp, first valid timestamp after, start time, end time)."""
    return [(a[1], b[0], a[3], b[2]) for a, b in zip(runs, runs[1:])]


def segment_records(run, after, ratio, pre, post, software, arm):
    """Records of the system model over the clocks that the lookup stage showed valid.

    The model takes the same slice words as the stream model, one segment for each run of
    clocks in which every slice was valid, and one software trigger at the timestamp the
    image gave it.
    """
    words = run.model.words
    t0 = run.model.ts_preset
    clocks = words.shape[1] // 2
    segments = []
    for first, end, _, _ in valid_runs(run, after):
        start = max(0, (first - t0) // 8)
        stop = clocks if end is None else min(clocks, (end - t0) // 8)
        if start < stop:
            segments.append(system.Segment(int(start), int(stop), ratio))
    settings = system.Settings(t0=t0, ratio=ratio, pre=pre, post=post, records=1, source=reg.SOURCE_SOFTWARE,
                               software=[software], arm=arm)
    return system.acquire(words, settings, segments).records


def compare_entry(index, header, model_record):
    """Entry words 1 to 8 of a received record against the system model's record."""
    names = ("flags", "t low", "t high", "j_first low", "j_first high", "offset", "valid length",
             "allocated length")
    entry = model_record.entry
    return [f"record {index}: {name} {header[word]:#x}, the model gives {entry[word]:#x}"
            for word, name in enumerate(names, 1) if word < len(header) and header[word] != entry[word]]


def arming_window(run, start, ratio):
    """Earliest and latest arming timestamp that the system model can be given for an ARM
    written at a time.

    The engine writes from the output that reaches it in its allocation clock, and the
    model from the first output at or after its arming timestamp, so the window is R times
    the outputs that reach the manager from the start of the write to a few clocks after
    its reply. The run of consecutive outputs that holds the write gives their indices.
    """
    log = checks.read_log(run.out / "tb.log")
    replies = [float(f[1]) for f in log if f[0] == "write" and int(f[2], 16) == reg.ACQ_COMMAND
               and float(f[1]) >= start]
    runs = [(float(f[1]), int(f[2])) for f in log if f[0] == "output_run" and float(f[1]) <= start]
    if not replies or not runs:
        raise RuntimeError(f"no ARM write or output run at {start:.0f} ns")
    at, first = runs[-1]
    per_clock = LANES_PER_CLOCK / ratio

    def output(time):
        return first + math.floor((time - at) / DSP_CLOCK_NS * per_clock)

    return ratio * output(start), ratio * output(replies[0] + ARM_MARGIN_NS)


def model_armed(run, start, ratio, model_at):
    """System model records of one ARM at the earliest arming timestamp of its window, each
    with the record at the latest as later_arming, because word 9 follows the output at
    which writing began."""
    early, late = arming_window(run, start, ratio)
    records, others = model_at(early), model_at(late)
    if len(records) == len(others):
        for record, other in zip(records, others):
            record.later_arming = other
    return records


def compare_words(item, model_record):
    """Word 9 against the region base and the data words of a received record, against
    the system model's record. Beyond the model's known words only the lower half is fixed.

    Where the model's word 9 changes across the arming window, it must lie between the
    values at the two ends of the window.
    """
    header, entry = item.header, model_record.entry
    if len(header) < 13:
        return [f"record {header[0] if header else '?'}: header of {len(header)} words"]
    index = header[0]
    problems = []
    size = max(1, header[12])
    address = (header[9] - header[11]) % checks.RING_WORDS
    want = (entry[9] - entry[11]) % checks.RING_WORDS
    other = getattr(model_record, "later_arming", None)
    late = want if other is None else (other.entry[9] - other.entry[11]) % checks.RING_WORDS
    if other is not None and (other.entry[1:9] != entry[1:9] or list(other.words) != list(model_record.words)):
        problems.append(f"record {index}: the model's record changes across the arming window beyond word 9")
    if late == want and address != want:
        problems.append(f"record {index}: word 9 lies {address} words above the region base, the model gives {want}")
    elif (want - address) % size > (want - late) % size:
        problems.append(f"record {index}: word 9 lies {address} words above the region base, the model gives "
                        f"{late} to {want} over the arming window")
    words = [int(word) for word in model_record.words]
    if len(item.data) != len(words):
        problems.append(f"record {index}: {len(item.data)} data words, the model gives {len(words)}")
        return problems
    differing = [position for position, (word, model_word) in enumerate(zip(item.data, words))
                 if (word ^ model_word) & (0xFFFFFFFF if position < model_record.known_words else 0xFFFF)]
    if differing:
        first = differing[0]
        problems.append(f"record {index}: {len(differing)} of {len(words)} data words differ from the model's, "
                        f"first word {first} {item.data[first]:#010x}, model {words[first]:#010x}")
    return problems


class ProbeRejoin(Case):
    """A slip of converter 0, whose sampling instant lies between the SYNC edges at tap 0
    and at tap CAL_STEP (4), after the documented bring-up with SYNC_DELAY left at 0.

    The converters register SYNC with setup and hold times of 30 ps, and converter 0's SYNC
    is delayed so that its edge comes 50 ps before a sampling edge at tap 0 and 50 ps after
    it at tap 4. Its marker is therefore stable at tap 0 and one sample later at tap 4. The
    probe after the slip must find the window (FAULT 0x48, marker displaced and SYNC window),
    and the slice must rejoin. From then on, with only reads from the host for 500 us,
    FLUSH_COUNT and every FAULT_COUNT must stay as they were, every slice must stay aligned
    with no probe pending, and the lookup stage must stay valid in every slice.
    """
    group = "full"
    records = 0
    crc_stages = ()
    slots = 1 << 18
    time_limit_ns = 3.0e6
    weight_us = 900
    plusarg_list = ("+adc_sync_setup_ps=30", "+adc_sync_hold_ps=30", "+adc0_sync_delay_ps=2000")
    watch_ns = 500000.0
    status_every_ns = 20000.0
    probed_slice = 0
    expected_faults = CAP_FAULT_DISPLACED | CAP_FAULT_WINDOW

    def script(self, commands):
        self.bring_up(commands)
        commands.wait(20000)
        commands.mark("fault")
        self.fault(commands)
        commands.poll_any(reg.capture(self.probed_slice, reg.CAP_FAULTS), CAP_FAULT_WINDOW | CAP_FAULT_SLIP,
                          400000)
        for s in range(4):
            commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 400000)
        commands.mark("rejoined")
        self.read_counts(commands)
        for _ in range(round(self.watch_ns / self.status_every_ns)):
            commands.wait(self.status_every_ns)
            for s in range(4):
                commands.read(reg.capture(s, reg.CAP_STATUS))
        self.read_counts(commands)
        commands.mark("watched")

    def fault(self, commands):
        commands.add("adc_slip", self.probed_slice)

    def read_counts(self, commands):
        commands.read(reg.CASCADE_FLUSH_COUNT)
        for s in range(4):
            commands.read(reg.capture(s, reg.CAP_FAULTS), 2)

    def extra_checks(self, run):
        rejoined, watched = run.mark_time("rejoined"), run.mark_time("watched")
        flushes = [(at, words[0]) for at, words in timed_reads(run, reg.CASCADE_FLUSH_COUNT)
                   if rejoined <= at <= watched]
        faults = [[(at, words) for at, words in timed_reads(run, reg.capture(s, reg.CAP_FAULTS))
                   if rejoined <= at <= watched and len(words) == 2] for s in range(4)]
        if len(flushes) != 2 or any(len(reads) != 2 for reads in faults):
            return ["FLUSH_COUNT, FAULT and FAULT_COUNT were not read without error after the rejoin and at the end"]
        problems = []
        start, end = flushes[0][0], flushes[1][0]
        if end - start < 60000.0:
            problems.append(f"the counts were compared over {(end - start) / 1000:.0f} us, less than 60 us")
        cause = faults[self.probed_slice][0][1][0] & 0x1FF
        if cause != self.expected_faults:
            problems.append(f"slice {self.probed_slice}: FAULT {cause:#x} after the rejoin, expected "
                            f"{self.expected_faults:#x} (marker displaced, SYNC window found by the probe)")
        if flushes[0][1] != flushes[1][1]:
            problems.append(f"FLUSH_COUNT went from {flushes[0][1]} to {flushes[1][1]} in "
                            f"{(end - start) / 1000:.0f} us after the rejoin with nothing written")
        for s in range(4):
            before, after = (words[1] & 0xFFFF for _, words in faults[s])
            if before != after:
                problems.append(f"slice {s}: FAULT_COUNT went from {before} to {after} in "
                                f"{(end - start) / 1000:.0f} us after the rejoin (FAULT {faults[s][1][1][0]:#x})")
        for s in range(4):
            statuses = [(at, words[0]) for at, words in timed_reads(run, reg.capture(s, reg.CAP_STATUS))
                        if start < at < end]
            bad = [(at, value) for at, value in statuses
                   if not value & reg.CAP_ALIGNED or value & CAP_PROBE_PENDING]
            if len(statuses) < 3:
                problems.append(f"slice {s}: STATUS read {len(statuses)} times while watched")
            elif bad:
                problems.append(f"slice {s}: {len(bad)} of {len(statuses)} STATUS reads while watched show it "
                                f"unaligned or with a probe pending, the first {bad[0][1]:#x} at "
                                f"{(bad[0][0] - start) / 1000:.1f} us")
        states = lookup_states(run)
        held = [entry for entry in states if entry[0] <= start]
        left = [entry for entry in states if start < entry[0] < end and entry[1] != 0xF]
        if not held or held[-1][1] != 0xF:
            problems.append("the lookup stage was not valid in every slice when the counts were first read")
        if left:
            problems.append(f"the lookup stage lost a slice {len(left)} times while watched, the first "
                            f"(valid {left[0][1]:x}) {(left[0][0] - start) / 1000:.1f} us after the first read")
        return problems


class ProbeRejoinStop(ProbeRejoin):
    """As probe_rejoin, but slice 1's clock stops for 20 ns, which its marker check sees
    as a displacement. Slice 1's probe steps the shared side 0 delay to tap 4, which
    displaces converter 0's marker, and slice 0's own probe must then find the window and
    rejoin. The same 500 us without a change of the counts follow once every slice is
    aligned."""

    def fault(self, commands):
        commands.add("adc_stop", 1, "20.0")


class HoldGapCase(Case):
    """Software-triggered records around HOLD gaps of slice 2, each compared with the
    system model's record over the segments that the lookup stage showed."""
    group = "full"
    ratio = 8
    crc_stages = ()
    held_slice = 2

    def finish(self, commands):
        pass

    def set_hold(self, commands, value):
        control = reg.capture(self.held_slice, reg.CAP_CONTROL)
        commands.add("write_sum", f"{control:x}", f"{control:x}", value)

    def model_record(self, run, index, header):
        arm = run.mark_time(f"arm{index}")
        pre, post = header[6], header[8] - header[6]
        found = segment_records(run, arm, self.ratio, pre, post, header_ts(header), run.ts_at_time(arm))
        return found[0] if found else None


class OverrangeAcrossGap(HoldGapCase):
    """Overrange flags in every slice from about 100 outputs before a HOLD gap to 1,000
    samples into it, the HOLD cleared about 2.5 us after it was set, and a software trigger
    1.4 us after that. The record (PRE 120, POST 400) lies wholly after the gap, so no
    sample of its range carries the flag and its flags must be 0x301.

    The HOLD is set at a fixed phase of the stimulus cycle and the flagged slots are
    placed from it. The case checks that the flags and the gap fall as intended and that
    the record starts after the gap.
    """
    pre = 120
    post = 400
    records = 1
    slots = 200000
    weight_us = 400
    hold_phase_ns = 350000.0
    # the write that clears HOLD follows a read, so HOLD lasts about 1.5 us more than the wait
    hold_wait_ns = 1000.0
    trigger_after_ns = 1400.0
    # sampling time of the gap's first timestamp after the hold mark
    gap_sample_lag_ns = 740.0
    flagged_before_ns = 1000.0
    flagged_into_ns = 1250.0

    def codes(self):
        codes = super().codes()
        cycle = self.slots * SLOT_NS
        first = self.hold_phase_ns + self.gap_sample_lag_ns - self.flagged_before_ns
        last = self.hold_phase_ns + self.gap_sample_lag_ns + self.flagged_into_ns
        slots = np.arange(self.slots)
        for s in range(4):
            taken = (slots * SLOT_NS + s * SAMPLE_NS + SAMPLE_OFFSET_NS) % cycle
            codes[s] = codes[s] | ((taken >= first) & (taken < last)).astype(np.int64) << 14
        return codes

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_SOFTWARE)
        reg.arm(commands)
        commands.mark("arm0")
        commands.add("align", f"{self.slots * SLOT_NS:.0f}", f"{self.hold_phase_ns:.1f}")
        commands.mark("hold")
        self.set_hold(commands, 1)
        commands.wait(self.hold_wait_ns)
        self.set_hold(commands, -1)
        commands.mark("release")
        commands.wait(self.trigger_after_ns)
        commands.mark("software0")
        reg.software_trigger(commands)
        commands.mark("software0_done")
        commands.add("records", 1, f"{reg.record_time_ns(self.ratio, self.post):.0f}")

    def extra_checks(self, run):
        headers = received_headers(run)
        if len(headers) != 1 or len(headers[0]) < 9:
            return [f"{len(headers)} records received, expected one"]
        header = headers[0]
        gaps = gaps_between(valid_runs(run, run.mark_time("arm0")))
        if len(gaps) != 1:
            return [f"{len(gaps)} gaps in the lookup valid after the ARM, expected the one HOLD"]
        gap_first, gap_end, _, _ = gaps[0]
        flagged = np.flatnonzero(run.model.full & 0x4000) + run.model.ts_preset
        near = flagged[(flagged > gap_first - 4000) & (flagged < gap_end + 4000)]
        if not len(near):
            return ["no flagged sample near the gap"]
        j_first = header[4] | header[5] << 32
        (run.out / "gap.txt").write_text(f"gap {gap_first} to {gap_end}, flagged {near[0]} to {near[-1]}, "
                                         f"j_first*R {j_first * self.ratio}, flags {header[1]:#x}\n")
        problems = []
        before = (gap_first - int(near[0])) / self.ratio
        into = int(near[-1]) - gap_first
        if not 50 <= before <= 150:
            problems.append(f"the flags start {before:.0f} outputs before the gap at {gap_first}, not about 100")
        if not 1600 <= gap_end - gap_first <= 2400:
            problems.append(f"the gap lasts {gap_end - gap_first} samples, not about 2.5 us")
        if not 400 <= into <= gap_end - gap_first - 400:
            problems.append(f"the flags end {into} samples into the gap {gap_first} to {gap_end}, not well inside it")
        if j_first * self.ratio < gap_end:
            problems.append(f"the record starts at timestamp {j_first * self.ratio}, before the end of the gap "
                            f"at {gap_end}")
        if header[1] != 0x301:
            problems.append(f"flags {header[1]:#x}, expected 0x301 for a record after the gap with no flagged "
                            "sample in its range")
        model = self.model_record(run, 0, header)
        if model is None:
            problems.append(f"the system model takes no record for the software trigger at {header_ts(header)}")
        else:
            problems += compare_entry(0, header, model)
        return problems


class TriggerInGap(HoldGapCase):
    """Software triggers that reach the record engine in the middle of a HOLD gap, each
    microseconds from either end. The acquisition chapter takes such a trigger in the old
    segment and closes its record at the gap with the truncated flag, its valid length
    counting the outputs written before the gap. With PRE 600 the record starts about 2 us
    before the gap, and with PRE 16 it starts inside the gap and has a valid length of 0.
    Each record must equal the system model's.
    """
    pre = 600
    post = 400
    records = 2
    rearmed = ()
    slots = 300000
    time_limit_ns = 2.0e6
    lengths = ((600, 400), (16, 48))
    hold_wait_ns = 4000.0
    margin_ns = 1000.0

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_SOFTWARE)
        for index, (pre, post) in enumerate(self.lengths):
            reg.set_record(commands, pre, post)
            reg.arm(commands)
            commands.mark(f"arm{index}")
            commands.wait(reg.fill_time_ns(self.ratio, pre))
            self.set_hold(commands, 1)
            commands.wait(self.hold_wait_ns / 2)
            commands.mark(f"software{index}")
            reg.software_trigger(commands)
            commands.mark(f"software{index}_done")
            commands.wait(self.hold_wait_ns / 2)
            self.set_hold(commands, -1)
            commands.add("records", index + 1, f"{reg.record_time_ns(self.ratio, post):.0f}")

    def expected(self, index, header, run):
        pre, post = self.lengths[index]
        expected = {"ratio": self.ratio, "pre": pre, "post": post, "source": reg.SOURCE_SOFTWARE,
                    "flags": checks.TRUNCATED}
        model = self.model_record(run, index, header)
        if model is None:
            expected["valid_range"] = (0, pre + post)
        else:
            expected["valid"] = model.entry[7]
        return expected

    def extra_checks(self, run):
        headers = received_headers(run)
        gaps = gaps_between(valid_runs(run, run.mark_time("arm0")))
        problems, lines = [], []
        for index, header in enumerate(headers[:len(self.lengths)]):
            software, done = run.mark_time(f"software{index}"), run.mark_time(f"software{index}_done")
            inside = [gap for gap in gaps if gap[2] + self.margin_ns <= software and done + self.margin_ns <= gap[3]]
            t = header_ts(header)
            if not inside:
                problems.append(f"record {index}: the software write from {software:.0f} to {done:.0f} ns does not "
                                f"lie {self.margin_ns:.0f} ns inside a gap ({[(g[2], g[3]) for g in gaps]})")
            else:
                gap = inside[0]
                lines.append(f"record {index}: gap {gap[0]} to {gap[1]} ({gap[2]:.0f} to {gap[3]:.0f} ns), "
                             f"t {t}, j_first*R {(header[4] | header[5] << 32) * self.ratio}, valid {header[7]}, "
                             f"flags {header[1]:#x}")
            model = self.model_record(run, index, header)
            if model is None:
                problems.append(f"record {index}: the system model takes no record for the software trigger at "
                                f"timestamp {t}, which reached the engine inside the HOLD gap")
            else:
                problems += compare_entry(index, header, model)
        (run.out / "gap.txt").write_text("\n".join(lines) + "\n")
        return problems


CASCADE_SEGMENT_TS = reg.CASCADE_BASE + 0x3


def port_triggers(run, start, end, source=reg.SOURCE_SOFTWARE):
    """Triggers of one source at the acquisition manager's ports from one time to another, as (time, t)."""
    return [(float(f[1]), int(f[2])) for f in checks.read_log(run.out / "tb.log")
            if f[0] == "trigger_port" and int(f[3]) == source and start <= float(f[1]) < end]


def output_runs(run, start, end):
    """Runs of consecutive output indices that begin at the manager's ports from one time to
    another, as (time, first output, last output of the run before)."""
    return [(float(f[1]), int(f[2]), int(f[3])) for f in checks.read_log(run.out / "tb.log")
            if f[0] == "output_run" and start <= float(f[1]) < end]


def first_output(x_ts, ratio):
    """First output of a segment whose first valid x clock has timestamp x_ts."""
    return -(-(x_ts + 8 + cascade.support(ratio)) // ratio)


def last_output(end_ts, ratio):
    """Last output of a run of valid clocks that ends before timestamp end_ts.

    As in the system model, the run's y samples end 9 samples before its x samples.
    """
    return (end_ts - 9 - cascade.support(ratio)) // ratio


def model_segments(run, start, end, ratio, flushed=()):
    """System model segments from one time to another: the runs of clocks in which every
    slice was valid, each parted where a flushed segment opened (flushed holds the first x
    timestamps of those segments)."""
    t0 = run.model.ts_preset
    clocks = min(run.model.words.shape[1] // 2, (run.ts_at_time(end) - t0) // 8)
    cuts = sorted((first - t0) // 8 for first in flushed)
    segments = []
    for first, stop, _, _ in valid_runs(run, start):
        low = max(0, (first - t0) // 8)
        high = clocks if stop is None else min(clocks, (stop - t0) // 8)
        bounds = [low] + [cut for cut in cuts if low < cut < high] + [high]
        segments += [system.Segment(int(a), int(b), ratio) for a, b in zip(bounds, bounds[1:]) if a < b]
    return segments


class SegmentStartCase(Case):
    """Triggers just after a segment opens, one ARM of two records a step.

    The outcome of every trigger is worked out from the segment it lies in. A trigger whose
    j_first lies at or after the first output that a record may start at must take a whole
    record, and a later trigger then falls inside that record and is ignored. LATE_TRIGGERS
    may not change, and each step's records must equal the system model's over the same
    segments and triggers (entry words 1 to 8).
    """
    group = "full"
    ratio = 8
    crc_stages = ()
    pre = 8
    post = 600
    records = 2
    rearmed = ()
    source = reg.SOURCE_SOFTWARE
    time_limit_ns = 2.0e6
    second_after_ns = 3000.0
    # the modelled segments start this long before the ARM
    model_lead_ns = 0.0
    # the rest of the first record and its readout
    settle_ns = 9000.0

    def plan(self):
        """(PRE, delay of the swept trigger) of each step."""
        return [(self.pre, delay) for delay in self.delays_ns]

    def step_name(self, index):
        return f"d {self.plan()[index][1]} ns"

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, self.source)
        commands.write(reg.COMBINER_HOLDOFF, 0)
        commands.write(reg.ACQ_NUM_RECORDS, self.records)
        commands.read(reg.ACQ_LATE_TRIGGERS)
        for index, (pre, delay) in enumerate(self.plan()):
            reg.set_record(commands, pre, self.post)
            self.step_settings(commands, index)
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            self.step_triggers(commands, index, delay)
            commands.wait(self.settle_ns)
            commands.read(CASCADE_SEGMENT_TS, 2)
            commands.mark(f"stop{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
            commands.read(reg.ACQ_LATE_TRIGGERS)
        commands.wait(20000)

    def step_settings(self, commands, index):
        pass

    def step_triggers(self, commands, index, delay):
        self.open_segment(commands, index)
        if delay:
            commands.wait(delay)
        commands.mark(f"software{index}")
        reg.software_trigger(commands)
        commands.wait(self.second_after_ns)
        reg.software_trigger(commands)

    def records_expected(self):
        return None

    def steps(self, run):
        cache = self.__dict__.setdefault("step_cache", {})
        if id(run) not in cache:
            cache[id(run)] = [self.step(run, index) for index in range(len(self.plan()))]
        return cache[id(run)]

    def judge(self, t, boundary, pre, floor):
        """Record that a trigger at t must take, as (valid length, truncated) or None, and why.

        floor is the first output at which a record may start, the segment's first output
        or, after a record closed at a gap, the arming output 32 outputs later.
        """
        j_first = t // self.ratio - pre
        if j_first >= floor:
            return (pre + self.post, False), f"j_first {j_first} at or after output {floor}, whole record"
        return None, f"j_first {j_first} before output {floor}, ignored"

    def step(self, run, index):
        start, stop = run.mark_time(f"arm{index}"), run.mark_time(f"stop{index}")
        pre = self.plan()[index][0]
        boundary = self.boundary(run, index, start, stop)
        arrivals = [at for at, j, _ in output_runs(run, start, stop) if j == boundary["first"]]
        boundary["first_at"] = arrivals[0] if arrivals else None
        found = port_triggers(run, start, stop, self.source)
        triggers = [t for _, t in found]
        floor = boundary["first"]
        expected, reasons, places = {}, [], []
        for at, t in found:
            # clocks from the first output to the trigger at the manager's ports
            place = None if boundary["first_at"] is None else round((at - boundary["first_at"]) / 10.0)
            places.append(place)
            where = f"t {t} at the ports {place:+d} clocks from output {boundary['first']}" if place is not None \
                else f"t {t}"
            if len(expected) == self.records or any(not truncated for _, truncated in expected.values()):
                reasons.append(f"{where}, ignored after the record before")
                continue
            outcome, reason = self.judge(t, boundary, pre, floor)
            reasons.append(f"{where}: {reason}")
            if outcome is not None:
                expected[t] = outcome
                if outcome[1]:
                    floor = boundary["first"] + checks.REARM_OUTPUTS
        return {"start": start, "stop": stop, "boundary": boundary, "triggers": triggers, "places": places,
                "pre": pre, "expected": expected, "reasons": reasons}

    def expected(self, index, header, run):
        t = header_ts(header)
        for step in self.steps(run):
            if t in step["expected"]:
                valid, truncated = step["expected"][t]
                return {"ratio": self.ratio, "pre": step["pre"], "post": self.post, "source": self.source,
                        "t": t, "valid": valid, "flags": checks.TRUNCATED if truncated else 0}
        return None

    def model_step(self, run, step, arm=None):
        settings = system.Settings(t0=run.model.ts_preset, ratio=self.ratio, pre=step["pre"], post=self.post,
                                   records=self.records, source=self.source, software=step["triggers"],
                                   external=step["triggers"],
                                   arm=run.ts_at_time(step["start"]) if arm is None else arm)
        segments = model_segments(run, step["start"] - self.model_lead_ns, step["stop"], self.ratio,
                                  step["boundary"].get("flushed", ()))
        return system.acquire(run.model.words, settings, segments).records

    def extra_checks(self, run):
        late = [words[0] for words in reads_of(run, reg.ACQ_LATE_TRIGGERS)]
        if len(late) != len(self.plan()) + 1:
            return ["LATE_TRIGGERS was not read without error before the first step and after each"]
        headers = received_headers(run)
        problems, lines, claimed = [], [], set()
        for index, step in enumerate(self.steps(run)):
            name = self.step_name(index)
            mine = [header for header in headers if header_ts(header) in step["triggers"]]
            claimed.update(id(header) for header in mine)
            got = [header_ts(header) for header in mine]
            counted = late[index + 1] - late[index]
            model = self.model_step(run, step)
            model_ts = [int(item.entry[2] | item.entry[3] << 32) for item in model]
            received = ", ".join(f"t {header_ts(h)} valid {h[7]} flags {h[1]:#x}" for h in mine) or "no record"
            lines.append(f"{name}: {self.describe(step)}; {'; '.join(step['reasons'])}; received {received}; "
                         f"LATE_TRIGGERS +{counted}; model records at {model_ts}")
            problems += [f"{name}: {text}" for text in step["boundary"]["problems"]]
            if len(step["triggers"]) != self.triggers_per_step:
                problems.append(f"{name}: {len(step['triggers'])} triggers at the manager's ports, "
                                f"expected {self.triggers_per_step}")
            if got != sorted(step["expected"]):
                problems.append(f"{name}: records for the triggers at {got}, expected {sorted(step['expected'])} "
                                f"({'; '.join(step['reasons'])})")
            if counted:
                problems.append(f"{name}: LATE_TRIGGERS went up by {counted}")
            if model_ts != got:
                problems.append(f"{name}: the system model takes records at {model_ts}, the image at {got}")
            for header, item in zip(mine, model):
                problems += [f"{name}: {text}" for text in self.compare_model(run, header, item)]
        stray = [header_ts(header) for header in headers if id(header) not in claimed]
        if stray:
            problems.append(f"records for triggers outside every step: {stray}")
        (run.out / "steps.txt").write_text("\n".join(lines) + "\n")
        return problems


class FlushTriggerStart(SegmentStartCase):
    """A host flush 5 us after each ARM, and a software trigger written 0 to 200 ns after
    the flush write has completed. The new segment's first x timestamp T0 is read from
    SEGMENT_TS, and its first output is ceil((T0 + 8 + D_R)/R). Every first trigger must
    lie at or after that output and take a whole record."""
    delays_ns = tuple(range(0, 201, 25))
    triggers_per_step = 2
    weight_us = 440

    def open_segment(self, commands, index):
        commands.wait(5000)
        commands.mark(f"flush{index}")
        commands.write(reg.CASCADE_FLUSH, 1)

    def boundary(self, run, index, start, stop):
        reads = [words for at, words in timed_reads(run, CASCADE_SEGMENT_TS) if start <= at <= stop]
        if len(reads) != 1 or len(reads[0]) != 2:
            raise RuntimeError(f"SEGMENT_TS was not read once without error in step {index}")
        first_ts = reads[0][0] | reads[0][1] << 32
        flush = run.ts_at_time(run.mark_time(f"flush{index}"))
        problems = []
        if abs(first_ts - flush) >= ARM_TS_LAG_NS * SAMPLES_PER_US / 1000:
            problems.append(f"SEGMENT_TS {first_ts} lies {ARM_TS_LAG_NS:.0f} ns or more from the flush at {flush}")
        return {"x_ts": first_ts, "first": first_output(first_ts, self.ratio), "flushed": [first_ts],
                "problems": problems}

    def describe(self, step):
        return f"SEGMENT_TS {step['boundary']['x_ts']}, first output {step['boundary']['first']}"

    def extra_checks(self, run):
        problems = super().extra_checks(run)
        for index, step in enumerate(self.steps(run)):
            j_first = step["triggers"][0] // self.ratio - self.pre if step["triggers"] else None
            if j_first is not None and j_first < step["boundary"]["first"]:
                problems.append(f"{self.step_name(index)}: the first trigger's j_first {j_first} lies before the "
                                f"segment's first output {step['boundary']['first']}")
        return problems


class GapTriggerStart(SegmentStartCase, HoldGapCase):
    """A HOLD of slice 2 set 3 us after each ARM and cleared 2 us later, and a software
    trigger written 0 to 250 ns after the write that clears it. The segment after the gap
    opens at T0, the first timestamp of the run of valid clocks after it, so its first y
    sample is T0 + 8 and its first output j0 = ceil((T0 + 8 + D_R)/R). A trigger below
    T0 + 8 belongs to the segment before the gap, and its record closes at the gap
    truncated with that segment's outputs from j_first. A later trigger takes a whole
    record if its j_first is at or after j0 and is ignored otherwise."""
    delays_ns = tuple(range(0, 251, 25))
    triggers_per_step = 2
    weight_us = 500

    def open_segment(self, commands, index):
        commands.wait(3000)
        self.set_hold(commands, 1)
        commands.wait(2000)
        commands.mark(f"release{index}")
        self.set_hold(commands, -1)

    def boundary(self, run, index, start, stop):
        gaps = [gap for gap in gaps_between(valid_runs(run, start)) if start <= gap[2] < stop]
        if len(gaps) != 1:
            raise RuntimeError(f"{len(gaps)} gaps in the lookup valid in step {index}, expected the one HOLD")
        end_ts, first_ts, _, _ = gaps[0]
        first = first_output(first_ts, self.ratio)
        jumps = [(at, j, before) for at, j, before in output_runs(run, start, stop) if j > before + 1]
        problems = []
        if [j for _, j, _ in jumps] != [first]:
            problems.append(f"outputs after a jump at the manager's ports {[j for _, j, _ in jumps]}, expected j0 "
                            f"{first} alone")
        return {"x_ts": first_ts, "y_ts": first_ts + 8, "end_ts": end_ts, "first": first,
                "last": last_output(end_ts, self.ratio), "problems": problems}

    def judge(self, t, boundary, pre, floor):
        j_first = t // self.ratio - pre
        if t < boundary["y_ts"]:
            valid = max(0, min(pre + self.post, boundary["last"] + 1 - j_first))
            return (valid, True), (f"j_first {j_first}, t below the first y sample after the gap, closed at the gap "
                                   f"after output {boundary['last']}")
        return super().judge(t, boundary, pre, floor)

    def describe(self, step):
        boundary = step["boundary"]
        return (f"gap {boundary['end_ts']} to {boundary['x_ts']}, last output before it {boundary['last']}, "
                f"j0 {boundary['first']}")


class GapCloseHeld(GapTriggerStart):
    """A record accepted before a HOLD gap of slice 2 and still open when it comes, so that
    it closes at the gap truncated, and a software trigger placed to reach the engine while
    that record closes, in the 20 clocks after the first output after the gap (j0). The
    next region is armed at j0 + 32, so the trigger must take the second record when its
    j_first is at or after j0 + 32 and must be ignored otherwise. PRE 8, 24 and 40 put its
    j_first on both sides of that output, and a third trigger 3 us later takes the second
    record where the second one is ignored."""
    pres = (8, 24, 40)
    delays_ns = (150, 200, 250)
    triggers_per_step = 3
    close_clocks = 20
    weight_us = 460

    def plan(self):
        return [(pre, delay) for pre in self.pres for delay in self.delays_ns]

    def step_name(self, index):
        pre, delay = self.plan()[index]
        return f"PRE {pre} d {delay} ns"

    def step_triggers(self, commands, index, delay):
        commands.wait(reg.fill_time_ns(self.ratio, self.plan()[index][0]))
        reg.software_trigger(commands)
        commands.wait(500)
        self.set_hold(commands, 1)
        commands.wait(1000)
        commands.mark(f"release{index}")
        self.set_hold(commands, -1)
        commands.wait(delay)
        commands.mark(f"software{index}")
        reg.software_trigger(commands)
        commands.wait(self.second_after_ns)
        reg.software_trigger(commands)

    def extra_checks(self, run):
        problems = super().extra_checks(run)
        closing = {True: [], False: []}
        for index, step in enumerate(self.steps(run)):
            boundary = step["boundary"]
            if len(step["triggers"]) != self.triggers_per_step:
                continue
            if step["triggers"][0] >= boundary["y_ts"]:
                problems.append(f"{self.step_name(index)}: the first trigger at {step['triggers'][0]} does not lie "
                                "before the gap")
            place = step["places"][1]
            if place is not None and 0 <= place <= self.close_clocks:
                j_first = step["triggers"][1] // self.ratio - step["pre"]
                closing[j_first >= boundary["first"] + checks.REARM_OUTPUTS].append(self.step_name(index))
        for later, text in ((True, "at or after"), (False, "before")):
            if not closing[later]:
                problems.append(f"no second trigger with j_first {text} j0 + 32 reached the ports within "
                                f"{self.close_clocks} clocks after j0")
        return problems


class GapTriggerStartExternal(GapTriggerStart):
    """gap_trigger_start with external triggers. Each step sets EXT_OFFSET and places an
    edge a set time after the start of the write that clears the HOLD, and a second edge
    3 us after it. RXF_N and TXE_N stalls are off, so that T0 follows the sample taken at
    the start of that write by a steady number of samples, and the first trigger's t lies
    about 0.8·lead - 492 + EXT_OFFSET samples from T0 + 8. At EXT_OFFSET 0 and +160 the
    first triggers run from 20 samples before T0 + 8 to about 300 after it, in 8-sample
    steps where j_first passes j0. At EXT_OFFSET -360 the first trigger lies just before
    T0 + 8, in the gap, and reaches the engine shortly before output j0, so its record
    must close at the gap with a valid length of 0."""
    source = reg.SOURCE_EXTERNAL
    plusarg_list = ("+usb_rxf_stall=0", "+usb_txe_stall=0")
    placements = (tuple((0, lead) for lead in (590, 605, 620, 635, 700, 820, 840, 850, 860, 870, 1000))
                  + tuple((160, lead) for lead in (390, 405, 420, 435, 500, 620, 640, 650, 660, 670, 800))
                  + ((-360, 1045),))
    # the first triggers must come this close to T0 + 8 on both sides
    near_samples = 32
    weight_us = 800

    def plan(self):
        return [(self.pre, lead) for _, lead in self.placements]

    def step_name(self, index):
        offset, lead = self.placements[index]
        return f"EXT_OFFSET {offset:+d} edge {lead} ns"

    def step_settings(self, commands, index):
        commands.write(reg.COMBINER_EXT_OFFSET, self.placements[index][0])

    def step_triggers(self, commands, index, lead):
        commands.wait(3000)
        self.set_hold(commands, 1)
        commands.wait(2000)
        commands.mark(f"release{index}")
        commands.add("trigger", f"{lead:.3f}", "50")
        commands.add("trigger", f"{lead + self.second_after_ns:.3f}", "50")
        self.set_hold(commands, -1)
        commands.wait(self.second_after_ns)

    def describe(self, step):
        if not step["triggers"]:
            return super().describe(step)
        return f"{super().describe(step)}, first t - (T0 + 8) {step['triggers'][0] - step['boundary']['y_ts']:+d}"

    def extra_checks(self, run):
        problems = super().extra_checks(run)
        before = f"within {self.near_samples} samples before T0 + 8"
        after = f"within {self.near_samples} samples at or after T0 + 8"
        seen = {}
        for index, step in enumerate(self.steps(run)):
            if not step["triggers"]:
                continue
            t, boundary = step["triggers"][0], step["boundary"]
            distance = t - boundary["y_ts"]
            kinds = seen.setdefault(self.placements[index][0], set())
            if -self.near_samples <= distance < 0:
                kinds.add(before)
            elif distance <= self.near_samples:
                kinds.add(after)
            if distance >= 0:
                kinds.add("with j_first at or after j0" if t // self.ratio - step["pre"] >= boundary["first"]
                          else "at or after T0 + 8 with j_first before j0")
        for offset in sorted({offset for offset, _ in self.placements}):
            wanted = {before} if offset < 0 else \
                {before, after, "at or after T0 + 8 with j_first before j0", "with j_first at or after j0"}
            for kind in sorted(wanted - seen.get(offset, set())):
                problems.append(f"EXT_OFFSET {offset:+d}: no first trigger {kind}")
        return problems


class GapTriggerEndExternal(GapTriggerStartExternal):
    """External triggers that lie up to about 260 samples before the end of a HOLD gap of
    slice 2 and up to 40 after it, at R = 8, PRE 300, POST 40 and NUM_RECORDS 2. The HOLD
    is cleared about 2 us after it is set, so that the records closed at the gap keep some
    15 to 45 outputs. At EXT_OFFSET -400 and -376 the trigger reaches the manager about 65
    outputs after its timestamp, so one close to the gap's end comes after the engine has
    seen the gap, and its record must still close at the gap truncated with the outputs
    from j_first written before it.
    At +200 and +240 it reaches the manager before the gap's end is seen there, and a
    trigger at or after T0 + 8 with j_first before j0 must be ignored. A second edge 5 us
    after the clear, at EXT_OFFSET 0, takes a whole record of the segment after the gap.
    Every record must equal the system model's, word 9 against its base and the data words
    included, and LATE_TRIGGERS may not change."""
    pre = 300
    post = 40
    hold_wait_ns = 1300.0
    second_edge_ns = 5000.0
    # after the clearing write, once the first edge has its timestamp
    offset_wait_ns = 1000.0
    settle_ns = 5000.0
    model_lead_ns = 2000.0
    # t - (T0 + 8) is about 0.8·lead - 492 + EXT_OFFSET samples, densest where the lag of
    # the trigger takes it past output j0
    placements = (tuple((-400, lead) for lead in (790, 865, 940, 1000) + tuple(range(1020, 1171, 15)))
                  + tuple((-376, lead) for lead in (760, 885) + tuple(range(990, 1141, 15)))
                  + tuple((200, lead) for lead in range(340, 431, 15))
                  + tuple((240, lead) for lead in range(290, 381, 15)))
    # the first triggers of each offset must reach these distances from T0 + 8
    reach = {-400: (-250, 30), -376: (-250, 30), 200: (-8, 40), 240: (-8, 40)}
    whole_records = True
    weight_us = 980

    def step_triggers(self, commands, index, lead):
        commands.wait(3000)
        self.set_hold(commands, 1)
        commands.wait(self.hold_wait_ns)
        commands.mark(f"release{index}")
        commands.add("trigger", f"{lead:.3f}", "50")
        commands.add("trigger", f"{self.second_edge_ns:.3f}", "50")
        self.set_hold(commands, -1)
        commands.wait(self.offset_wait_ns)
        commands.write(reg.COMBINER_EXT_OFFSET, 0)

    def model_step(self, run, step, arm=None):
        if arm is not None:
            return super().model_step(run, step, arm)
        base = super()
        return model_armed(run, step["start"], self.ratio, lambda at: base.model_step(run, step, at))

    def extra_checks(self, run):
        problems = SegmentStartCase.extra_checks(self, run)
        distances = {}
        for index, step in enumerate(self.steps(run)):
            if step["triggers"]:
                distances.setdefault(self.placements[index][0], []).append(
                    step["triggers"][0] - step["boundary"]["y_ts"])
        for offset, (low, high) in self.reach.items():
            found = distances.get(offset, [])
            if not found or min(found) > low or max(found) < high:
                span = f"{min(found):+d} to {max(found):+d}" if found else "none"
                problems.append(f"EXT_OFFSET {offset:+d}: first triggers from {span} samples from T0 + 8, which "
                                f"must reach {low:+d} and {high:+d}")
        return problems


def y_valid_changes(run, start, end):
    """Changes of the corrected stream's valid from one time to another, as (time, valid, y_ts)."""
    return [(float(f[1]), int(f[2]), int(f[3])) for f in checks.read_log(run.out / "tb.log")
            if f[0] == "y_valid" and start <= float(f[1]) < end]


class FlushTriggerEnd(Case):
    """Triggers whose timestamps lie up to about 40 clocks before a flush, one ARM of one
    record a step at R = 8, PRE 8 or 64 and POST 64. The flush is a write of CONTROL bit 0
    or of ratio 16. Unit A fires on a rising edge of the square wave, and the flush write
    is placed against the edge with the bridge stalls off. A software trigger is posted
    without waiting for its reply, and the flush written at once or later. External
    triggers at EXT_OFFSET 0 and -32, PRE 64, come from edges placed against the start of
    the flush write, with their timestamps from about 24 samples after the flush point to
    210 before it.

    The flush point Z is the timestamp of the first y clock that the flush drops, where
    the corrected stream's valid falls, and it must lie 96 samples below SEGMENT_TS. The
    last output L that reaches the manager before the flush must lie 48 outputs below Z/8.
    The system model ends the segment before the flush with its y samples at Z and its
    outputs at L, and opens the next at SEGMENT_TS. Each step's records must equal the
    model's (entry words 1 to 8), and LATE_TRIGGERS may not change.
    """
    group = "full"
    ratio = 8
    post = 64
    records = 1
    crc_stages = ()
    signal = "step"
    slots = 200000
    plusarg_list = ("+usb_rxf_stall=0", "+usb_txe_stall=0")
    time_limit_ns = 4.5e6
    weight_us = 2800
    level, hyst = 0, 1000
    square_ns = make_stimulus.STEP_PERIOD * SAMPLE_NS
    # rising edge of the square wave, as sampled, modulo its period
    edge_phase_ns = make_stimulus.STEP_PERIOD // 2 * SAMPLE_NS + SAMPLE_OFFSET_NS
    arm_lead_ns = 5000.0
    settle_ns = 8000.0
    # flush write after the edge, and wait from the posted software trigger to the flush write
    unit_places_ns = {"control": tuple(sorted(set(range(150, 601, 25)) | {180, 185, 190, 195, 305, 310, 315})),
                      "ratio": (175, 185, 195, 250, 300, 310, 325, 475, 500, 575)}
    software_places_ns = (0, 600)
    # EXT_OFFSET and the edge after its command, which comes external_wait_ns before the
    # flush write; at EXT_OFFSET 0 t - Z is about 0.8 (lead - wait) + 188 samples
    external_places = tuple((offset, lead) for offset in (0, -32) for lead in range(100, 401, 20))
    external_wait_ns = 600
    pres = (8, 64)
    flush_ratio = 16
    # first y sample that a flush drops, less SEGMENT_TS
    flush_point_offset = -96
    # last output before the flush, less Z/8
    last_output_offset = -48
    # unit triggers from before L + PRE to within two clocks of Z, and a software trigger
    # within 50 clocks of Z, which the bus allows
    unit_reach = (-256, -16)
    software_reach = -400
    external_reach = (-200, -8)

    def plan(self):
        """(source, flush, PRE, place) of each step."""
        steps = []
        for flush, places in self.unit_places_ns.items():
            for pre in self.pres:
                steps += [(reg.SOURCE_A, flush, pre, place) for place in places]
                steps += [(reg.SOURCE_SOFTWARE, flush, pre, place) for place in self.software_places_ns]
        steps += [(reg.SOURCE_EXTERNAL, "control", 64, place) for place in self.external_places]
        return steps

    def step_name(self, index):
        source, flush, pre, place = self.plan()[index]
        if source == reg.SOURCE_A:
            return f"unit A, {flush} flush {place} ns after the edge, PRE {pre}"
        if source == reg.SOURCE_EXTERNAL:
            return (f"external, EXT_OFFSET {place[0]:+d}, edge {place[1] - self.external_wait_ns} ns after the flush "
                    f"write, PRE {pre}")
        return f"software, {flush} flush written {place} ns after it, PRE {pre}"

    def script(self, commands):
        self.bring_up(commands)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_LEVEL, self.level & 0x1FFFF, self.hyst)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_POLARITY, 0)
        commands.write(reg.TRIGGER_A + reg.TRIGGER_MODE, reg.MODE_EDGE)
        commands.write(reg.COMBINER_HOLDOFF, 0)
        commands.write(reg.ACQ_NUM_RECORDS, self.records)
        commands.read(reg.ACQ_LATE_TRIGGERS)
        for index, (source, flush, pre, place) in enumerate(self.plan()):
            reg.set_record(commands, pre, self.post)
            reg.set_source(commands, source)
            if source == reg.SOURCE_EXTERNAL:
                commands.write(reg.COMBINER_EXT_OFFSET, place[0])
            flush_phase = self.edge_phase_ns + (place if source == reg.SOURCE_A else 0)
            commands.add("align", f"{self.square_ns:.1f}",
                         f"{(flush_phase - self.arm_lead_ns) % self.square_ns:.1f}")
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            if source == reg.SOURCE_A:
                commands.add("align", f"{self.square_ns:.1f}", f"{flush_phase % self.square_ns:.1f}")
            elif source == reg.SOURCE_EXTERNAL:
                commands.wait(self.arm_lead_ns)
                commands.add("trigger", f"{place[1]:.3f}", "50")
                commands.wait(self.external_wait_ns)
            else:
                commands.wait(self.arm_lead_ns)
                commands.mark(f"software{index}")
                commands.add("post", f"{reg.COMBINER_SOFTWARE:x}", "1")
                if place:
                    commands.wait(place)
            commands.mark(f"flush{index}")
            if flush == "ratio":
                reg.set_ratio(commands, self.flush_ratio)
            else:
                commands.write(reg.CASCADE_FLUSH, 1)
            commands.wait(self.settle_ns)
            commands.read(CASCADE_SEGMENT_TS, 2)
            commands.mark(f"stop{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
            commands.read(reg.ACQ_LATE_TRIGGERS)
            if flush == "ratio":
                reg.set_ratio(commands, self.ratio)
        commands.write(reg.COMBINER_EXT_OFFSET, 0)
        commands.wait(20000)

    def records_expected(self):
        return None

    def steps(self, run):
        cache = self.__dict__.setdefault("step_cache", {})
        if id(run) not in cache:
            cache[id(run)] = [self.step(run, index) for index in range(len(self.plan()))]
        return cache[id(run)]

    def step(self, run, index):
        source, flush, pre, _ = self.plan()[index]
        start, flushed, stop = (run.mark_time(f"{label}{index}") for label in ("arm", "flush", "stop"))
        reads = [words for at, words in timed_reads(run, CASCADE_SEGMENT_TS) if start <= at <= stop]
        if len(reads) != 1 or len(reads[0]) != 2:
            raise RuntimeError(f"SEGMENT_TS was not read once without error in step {index}")
        segment_ts = reads[0][0] | reads[0][1] << 32
        falls = [ts for _, valid, ts in y_valid_changes(run, flushed, stop) if not valid]
        new_ratio = self.flush_ratio if flush == "ratio" else self.ratio
        jumps = [before for _, j, before in output_runs(run, flushed, stop) if j == first_output(segment_ts, new_ratio)]
        found = [t for _, t in port_triggers(run, start, stop, source)]
        if source == reg.SOURCE_A:
            edges = self.edges(run)
            candidates = edges[(edges >= run.ts_at_time(start)) & (edges < run.ts_at_time(flushed))]
            candidates = [int(t) for t in candidates]
        else:
            candidates = found
        return {"start": start, "stop": stop, "source": source, "flush": flush, "pre": pre,
                "segment_ts": segment_ts, "flush_point": falls[0] if falls else None, "new_ratio": new_ratio,
                "last_output": jumps[0] if jumps else None, "found": found, "candidates": candidates}

    def edges(self, run):
        cache = self.__dict__.setdefault("edge_cache", {})
        if id(run.model) not in cache:
            cache[id(run.model)] = model_events(run, "edge", 0, level=self.level, hyst=self.hyst)
        return cache[id(run.model)]

    def model_step(self, run, step, arm=None):
        """The system model with the segment before the flush ending at Z and L."""
        arm = run.ts_at_time(step["start"]) if arm is None else arm
        t0 = run.model.ts_preset
        clocks = run.model.words.shape[1] // 2
        first = (run.ts_at_time(step["start"]) - 2 * SAMPLES_PER_US - t0) // 8
        end = min(clocks, (run.ts_at_time(step["stop"]) - t0) // 8)
        segments = [system.Segment(int(first), int((step["flush_point"] - t0) // 8 + 1), self.ratio, flushed=True,
                                   last_output=step["last_output"]),
                    system.Segment(int((step["segment_ts"] - t0) // 8), int(end), step["new_ratio"])]
        unit = trigger.TriggerSettings(mode=trigger.EDGE, level=self.level, hyst=self.hyst)
        settings = system.Settings(t0=t0, ratio=self.ratio, pre=step["pre"], post=self.post, records=self.records,
                                   source=step["source"], software=step["found"], external=step["found"],
                                   trigger_a=unit,
                                   arm=arm)
        return system.acquire(run.model.words, settings, segments)

    # the data words are checked against the stream model over the image's valid length,
    # and the entry against the system model in extra_checks
    def expected(self, index, header, run):
        t = header_ts(header)
        for step in self.steps(run):
            if t in step["found"]:
                return {"ratio": self.ratio, "pre": step["pre"], "post": self.post, "source": step["source"],
                        "t": t, "flags": checks.TRUNCATED}
        return None

    def extra_checks(self, run):
        late = [words[0] for words in reads_of(run, reg.ACQ_LATE_TRIGGERS)]
        if len(late) != len(self.plan()) + 1:
            return ["LATE_TRIGGERS was not read without error before the first step and after each"]
        headers = received_headers(run)
        problems, lines, claimed, reach = [], [], set(), {}
        for index, step in enumerate(self.steps(run)):
            name = self.step_name(index)
            z = step["flush_point"]
            if z is None:
                problems.append(f"{name}: the corrected stream stayed valid through the flush")
                continue
            if z - step["segment_ts"] != self.flush_point_offset:
                problems.append(f"{name}: the first y sample dropped at the flush, {z}, lies {z - step['segment_ts']} "
                                f"from SEGMENT_TS, expected {self.flush_point_offset}")
            if len(step["candidates"]) != 1:
                problems.append(f"{name}: {len(step['candidates'])} triggers between the ARM and the flush, "
                                "expected one")
                continue
            t = step["candidates"][0]
            offset = self.plan()[index][3][0] if step["source"] == reg.SOURCE_EXTERNAL else None
            reach.setdefault((step["source"], step["flush"], step["pre"], offset), []).append(t - z)
            mine = [header for header in headers if header_ts(header) == t]
            claimed.update(id(header) for header in mine)
            counted = late[index + 1] - late[index]
            image = ", ".join(f"record valid {h[7]} flags {h[1]:#x}" for h in mine) or "no record"
            if step["last_output"] is None:
                problems.append(f"{name}: no output run began after the flush")
                continue
            if step["last_output"] - z // 8 != self.last_output_offset:
                problems.append(f"{name}: last output before the flush {step['last_output']}, "
                                f"{step['last_output'] - z // 8} from Z/8, expected {self.last_output_offset}")
            try:
                model = self.model_step(run, step)
            except ValueError as error:
                problems.append(f"{name}: the system model refused the segment: {error}")
                continue
            items = [item for item in model.records if header_ts(item.entry) == t]
            text = ", ".join(f"record valid {item.entry[7]} flags {item.entry[1]:#x}" for item in items) or "no record"
            lines.append(f"{name}: t - Z {t - z:+d}, L - Z/8 {step['last_output'] - z // 8:+d}, "
                         f"{'at' if t in step['found'] else 'not at'} the ports, image {image}, "
                         f"LATE_TRIGGERS +{counted}; model {text}")
            if step["source"] == reg.SOURCE_A and step["found"] and step["found"] != [t]:
                problems.append(f"{name}: unit A fired at {step['found']} at the ports, the model's edge is at {t}")
            if counted:
                problems.append(f"{name}: LATE_TRIGGERS went up by {counted}")
            if len(mine) != len(items):
                problems.append(f"{name}: t - Z {t - z:+d}, the image gives {image}, the system model {text}")
            for header, item in zip(mine, items):
                problems += [f"{name}: t - Z {t - z:+d}, {text}" for text in self.compare_model(run, header, item)]
        stray = [header_ts(header) for header in headers if id(header) not in claimed]
        if stray:
            problems.append(f"records for triggers outside every step: {stray}")
        for (source, flush, pre, offset), distances in sorted(reach.items(), key=str):
            low, high = self.unit_reach if source == reg.SOURCE_A else \
                self.external_reach if source == reg.SOURCE_EXTERNAL else (None, self.software_reach)
            if (low is not None and min(distances) > low) or max(distances) < high:
                where = "" if offset is None else f", EXT_OFFSET {offset:+d}"
                problems.append(f"source {source}{where}, {flush} flush, PRE {pre}: triggers from {min(distances):+d} to "
                                f"{max(distances):+d} samples from Z, which must reach {low} and {high}")
        (run.out / "steps.txt").write_text("\n".join(lines) + "\n")
        return problems

class FlushTriggerEndExternal(FlushTriggerEnd):
    """External triggers at EXT_OFFSET -200 before a host flush, one ARM of one record a
    step at R = 8, PRE 64 and POST 40, with timestamps from about 260 samples before Z to
    40 after it. Such a trigger reaches the manager about 40 outputs after its timestamp,
    so those close to Z come after the engine has handled the flush. Each one before Z must
    still take the model's record, truncated with min(PRE + POST, L + 1 - j_first) outputs,
    word 9 against its base and the data words included, and LATE_TRIGGERS may not change."""
    post = 40
    weight_us = 770
    # at EXT_OFFSET -200 t - Z is about 0.8 (lead - wait) - 12 samples
    external_places = tuple((-200, lead) for lead in (290, 340) + tuple(range(380, 666, 15)))
    external_reach = (-250, 30)
    whole_records = True

    def plan(self):
        return [(reg.SOURCE_EXTERNAL, "control", 64, place) for place in self.external_places]

    def model_step(self, run, step, arm=None):
        if arm is not None:
            return super().model_step(run, step, arm)
        base, acquisitions = super(), []

        def records_at(at):
            acquisitions.append(base.model_step(run, step, at))
            return acquisitions[-1].records

        model_armed(run, step["start"], self.ratio, records_at)
        return acquisitions[0]


COMBINER_NUMBERED = 1 << 0


class RealignTriggerEnd(Case):
    """An external edge d before a REALIGN written while the numbering runs, one ARM of one
    record a step at R = 8, EXT_OFFSET 0, PRE 64 and POST 400, d from 760 ns down to
    -120 ns in 40 ns steps, and -480 and -640 ns, where the edge comes after the REALIGN
    command. The REALIGN flushes the cascade and ends the segment at Z, the
    first y sample that the flush drops, where the corrected stream's valid falls, and L is
    the last output that reached the manager before it. Each step's REALIGN starts the next
    numbering at a TS_PRESET 2^32 above the one before, so that no timestamp of the old
    numbering lies in the new one.

    An edge seen before the REALIGN command keeps the timestamp of its numbering and is
    passed on (TRIGGERS +1), one seen after it is not, and EXT_EDGES counts both. The edge's
    timestamp is predicted from a reference edge on the same 10 ns phase before the ARM,
    whose timestamp is read from LAST. The system model of the old numbering, its segment
    ending at Z with outputs up to L, gives the record of a trigger before Z and none for
    one at or after it. Each step's records must equal the model's, word 9 against its base
    and the data words included, and LATE_TRIGGERS may not change."""
    group = "full"
    ratio = 8
    pre = 64
    post = 400
    records = 1
    rearmed = ()
    crc_stages = ()
    plusarg_list = ("+usb_rxf_stall=0", "+usb_txe_stall=0")
    time_limit_ns = 2.0e6
    delays_ns = tuple(range(760, -121, -40)) + (-480, -640)
    lead_ns = 1000.0
    arm_wait_ns = 5000.0
    # an edge this close to the REALIGN command may be seen on either side of it
    seen_margin_ns = 30.0
    whole_records = True
    weight_us = 1200

    def preset(self, numbering):
        return self.ts_preset + ((len(self.delays_ns) if numbering < 0 else numbering) << 32)

    def numbering_of(self, index, header):
        t = header_ts(header)
        return -1 if t is None else min(len(self.delays_ns), max(0, (t - self.ts_preset) >> 32))

    def script(self, commands):
        self.bring_up(commands)
        reg.set_source(commands, reg.SOURCE_EXTERNAL)
        commands.write(reg.COMBINER_HOLDOFF, 0)
        commands.write(reg.COMBINER_EXT_OFFSET, 0)
        commands.write(reg.ACQ_NUM_RECORDS, self.records)
        commands.read(reg.ACQ_LATE_TRIGGERS)
        for index, delay in enumerate(self.delays_ns):
            commands.poll(COMBINER_STATUS, COMBINER_NUMBERED, COMBINER_NUMBERED, 4 * TICK_NS)
            commands.add("trigger", f"{self.lead_ns:.3f}", "50")
            commands.wait(self.lead_ns + 1500)
            # TRIGGERS, LAST and EXT_EDGES
            commands.read(COMBINER_TRIGGERS, 4)
            reg.set_ts_preset(commands, self.preset(index + 1))
            commands.mark(f"arm{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_ARM)
            commands.wait(self.arm_wait_ns)
            commands.add("align", "10", "0")
            commands.add("trigger", f"{self.lead_ns:.3f}", "50")
            commands.wait(self.lead_ns + delay)
            commands.mark(f"realign_write{index}")
            commands.write(reg.capture(0, reg.CAP_COMMAND), reg.CAP_REALIGN)
            commands.mark("realign")
            for s in range(4):
                commands.poll(reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED, reg.CAP_ALIGNED, 4 * TICK_NS)
            commands.mark(f"stop{index}")
            commands.write(reg.ACQ_COMMAND, reg.ACQ_STOP)
            commands.read(reg.ACQ_LATE_TRIGGERS)
            commands.read(COMBINER_TRIGGERS, 4)
        commands.wait(20000)

    def records_expected(self):
        return None

    # the data words are checked against the stream model over the image's valid length,
    # and the entry against the system model in extra_checks
    def expected(self, index, header, run):
        return {"ratio": self.ratio, "pre": self.pre, "post": self.post, "source": reg.SOURCE_EXTERNAL,
                "flags": checks.TRUNCATED}

    def steps(self, run):
        cache = self.__dict__.setdefault("step_cache", {})
        if id(run) not in cache:
            cache[id(run)] = self.read_steps(run)
        return cache[id(run)]

    def read_steps(self, run):
        log = checks.read_log(run.out / "tb.log")
        edges = [float(f[1]) for f in checks.read_log(run.out / "timebase.log") if f[0] == "trigger"]
        counts = reads_of(run, COMBINER_TRIGGERS)
        count = len(self.delays_ns)
        if len(edges) != 2 * count or len(counts) != 2 * count:
            raise RuntimeError(f"{len(edges)} trigger edges and {len(counts)} reads of TRIGGERS, expected {2 * count} "
                               "of each")
        commands = [float(f[1]) for f in log if f[0] == "realign_command"]
        steps = []
        for index in range(count):
            start, write, stop = (run.mark_time(f"{label}{index}") for label in ("arm", "realign_write", "stop"))
            reference, edge = edges[2 * index], edges[2 * index + 1]
            before, after = counts[2 * index], counts[2 * index + 1]
            command = next((at for at in commands if at >= write), None)
            falls = [ts for _, valid, ts in y_valid_changes(run, write, stop) if not valid]
            runs = output_runs(run, write, stop)
            steps.append({
                "start": start, "write": write, "stop": stop, "edge": edge, "command": command,
                # both edges lie on the 10 ns grid, so they are whole DSP clocks apart
                "predicted": (before[1] | before[2] << 32) + 8 * round((edge - reference) / 10.0),
                "reference": before[1] | before[2] << 32,
                "passed": (after[0] - before[0]) & 0xFFFFFFFF, "seen": (after[3] - before[3]) & 0xFFFFFFFF,
                "found": [t for _, t in port_triggers(run, edge, stop, reg.SOURCE_EXTERNAL)],
                "flush_point": falls[0] if falls else None, "last_output": runs[0][2] if runs else None})
        return steps

    def model_step(self, run, index, step, triggers):
        """The system model of the old numbering, its segment ending at Z and L."""
        kept = run.anchor_slots, run.model
        run.anchor_slots, run.model = run.numbering_model(index)
        try:
            model = run.model
            t0 = model.ts_preset
            first = max(0, (run.ts_at_time(step["start"]) - 2 * SAMPLES_PER_US - t0) // 8)
            segments = [system.Segment(int(first), int((step["flush_point"] - t0) // 8 + 1), self.ratio,
                                       flushed=True, last_output=step["last_output"])]

            def records_at(arm):
                settings = system.Settings(t0=t0, ratio=self.ratio, pre=self.pre, post=self.post,
                                           records=self.records, source=reg.SOURCE_EXTERNAL, external=triggers,
                                           arm=arm)
                return system.acquire(model.words, settings, segments).records

            return model_armed(run, step["start"], self.ratio, records_at)
        finally:
            run.anchor_slots, run.model = kept

    def extra_checks(self, run):
        late = [words[0] for words in reads_of(run, reg.ACQ_LATE_TRIGGERS)]
        if len(late) != len(self.delays_ns) + 1:
            return ["LATE_TRIGGERS was not read without error before the first step and after each"]
        headers = received_headers(run)
        problems, lines, claimed = [], [], set()
        for index, step in enumerate(self.steps(run)):
            name = f"d {self.delays_ns[index]} ns"
            z, t = step["flush_point"], step["predicted"]
            if z is None or step["last_output"] is None or step["command"] is None:
                problems.append(f"{name}: the REALIGN left no REALIGN command, fall of the corrected stream's valid "
                                "or output run after it")
                continue
            if not self.preset(index) <= step["reference"] < self.preset(index + 1):
                problems.append(f"{name}: LAST {step['reference']} after the reference edge lies outside the step's "
                                "numbering, so the edge's timestamp is unknown")
                continue
            clocks = (step["edge"] - step["command"]) / 10.0
            seen_before = step["edge"] < step["command"] - self.seen_margin_ns
            seen_after = step["edge"] > step["command"] + self.seen_margin_ns
            mine = [header for header in headers if header_ts(header) == t]
            claimed.update(id(header) for header in mine)
            counted = late[index + 1] - late[index]
            image = ", ".join(f"record valid {h[7]} flags {h[1]:#x}" for h in mine) or "no record"
            triggers = step["found"] or ([t] if t < z else [])
            try:
                model = self.model_step(run, index, step, triggers)
            except (ValueError, RuntimeError) as error:
                problems.append(f"{name}: the system model refused the segment: {error}")
                continue
            text = ", ".join(f"record valid {item.entry[7]} flags {item.entry[1]:#x}" for item in model) or "no record"
            lines.append(f"{name}: edge {clocks:+.1f} clocks from the REALIGN command, t {t}, t - Z {t - z:+d}, "
                         f"L - Z/8 {step['last_output'] - z // 8:+d}, TRIGGERS +{step['passed']}, "
                         f"EXT_EDGES +{step['seen']}, at the ports {step['found']}, image {image}, "
                         f"LATE_TRIGGERS +{counted}; model {text}")
            if step["seen"] != 1:
                problems.append(f"{name}: EXT_EDGES went up by {step['seen']}, not by one")
            if t < z and not seen_before:
                problems.append(f"{name}: t {t} lies {z - t} samples before Z, but the edge came {clocks:+.1f} clocks "
                                "from the REALIGN command")
            if seen_before and step["passed"] != 1:
                problems.append(f"{name}: t - Z {t - z:+d}, the edge came {-clocks:.1f} clocks before the REALIGN "
                                f"command and TRIGGERS went up by {step['passed']}, it must be passed on")
            elif seen_after and step["passed"]:
                problems.append(f"{name}: the edge came {clocks:.1f} clocks after the REALIGN command and TRIGGERS "
                                f"went up by {step['passed']}, it must wait for the new numbering")
            if step["found"] and step["found"] != [t]:
                problems.append(f"{name}: triggers {step['found']} at the manager's ports, the edge predicts {t}")
            if counted:
                problems.append(f"{name}: LATE_TRIGGERS went up by {counted}")
            if len(mine) != len(model):
                problems.append(f"{name}: t - Z {t - z:+d}, the image gives {image}, the system model {text}")
            for header, item in zip(mine, model):
                problems += [f"{name}: t - Z {t - z:+d}, {text}" for text in self.compare_model(run, header, item)]
        stray = [header_ts(header) for header in headers if id(header) not in claimed]
        if stray:
            problems.append(f"records for triggers outside every step: {stray}")
        (run.out / "steps.txt").write_text("\n".join(lines) + "\n")
        return problems


CASES = {
    "stage_crcs": StageCrcs,
    "corrected": Corrected,
    "late_realign": LateRealign,
    "r8": ShortR8,
    "r16": ShortR16,
    "r4096": ShortR4096,
    "overrange": Overrange,
    "ratio_change": RatioChange,
    "phase_a": PhaseA,
    "phase_b": PhaseB,
    "clock_stop_300ns": ClockStop,
    "clock_stop_2us": ClockStop2us,
    "clock_stop_1ms": ClockStop1ms,
    "short_stop_20ns": ShortStop,
    "timestamp_wrap": TimestampWrap,
    "usb_stop": UsbStop,
    "usb_short_stalls": UsbShortStalls,
    "memory_reset": MemoryReset,
    "usb_reset_pad": UsbResetPad,
    "external_trigger": ExternalTrigger,
    "sync_window": SyncWindow,
    "slip": Slip,
    "histogram": Histogram,
    "crc_repeat": CrcRepeat,
    "reset_memory": ResetMemory,
    "reset_usb": ResetUsb,
    "reset_slice": ResetSlice,
    "reset_dsp": ResetDsp,
    "range_change_trigger": RangeChangeTrigger,
    "fault_timing_stop": FaultTimingStop,
    "fault_timing_training": FaultTimingTraining,
    "fault_timing_slip": FaultTimingSlip,
    "suspect_in_ring": SuspectInRing,
    "suspect_after_readout": SuspectAfterReadout,
    "restart_phase": RestartPhase,
    "restart_word_phase": RestartWordPhase,
    "trigger_b_after_a": BAfterA,
    "trigger_ratios": TriggerRatios,
    "memory_crc": MemoryCrc,
    "short_stalls": ShortStalls,
    "short_stall_bursts": ShortStallBursts,
    "short_clock_stop": ShortClockStop,
    "short_slip": ShortSlip,
    "short_train_fail": ShortTrainFail,
    "short_reset_slice": ShortResetSlice,
    "short_reset_dsp": ShortResetDsp,
    "short_reset_usb": ShortResetUsb,
    "short_reset_memory": ShortResetMemory,
    "short_drift": ShortDrift,
    "live_readout_r8": LiveReadout,
    "live_readout_r8_short_bursts": LiveReadoutShortBursts,
    "readout_after_stop": ReadoutAfterStop,
    "readout_half_open": ReadoutHalfOpen,
    "ring_full_rewind": RingFullRewind,
    "dsp_reset_directory": DspResetDirectory,
    "realign_repeat": RealignRepeat,
    "realign_lower_numbering": RealignLowerNumbering,
    "lookup_crc_hold": LookupCrcHold,
    "ratio_while_armed": RatioWhileArmed,
    "post_while_waiting": PostWhileWaiting,
    "stop_after_acceptance": StopAfterAcceptance,
    "region_over_ring": RegionOverRing,
    "late_external_trigger": LateExternalTrigger,
    "early_trigger_at_close": EarlyTriggerAtClose,
    "histogram_free_count": HistogramFreeCount,
    "readout_any_stall": ReadoutAnyStall,
    "probe_rejoin": ProbeRejoin,
    "probe_rejoin_stop": ProbeRejoinStop,
    "overrange_across_gap": OverrangeAcrossGap,
    "trigger_in_gap": TriggerInGap,
    "flush_trigger_start": FlushTriggerStart,
    "gap_trigger_start": GapTriggerStart,
    "gap_close_held": GapCloseHeld,
    "gap_trigger_start_external": GapTriggerStartExternal,
    "flush_trigger_end": FlushTriggerEnd,
    "gap_trigger_end_external": GapTriggerEndExternal,
    "flush_trigger_end_external": FlushTriggerEndExternal,
    "realign_trigger_end": RealignTriggerEnd,
}
SETS = {
    "short": ["stage_crcs", "corrected", "r8", "r16", "r4096", "ratio_change", "phase_a", "phase_b", "overrange",
              "short_stalls", "short_stall_bursts", "short_clock_stop", "short_slip", "short_train_fail",
              "short_reset_slice", "short_reset_dsp", "short_reset_usb", "short_reset_memory", "short_drift",
              "late_realign"],
    "full": ["clock_stop_300ns", "clock_stop_2us", "short_stop_20ns", "timestamp_wrap", "usb_stop",
             "usb_short_stalls", "memory_reset", "external_trigger", "sync_window", "slip", "histogram", "crc_repeat",
             "reset_memory", "reset_usb", "reset_slice", "reset_dsp", "range_change_trigger",
             "clock_stop_1ms", "fault_timing_stop", "fault_timing_training", "fault_timing_slip", "suspect_in_ring",
             "suspect_after_readout", "restart_phase", "restart_word_phase", "trigger_b_after_a", "trigger_ratios",
             "memory_crc", "usb_reset_pad", "ring_full_rewind", "dsp_reset_directory", "realign_repeat",
             "realign_lower_numbering", "lookup_crc_hold", "ratio_while_armed", "post_while_waiting",
             "stop_after_acceptance", "region_over_ring", "late_external_trigger", "early_trigger_at_close",
             "histogram_free_count", "probe_rejoin", "probe_rejoin_stop", "overrange_across_gap",
             "trigger_in_gap", "flush_trigger_start", "gap_trigger_start",
             "gap_close_held", "gap_trigger_start_external", "flush_trigger_end", "gap_trigger_end_external",
             "flush_trigger_end_external", "realign_trigger_end"],
    "rates": ["live_readout_r8", "live_readout_r8_short_bursts", "readout_after_stop",
              "readout_half_open", "readout_any_stall"],
}
AFTER = {"phase_b": "phase_a"}


class Run:
    def __init__(self, case, binary, out):
        self.case = case
        self.binary = binary
        self.out = out
        self.problems = []
        self.seconds = 0.0

    def prepare(self):
        if self.out.exists():
            shutil.rmtree(self.out)
        self.out.mkdir(parents=True)
        self.codes = self.case.codes()
        for s in range(4):
            make_stimulus.write_hex(self.out / f"codes_s{s}.hex", self.codes[s])
        commands = Commands()
        self.case.script(commands)
        (self.out / "commands.txt").write_text(commands.text())
        self.time_limit_ns = min(self.case.time_limit_ns, commands.length_ns())
        self.wall_limit_s = 30.0 + self.time_limit_ns / 1000.0 / SLOWEST_US_PER_S

    def simulate(self):
        # the simulator takes the first of repeated plusargs, so the case's own come first
        arguments = [str(self.binary)] + self.case.plusargs()
        arguments += ["+commands=commands.txt", "+tb_log=tb.log", "+usb_rx_log=rx_words.hex",
                     "+timebase_log=timebase.log", f"+time_limit_ns={self.time_limit_ns:.0f}",
                     "+sdram_refresh_scale=64", "+usb_txe_stall=10", "+usb_rxf_stall=10"]
        for s in range(4):
            arguments += [f"+adc{s}_codes=codes_s{s}.hex", f"+adc{s}_count={self.case.slots}",
                          f"+adc{s}_log=adc{s}.log"]
        (self.out / "run.sh").write_text(" ".join(arguments) + "\n")
        start = time.time()
        with open(self.out / "sim.log", "w") as log:
            try:
                result = subprocess.run(arguments, cwd=self.out, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=self.wall_limit_s)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = None
        self.seconds = time.time() - start
        if code is None:
            self.problems.append(f"simulation ran past {self.wall_limit_s:.0f} s of wall time "
                                 f"(limit {self.time_limit_ns / 1000:.0f} us simulated)")
        elif code != 0:
            self.problems.append(f"simulation exited with {code}: {self.sim_failure()}")

    def earlier_simulation(self):
        log = self.out / "sim.log"
        if not log.exists():
            self.problems.append("no simulation log from an earlier run")
        elif not any(line.startswith("tb: PASS") for line in log.read_text(errors="replace").splitlines()):
            self.problems.append(f"earlier simulation failed: {self.sim_failure()}")

    def sim_failure(self):
        lines = (self.out / "sim.log").read_text(errors="replace").splitlines()
        failing = [line.strip() for line in lines if "ERROR" in line or "FAIL" in line or "Fatal" in line]
        return "; ".join(failing[:3]) if failing else (lines[-1] if lines else "no output")

    # log readers
    def mark_time(self, label, last=False):
        times = [float(f[1]) for f in checks.read_log(self.out / "tb.log") if f[0] == "mark" and f[2] == label]
        if not times:
            raise RuntimeError(f"the testbench log has no {label} mark")
        return times[-1] if last else times[0]

    def trigger_time(self, index):
        edges = [float(f[1]) for f in checks.read_log(self.out / "timebase.log") if f[0] == "trigger"]
        return edges[index] if index < len(edges) else None

    def stage_crc_reads(self, folder=None):
        folder = folder or self.out
        return [fields[3:] for fields in checks.read_log(folder / "tb.log")
                if fields[0] == "read" and reg.is_crc_address(int(fields[2], 16))]

    def anchors(self, numbering=-1):
        """Slot that takes timestamp TS_PRESET + s in each slice, for one realignment.

        After REALIGN the alignment delay is measured at the first launch at which all four
        slices stream, and the markers of the next launch are the first aligned ones. That
        launch is the last one before the lookup stage of every slice turns valid. A slice's
        marker sits OFFSET slice samples after its lane, so its anchor is that marker's slot
        less OFFSET.
        """
        log = checks.read_log(self.out / "tb.log")
        starts = [float(f[1]) for f in log if f[0] == "mark" and f[2] == "realign"]
        if not starts:
            raise RuntimeError("the testbench log has no realign mark")
        start = starts[numbering]
        # the write can take effect just after a launch and before its reply, so the launch
        # that measures D is found from the image's own REALIGN clock
        commands = [float(f[1]) for f in log if f[0] == "realign_command" and float(f[1]) <= start]
        if not commands:
            raise RuntimeError("the testbench log has no REALIGN command before the realign mark")
        # a slice that rejoins just before the REALIGN takes effect can turn the stream valid
        # for a few clocks, so the first valid clock is the first one after two launches
        after = [float(f[1]) for f in log if f[0] == "launch" and float(f[1]) > commands[-1]]
        rises = [float(f[1]) for f in log if f[0] == "lookup_valid" and int(f[2], 16) == 0xF
                 and len(after) >= 2 and float(f[1]) > after[1]]
        if not rises:
            raise RuntimeError("the lookup stage never turned valid in every slice after the REALIGN command")
        launches = [at for at in after if at < rises[0]]
        aligned_launch = launches[-1]
        offsets = {}
        for fields in log:
            if fields[0] == "offset" and float(fields[1]) < start:
                offsets[int(fields[2])] = int(fields[3])
        if len(offsets) != 4:
            raise RuntimeError("the testbench log has no offsets before the realignment")
        markers, anchors = [], []
        for s in range(4):
            entries = [(int(f[2]), float(f[3])) for f in checks.read_log(self.out / f"adc{s}.log") if f[0] == "marker"]
            markers.append([slot for slot, _ in entries])
            after = [(slot, at) for slot, at in entries if at > aligned_launch]
            if not after or after[0][1] - aligned_launch > MARKER_PASS_NS:
                raise RuntimeError(f"converter {s} logged no marker of the first aligned launch")
            anchors.append(after[0])
        for s in range(1, 4):
            if abs(anchors[s][1] - anchors[0][1]) > TICK_NS / 2:
                raise RuntimeError(f"converter {s} has no marker on the tick of converter 0's anchor")
        return [slot - offsets[s] for s, (slot, _) in enumerate(anchors)], markers

    # timestamps of the aligned stream, in the numbering of the model in use
    def ts_preset(self):
        model = getattr(self, "model", None)
        return self.case.ts_preset if model is None else model.ts_preset

    def ts_of_slot(self, slice_index, slot):
        return self.ts_preset() + 4 * (slot - self.anchor_slots[slice_index]) + slice_index

    def ts_at_time(self, at):
        """Timestamp of the last full-rate sample taken at or before a time."""
        n = math.floor((at - SAMPLE_OFFSET_NS) / SAMPLE_NS)
        return self.ts_preset() + n - 4 * self.anchor_slots[0]

    def last_good_ts(self, slice_index, stop_at):
        delay = float(self.case.converter.get(f"adc{slice_index}_delay_ps", 2000)) / 1000.0
        launch_base = slice_index * SAMPLE_NS + SAMPLE_OFFSET_NS + LATENCY_NS + delay
        slot = math.floor((stop_at - SLOT_NS - launch_base) / SLOT_NS)
        return self.ts_of_slot(slice_index, slot)

    def marker_floor(self, before):
        """Lowest good_ts that the marker launches before a time allow, or 0.

        A launch counts once all four slices pass its markers, and good_ts then takes a
        sample at or after the earliest of them. The marker that aligned a slice is not a
        pass, and a launch less than MARKER_PASS_NS before the time may not pass in time.
        """
        start = self.mark_time("realign", last=True)
        launches = []
        for s in range(4):
            entries = [(int(f[2]), float(f[3])) for f in checks.read_log(self.out / f"adc{s}.log") if f[0] == "marker"]
            launches.append([(slot, at) for slot, at in entries if start < at < before - MARKER_PASS_NS][2:])
        for slot, at in reversed(launches[0]):
            slots = [slot] + [next((other for other, when in launches[s] if abs(when - at) < TICK_NS / 2), None)
                              for s in range(1, 4)]
            if None not in slots:
                return min(self.ts_of_slot(s, other) for s, other in enumerate(slots))
        return 0

    def edge_after(self, earliest, level, hysteresis):
        """First rising edge event of a trigger unit on the model's y stream at or after a timestamp."""
        events = trigger.edge(self.model.y_first, self.model.y, level, hysteresis, 0)
        later = events[events >= earliest]
        return int(later[0]) if len(later) else None

    def compare(self):
        words_path = self.out / "rx_words.hex"
        if not words_path.exists():
            self.problems.append("no received stream")
            return
        received, problems = checks.split_records(checks.read_words(words_path))
        self.problems += problems
        models = {}
        try:
            numberings = [self.case.numbering_of(index, item.header) for index, item in enumerate(received)]
            for numbering in sorted(set(numberings) | {-1}):
                models[numbering] = self.numbering_model(numbering)
        except RuntimeError as error:
            self.problems.append(str(error))
            return
        self.anchor_slots, self.model = models[-1]
        count = self.case.records_expected()
        if count is not None and len(received) != count:
            self.problems.append(f"{len(received)} records received, expected {count}")
        for index, item in enumerate(received):
            self.anchor_slots, self.model = models[numberings[index]]
            expected = self.case.expected(index, item.header, self)
            # the case judges this record in its own checks
            if expected is None:
                continue
            rearm = checks.rearm_output(received[index - 1].header) if index else None
            # a region allocated before a flush is written from the new segment's first output
            if rearm is not None and self.case.is_rearmed(index) and not expected.pop("after_flush", False):
                expected["rearm"] = rearm
            self.problems += checks.check_record(index, item, self.model, expected)
        self.problems += checks.check_ring(received, self.case.ring_restarts)
        self.anchor_slots, self.model = models[-1]
        self.problems += self.check_stage_crcs()
        self.problems += self.case.extra_checks(self)

    def numbering_model(self, numbering):
        """Anchor slots and stream model of one numbering, built once."""
        models = self.__dict__.setdefault("numbering_models", {})
        if numbering not in models:
            done = [float(f[1]) for f in checks.read_log(self.out / "tb.log") if f[0] == "done"]
            end_slot = int(done[-1] / SLOT_NS) if done else self.case.slots
            anchors, markers = self.anchors(numbering)
            offsets, coefficients = (checks.read_correction(checks.ROOT / self.case.correction)
                                     if self.case.correction else ((0, 0, 0, 0), None))
            models[numbering] = (anchors, checks.StreamModel(self.codes, anchors, self.case.preset(numbering),
                                                             end_slot - max(anchors), markers,
                                                             offsets=offsets, coefficients=coefficients))
        return models[numbering]

    def check_stage_crcs(self):
        if not self.case.crc_stages:
            return []
        reads = {int(f[2], 16): f for f in checks.read_log(self.out / "tb.log") if f[0] == "read"}
        problems = []
        start = self.case.crc_window_start(self)
        for stage in self.case.crc_stages:
            address = reg.crc_result_address(stage)
            fields = reads.get(address)
            status = reads.get(reg.crc_status_address(stage))
            if fields is None or int(fields[3], 16) != 0 or status is None or int(status[3], 16) != 0:
                problems.append(f"{stage} CRC was not read")
                continue
            if int(status[4], 16) & 0xFFFF == 0:
                problems.append(f"{stage} CRC window never closed (status {status[4]})")
                continue
            value = int(fields[4], 16)
            expected = self.model_crc(stage, start, self.case.crc_length)
            if expected is None:
                problems.append(f"{stage} CRC window lies outside the modelled stream")
            elif value != expected:
                problems.append(f"{stage} CRC {value:#010x}, model {expected:#010x}")
        return problems

    def model_crc(self, stage, start, length):
        model = self.model
        if stage == "capture":
            stamps, values, width = model.ts_preset + np.arange(len(model.full)), model.full, 16
        elif stage == "lookup":
            stamps, values, width = model.ts_preset + np.arange(len(model.corr)), model.corr, 16
        elif stage == "correction":
            stamps, values, width = model.y_first + np.arange(len(model.y)), model.y, 17
        elif stage == "memory":
            # words pair outputs j and j + 1 with j even, in write order
            j0, out = model.out(self.case.ratio)
            out = np.asarray(out, dtype=np.int64) & 0xFFFF
            first = (-j0) % 2
            count = (len(out) - first) // 2
            pairs = out[first:first + 2 * count].reshape(count, 2)
            stamps = (j0 + first + 2 * np.arange(count)) * self.case.ratio
            values, width = pairs[:, 0] | pairs[:, 1] << 16, 32
        else:
            j0, out = model.out(self.case.ratio)
            stamps, values, width = (j0 + np.arange(len(out))) * self.case.ratio, out, 16
        windows = crc.windows(stamps, values, width, start, length, 0)
        return windows[0][1] if windows else None


def run_case(name, binary, out, simulate=True, simulated=None):
    """Simulate and check one case. simulated holds an event per case of the run, set
    when its simulation has ended, so a case that compares with another waits for it.
    """
    simulated = simulated or {}
    case = CASES[name](name)
    run = Run(case, binary, out / name)
    try:
        try:
            if simulate:
                run.prepare()
                run.simulate()
            else:
                run.codes = case.codes()
                run.earlier_simulation()
        finally:
            if name in simulated:
                simulated[name].set()
        if AFTER.get(name) in simulated:
            simulated[AFTER[name]].wait()
        run.compare()
    except Exception as error:
        run.problems.append(f"{type(error).__name__}: {error}")
    return run


def read_misses(path):
    """Listed misses: a case name and the image fault that makes it fail, one a line."""
    misses, problems = {}, []
    if not path.exists():
        return misses, problems
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if fields[0] not in CASES:
            problems.append(f"{path.name} line {number}: unknown case {fields[0]}")
        elif len(fields) < 2:
            problems.append(f"{path.name} line {number}: {fields[0]} has no reason")
        else:
            misses[fields[0]] = fields[1].strip()
    return misses, problems


def run_all(names, binary, out, jobs, simulate=True):
    """Run cases on jobs workers, the longest first."""
    order = sorted(names, key=lambda name: (-CASES[name].weight_us, name not in AFTER.values()))
    simulated = {name: threading.Event() for name in names}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(run_case, name, binary, out, simulate, simulated) for name in order}
        return {name: future.result() for name, future in futures.items()}


def summarize(names, results, misses, list_problems=()):
    """Report lines and exit code. Only unexpected results fail the run.

    A listed case that fails is an expected miss and counts as failed. A listed case that
    passes fails the run, so the list is kept to the cases that really miss.
    """
    lines = []
    passed = expected_misses = unexpected = 0
    for name in names:
        run = results[name]
        if not run.problems:
            passed += 1
            lines.append(f"PASS {name} ({run.seconds:.0f} s)")
            if name in misses:
                unexpected += 1
                lines.append(f"listed miss now passes: {name}")
            continue
        if name in misses:
            expected_misses += 1
            lines.append(f"MISS {name}: {misses[name]} ({run.seconds:.0f} s)")
        else:
            unexpected += 1
            lines.append(f"FAIL {name} ({run.seconds:.0f} s)")
        lines += [f"    {text}" for text in run.problems[:8]]
    unexpected += len(list_problems)
    lines.append(f"expected misses: {expected_misses}")
    lines.append(f"unexpected results: {unexpected}")
    lines.append(f"{passed} passed, {len(names) - passed} failed")
    return lines, 1 if unexpected else 0


def main():
    global SLOWEST_US_PER_S
    parser = argparse.ArgumentParser(description="run top-level testbench cases against the model")
    parser.add_argument("--binary", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--set", choices=sorted(SETS), default="short")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="run only these cases")
    parser.add_argument("-j", "--jobs", type=int, default=int(os.environ.get("TB_JOBS", "4")),
                        help="simulations at once (default TB_JOBS or 4)")
    parser.add_argument("--misses", type=Path, default=MISSES, help="listed misses")
    parser.add_argument("--check-only", action="store_true", help="check the outputs of an earlier run again")
    parser.add_argument("--slowest", type=float, default=SLOWEST_US_PER_S,
                        help="simulated microseconds a second below which a case is stopped")
    arguments = parser.parse_args()
    SLOWEST_US_PER_S = arguments.slowest

    names = arguments.case or SETS[arguments.set]
    misses, list_problems = read_misses(arguments.misses)
    for text in list_problems:
        print(f"tb: {text}")
    if not arguments.check_only and not arguments.binary.exists():
        print(f"tb: simulator binary {arguments.binary} does not exist")
        print(f"0 passed, {len(names)} failed")
        return 1

    start = time.time()
    results = run_all(names, arguments.binary.resolve(), arguments.out.resolve(), max(1, arguments.jobs),
                      simulate=not arguments.check_only)

    lines, code = summarize(names, results, misses, list_problems)
    print("\n".join(lines[:-3]))
    print(f"wall time {time.time() - start:.0f} s, {max(1, arguments.jobs)} jobs")
    print("\n".join(lines[-3:]))
    return code


if __name__ == "__main__":
    sys.exit(main())
