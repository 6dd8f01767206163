#!/usr/bin/python3
"""Stage CRC cases and the windows the bit-exact model expects for them.

The stimulus is a hash of the case and clock numbers, so stage_crc_tb.sv drives
exactly the samples that are handed to the model here. With --events the cases write the
settings, arm again and change R while the stream runs. The model gives the windows of
each arm, and the rule for a change of R (data path chapter, Stage CRCs) is applied here,
because the model keeps R fixed.
"""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from ellesmere import crc  # noqa: E402

MASK32 = 0xFFFFFFFF
STAGES = ("capture", "lookup", "correction", "cascade", "memory")
FULL_RATE = STAGES[:3]
IN_FLIGHT = 4
QUIET = 31
HOLD = 16
CONTROL, START_LOW, START_HIGH, PERIOD, LENGTH = 0x0, 0x1, 0x2, 0x3, 0x8
CROSSING = 0xFFFF0000
HIGH = 0x123456789ABC0000


def mix(case, clock, key):
    value = ((case << 24) + (clock << 5) + key) & MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 15
    value = (value * 0x85EBCA77) & MASK32
    return value ^ (value >> 13)


def kept(case, clock, key, gap):
    return gap == 0 or mix(case, clock, key) % gap != 0


def output_ratio(clock, ratio_log2, change):
    """Ratio that forms the output of a clock, or None while the cascade is flushing.

    After a change of R at clock c, outputs of the old ratio keep arriving for IN_FLIGHT
    clocks (with the new R on ratio_log2), and the new segment starts at c + QUIET.
    """
    if change is None or clock < change[0]:
        return ratio_log2
    if clock < change[0] + IN_FLIGHT:
        return ratio_log2
    if clock < change[0] + QUIET:
        return None
    return change[1]


def streams(case, base, ratio_log2, gap, clocks, change=None):
    stamps = {name: [] for name in STAGES}
    values = {name: [] for name in STAGES}
    times = {name: [] for name in STAGES}
    for clock in range(clocks):
        ts = base + 8 * clock
        if kept(case, clock, 16, gap):
            for lane in range(8):
                side = 16 * (lane // 4)
                for name in FULL_RATE:
                    stamps[name].append(ts + lane)
                    times[name].append(clock)
                values["capture"].append((mix(case, clock, lane % 4) >> side) & 0xFFFF)
                values["lookup"].append((mix(case, clock, 4 + lane % 4) >> side) & 0xFFFF)
                values["correction"].append(mix(case, clock, 8 + lane) & 0x1FFFF)
        formed = output_ratio(clock, ratio_log2, change)
        if formed is None or ts % (1 << formed):
            continue
        index = ts >> formed
        if kept(case, clock, 17, gap):
            stamps["cascade"].append(ts)
            times["cascade"].append(clock)
            values["cascade"].append(mix(case, clock, 18) & 0xFFFF)
        if index % 2 == 0 and kept(case, clock, 19, gap):
            stamps["memory"].append(ts)
            times["memory"].append(clock)
            values["memory"].append(mix(case, clock, 20))
    return stamps, values, times


def cases():
    yield dict(base=CROSSING, start=8 * 20 + 5, period=0, lengths=(37, 203, 2, 17, 9), ratio=3, gap=16,
               clocks=400)
    for lane in range(8):
        yield dict(base=CROSSING if lane % 2 else HIGH, start=8 * 30 + lane, period=2000,
                   lengths=(8 * lane + 3, 64 + lane, 15 + lane, 5 + lane, 3 + lane), ratio=3, gap=20, clocks=1400)
    # starts inside windows
    yield dict(base=CROSSING, start=8 * 30 + 3, period=200, lengths=(310, 250, 330, 30, 16), ratio=3, gap=12,
               clocks=1200)
    yield dict(base=HIGH, start=8 * 12 + 6, period=77, lengths=(100, 160, 90, 12, 7), ratio=3, gap=5, clocks=800)
    # starts in the closing clock, in the clock after it and right after that
    for period in (18, 20, 23, 26, 31, 32, 33):
        yield dict(base=CROSSING, start=8 * 10, period=period, lengths=(20, 20, 20, 2, 1), ratio=3, gap=0,
                   clocks=200)
    yield dict(base=CROSSING, start=8 * 10 + 4, period=29, lengths=(20, 21, 19, 3, 2), ratio=3, gap=9, clocks=300)
    # short lengths and dense periods
    yield dict(base=CROSSING, start=8 * 9 + 7, period=24, lengths=(0, 1, 2, 0, 1), ratio=3, gap=10, clocks=400)
    yield dict(base=HIGH, start=8 * 9 + 2, period=5, lengths=(1, 0, 3, 1, 0), ratio=3, gap=6, clocks=300)
    yield dict(base=CROSSING, start=8 * 12 + 4, period=1, lengths=(1, 1, 1, 1, 1), ratio=3, gap=0, clocks=200)
    yield dict(base=HIGH, start=8 * 12 + 1, period=1, lengths=(0, 2, 1, 0, 2), ratio=3, gap=7, clocks=300)
    # windows that close a few clocks apart
    yield dict(base=CROSSING, start=8 * 11 + 6, period=8, lengths=(2, 3, 9, 1, 1), ratio=3, gap=0, clocks=300)
    yield dict(base=HIGH, start=8 * 11 + 3, period=16, lengths=(5, 12, 17, 2, 1), ratio=3, gap=11, clocks=400)
    yield dict(base=CROSSING, start=8 * 11 + 1, period=9, lengths=(2, 10, 7, 1, 3), ratio=3, gap=0, clocks=300)
    # ratio 16
    yield dict(base=CROSSING, start=8 * 16 + 5, period=40, lengths=(50, 60, 70, 5, 3), ratio=4, gap=8, clocks=800)
    yield dict(base=HIGH, start=8 * 16 + 3, period=13, lengths=(30, 17, 25, 1, 1), ratio=4, gap=0, clocks=400)


def arms(case, start):
    """Settings of each arm with its clock. A write changes the registers at once, but a
    stage takes them only at the next arm."""
    registers = dict(start=start, period=case["period"], lengths=tuple(case["lengths"]))
    found = [(None, dict(registers))]
    for clock, address, value in case.get("writes", ()):
        if address == START_LOW:
            registers["start"] = (registers["start"] & ~MASK32) | value
        elif address == START_HIGH:
            registers["start"] = (registers["start"] & MASK32) | (value << 32)
        elif address == PERIOD:
            registers["period"] = value
        elif LENGTH <= address < LENGTH + 5:
            lengths = list(registers["lengths"])
            lengths[address - LENGTH] = value
            registers["lengths"] = tuple(lengths)
        elif address == CONTROL and value & 1:
            found.append((clock, dict(registers)))
        else:
            raise ValueError("no such write %x" % address)
    return found


def located(found, stamps, times, length):
    """First and last clock of each window that the model reports."""
    length = max(length, 1)
    spans = []
    for opened, _ in found:
        index = stamps.index(opened)
        spans.append((times[index], times[index + length - 1]))
    return spans


def across_change(stamps, values, times, width, start, length, period, change):
    """Cascade and memory windows over a change of R at clock change: a window open at
    the change is dropped and uses up its start, and no sample of the HOLD clocks from
    the change is taken."""
    before = [i for i, clock in enumerate(times) if clock < change]
    after = [i for i, clock in enumerate(times) if clock >= change + HOLD]
    pick = lambda items, chosen: [items[i] for i in chosen]  # noqa: E731
    stamps_before = pick(stamps, before)
    found = crc.windows(stamps_before, pick(values, before), width, start, length, period)
    taken = len(found)
    position = 0
    free = None
    if found:
        first = stamps_before.index(found[-1][0])
        position = first + max(length, 1)
        free = stamps_before[position - 1] + 1
    if period or not found:
        target = start + taken * period
        if free is not None:
            target = max(target, free)
        if any(ts >= target for ts in stamps_before[position:]):
            taken += 1
    if period == 0 and taken:
        return found
    return found + crc.windows(pick(stamps, after), pick(values, after), width, start + taken * period,
                               length, period)


def expected(case, start, stamps, values, times, change):
    """Windows of every stage in order, and the count of the last arm."""
    settings = arms(case, start)
    result = []
    for stage, name in enumerate(STAGES):
        full_rate = name in FULL_RATE
        margin = 16 if full_rate else 7
        windows = []
        final = 0
        for number, (clock, registers) in enumerate(settings):
            end = settings[number + 1][0] if number + 1 < len(settings) else None
            chosen = [i for i, at in enumerate(times[name])
                      if (clock is None or at >= clock) and (end is None or at < end)]
            part_stamps = [stamps[name][i] for i in chosen]
            part_values = [values[name][i] for i in chosen]
            part_times = [times[name][i] for i in chosen]
            length = registers["lengths"][stage]
            if change is not None and not full_rate:
                if number or len(settings) > 1:
                    raise ValueError("a change of R is only planned under a single arm")
                found = across_change(part_stamps, part_values, part_times, crc.WIDTHS[name],
                                      registers["start"], length, registers["period"], change[0])
                spans = [(0, 0)] * len(found)
            else:
                found = crc.windows(part_stamps, part_values, crc.WIDTHS[name], registers["start"], length,
                                    registers["period"], full_rate)
                spans = located(found, part_stamps, part_times, length)
            if end is not None:
                # results that land around the arm are left out of the cases on purpose
                if any(end - margin <= last < end for _, last in spans):
                    raise ValueError("window of stage %s ends next to the arm at clock %d" % (name, end))
                found = [window for window, (_, last) in zip(found, spans) if last < end - margin]
            windows.extend(found)
            final = len(found)
        result.append((windows, final))
    return result


def planned():
    """Cases with register writes, arms and ratio changes while the stream runs. Each
    plan gets the first and last clocks of the windows of the case without its events."""
    def writes_running(spans):
        capture, correction, cascade, memory = spans[0], spans[2], spans[3], spans[4]
        writes = [
            (capture[1][0] - 1, LENGTH + 0, 5),
            (capture[1][1], PERIOD, 77),
            (capture[2][0] - 1, START_LOW, 0x40),
            (capture[3][0] - 1, PERIOD, 0),
            (correction[3][1], START_HIGH, 1),
            (capture[4][0] - 1, LENGTH + 2, 3),
            (cascade[5][0] - 1, LENGTH + 3, 40),
            (memory[6][0] - 1, LENGTH + 4, 1),
            (capture[7][0], LENGTH + 1, 700),
        ]
        return dict(writes=sorted(writes))

    yield dict(base=CROSSING, start=8 * 20 + 3, period=300, lengths=(100, 37, 150, 9, 5), ratio=3, gap=10,
               clocks=700, plan=writes_running)

    def arm_at(clock, offset):
        def plan(spans):
            start = CROSSING + 8 * clock + offset
            writes = [
                (clock - 27, LENGTH + 0, 33),
                (clock - 24, LENGTH + 1, 70),
                (clock - 21, LENGTH + 2, 47),
                (clock - 18, LENGTH + 3, 11),
                (clock - 15, LENGTH + 4, 6),
                (clock - 12, START_LOW, start & MASK32),
                (clock - 9, START_HIGH, start >> 32),
                (clock - 6, PERIOD, 250),
                (clock, CONTROL, 1),
            ]
            return dict(writes=writes)
        return plan

    # arms in the clock before a window opens, in the clock of its first sample and after its start,
    # with a window of the previous arm about to open or open
    for clock, offset in ((259, 8), (270, 5), (270, -6), (270, 8)):
        yield dict(base=CROSSING, start=8 * 10 + 2, period=400, lengths=(120, 90, 200, 20, 12), ratio=3, gap=9,
                   clocks=500, plan=arm_at(clock, offset))

    # changes of R with both windows open, and right after a cascade window closes
    yield dict(base=CROSSING, start=8 * 20, period=320, lengths=(200, 50, 300, 30, 20), ratio=3, gap=0,
               clocks=500, plan=lambda spans: dict(change=(155, 4)))
    yield dict(base=HIGH, start=8 * 16, period=384, lengths=(64, 64, 64, 10, 4), ratio=4, gap=0, clocks=400,
               plan=lambda spans: dict(change=(spans[3][2][1] + 1, 3)))
    yield dict(base=CROSSING, start=8 * 20 + 1, period=200, lengths=(77, 41, 120, 14, 9), ratio=3, gap=7,
               clocks=600, plan=lambda spans: dict(change=(spans[4][3][0] + 3, 5)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--events", action="store_true", help="the cases with writes, arms and ratio changes")
    arguments = parser.parse_args()
    lines = ["// generated by tests/unit/units/stage_crc_vectors.py %s%s"
             % ("--events " if arguments.events else "", arguments.output)]
    offset = 0x100 if arguments.events else 0
    for number, case in enumerate(planned() if arguments.events else cases(), offset):
        start = case["base"] + case["start"]
        events = []
        change = None
        if "plan" in case:
            stamps, values, times = streams(number, case["base"], case["ratio"], case["gap"], case["clocks"])
            spans = []
            for stage, name in enumerate(STAGES):
                found = crc.windows(stamps[name], values[name], crc.WIDTHS[name], start, case["lengths"][stage],
                                    case["period"], name in crc.FULL_RATE)
                spans.append(located(found, stamps[name], times[name], case["lengths"][stage]))
            case.update(case["plan"](spans))
            change = case.get("change")
            clocks = [clock for clock, _, _ in case.get("writes", ())]
            if any(later - earlier < 3 for earlier, later in zip(clocks, clocks[1:])) or min(clocks + [9]) < 2:
                raise ValueError("case %x: writes closer than three clocks" % number)
            events = ["write %x %x %x" % write for write in case.get("writes", ())]
            if change is not None:
                events.append("ratio %x %x" % change)
        stamps, values, times = streams(number, case["base"], case["ratio"], case["gap"], case["clocks"], change)
        lines.append("case %x %x %x %x %s %x %x %x" % (
            number, case["base"], start, case["period"], " ".join("%x" % n for n in case["lengths"]),
            case["ratio"], case["gap"], case["clocks"]))
        lines.append("events %x" % len(events))
        lines.extend(events)
        for stage, (found, final) in enumerate(expected(case, start, stamps, values, times, change)):
            lines.append("stage %x %x %x" % (stage, len(found), final))
            lines.extend("%x %08x" % (first, value) for first, value in found)
    lines.append("end")
    arguments.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
