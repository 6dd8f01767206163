from dataclasses import dataclass
from pathlib import Path

HEADER, DATA, END = 0x90, 0x91, 0x92
BURST_BYTES = 32
WORD_BYTES = 4
MEGABYTE = 1.0e6

# the part needs 8,192 rows in 64 ms, so an even spread refreshes every 7.8125 us
REFRESH_INTERVAL_NS = 64.0e6 / 8192

LIVE_RATE_MB_S = 120.0
LIVE_WINDOW_NS = 2.0e6
READOUT_RATE_MB_S = 200.0
READOUT_BYTES = 1 << 20


@dataclass
class Accept:
    time: float
    clock: int
    open_clocks: int


def read_accepts(path):
    """Bridge acceptances, one a word of the received stream, in stream order."""
    accepts = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{Path(path).name} line {number}: {line.strip()!r}")
            accepts.append(Accept(float(fields[0]), int(fields[1]), int(fields[2])))
    return accepts


def read_commands(path):
    """SDRAM commands as (time, code, bank)."""
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{Path(path).name} line {number}: {line.strip()!r}")
            commands.append((float(fields[0]), fields[1], int(fields[2])))
    return commands


def packets(words):
    """(type, index of the packet word, payload count) of every packet in the stream.

    A packet that the end of the stream cuts keeps the words received, so a run that
    ended early still gives its figures. The record checks report the cut.
    """
    found, position = [], 0
    while position < len(words):
        kind, count = words[position] >> 24, words[position] & 0xFFFF
        count = min(count, len(words) - position - 1)
        found.append((kind, position, count))
        position += 1 + count
    return found


def data_word_indices(words):
    return [index for kind, position, count in packets(words) if kind == DATA
            for index in range(position + 1, position + 1 + count)]


def header_indices(words):
    return [position for kind, position, _ in packets(words) if kind == HEADER]


def rate_mb_s(byte_count, nanoseconds):
    return byte_count / nanoseconds * 1.0e9 / MEGABYTE if nanoseconds > 0 else 0.0


def refresh_gaps(commands, end):
    """Longest time without a refresh from the first mode register set to end, and the count."""
    mode = [t for t, code, _ in commands if code == "MRS"]
    if not mode:
        return None, 0
    times = [mode[0]] + [t for t, code, _ in commands if code == "REF" and mode[0] < t <= end] + [end]
    return max(b - a for a, b in zip(times, times[1:])), len(times) - 2


def bursts(commands, code, start, end):
    return sum(1 for t, kind, _ in commands if kind == code and start <= t <= end)


def unused_open_clocks(accepts):
    """Breaks in the run of accepted words, and the clocks with TXE_N low that went unused
    in them."""
    breaks = unused = 0
    for before, after in zip(accepts, accepts[1:]):
        if after.clock - before.clock > 1:
            breaks += 1
            unused += after.open_clocks - before.open_clocks - 1
    return breaks, unused


def live_readout(words, accepts, commands):
    """Figures of readout while acquisition writes, from the first record header that the
    bridge accepted to the last write burst of the acquisition."""
    if len(accepts) != len(words):
        raise ValueError(f"{len(accepts)} acceptances logged for {len(words)} words received")
    headers = header_indices(words)
    writes = [t for t, code, _ in commands if code == "WR"]
    if not headers or not writes:
        raise ValueError("no record header accepted or no SDRAM write issued")
    start, end = accepts[headers[0]].time, writes[-1]
    data = sum(1 for index in data_word_indices(words) if start <= accepts[index].time <= end)
    inside = [a for a in accepts if start <= a.time <= end]
    longest, refreshes = refresh_gaps(commands, end)
    breaks, unused = unused_open_clocks(inside)
    length = end - start
    return {
        "start_ns": start,
        "window_ns": length,
        "breaks": breaks,
        "unused_open_clocks": unused,
        "data_words": data,
        "readout_mb_s": rate_mb_s(data * WORD_BYTES, length),
        "offered_mb_s": rate_mb_s((inside[-1].open_clocks - inside[0].open_clocks) * WORD_BYTES,
                                  inside[-1].time - inside[0].time) if len(inside) > 1 else 0.0,
        "sdram_write_mb_s": rate_mb_s(bursts(commands, "WR", start, end) * BURST_BYTES, length),
        "sdram_read_mb_s": rate_mb_s(bursts(commands, "RD", start, end) * BURST_BYTES, length),
        "refreshes": refreshes,
        "longest_refresh_gap_ns": longest,
    }


def check_live(figures, rate=LIVE_RATE_MB_S, window=LIVE_WINDOW_NS):
    problems = []
    if figures["window_ns"] < window:
        problems.append(f"live readout window {figures['window_ns'] / 1e3:.1f} us, at least "
                        f"{window / 1e3:.0f} us needed")
    if figures["readout_mb_s"] < rate:
        problems.append(f"live readout {figures['readout_mb_s']:.2f} MB/s, at least {rate:.0f} MB/s needed")
    problems += check_refresh(figures)
    return problems


def check_refresh(figures):
    longest = figures["longest_refresh_gap_ns"]
    if longest is None:
        return ["no mode register set in the SDRAM command log"]
    if longest > REFRESH_INTERVAL_NS:
        return [f"{longest / 1e3:.3f} us without a refresh, at most {REFRESH_INTERVAL_NS / 1e3:.4f} us allowed"]
    return []


def readout_after_stop(words, accepts, commands):
    """Figures of readout once acquisition has stopped, from the first record header that
    the bridge accepted to its last data word."""
    if len(accepts) != len(words):
        raise ValueError(f"{len(accepts)} acceptances logged for {len(words)} words received")
    headers = header_indices(words)
    data = data_word_indices(words)
    if not headers or not data:
        raise ValueError("no record header or data word accepted")
    first, last = accepts[headers[0]], accepts[data[-1]]
    writes = [t for t, code, _ in commands if code == "WR"]
    length = last.time - first.time
    clocks = last.clock - first.clock
    longest, refreshes = refresh_gaps(commands, last.time)
    breaks, unused = unused_open_clocks(accepts[headers[0]:data[-1] + 1])
    return {
        "start_ns": first.time,
        "span_ns": length,
        "breaks": breaks,
        "unused_open_clocks": unused,
        "data_bytes": len(data) * WORD_BYTES,
        "readout_mb_s": rate_mb_s(len(data) * WORD_BYTES, length),
        "open_share": (last.open_clocks - first.open_clocks) / clocks if clocks else 0.0,
        "words_per_open_clock": ((data[-1] - headers[0]) / (last.open_clocks - first.open_clocks)
                                 if last.open_clocks > first.open_clocks else 0.0),
        "writes_during_readout": sum(1 for t in writes if first.time <= t <= last.time),
        "sdram_read_mb_s": rate_mb_s(bursts(commands, "RD", first.time, last.time) * BURST_BYTES, length),
        "refreshes": refreshes,
        "longest_refresh_gap_ns": longest,
    }


def check_readout(figures, rate=READOUT_RATE_MB_S, size=READOUT_BYTES):
    problems = []
    if figures["data_bytes"] < size:
        problems.append(f"{figures['data_bytes']} bytes read out, at least {size} needed")
    if figures["writes_during_readout"]:
        problems.append(f"{figures['writes_during_readout']} SDRAM writes during readout, acquisition had not stopped")
    if figures["readout_mb_s"] < rate:
        problems.append(f"readout {figures['readout_mb_s']:.2f} MB/s, at least {rate:.0f} MB/s needed")
    problems += check_refresh(figures)
    return problems


def summary(figures):
    parts = []
    for key, value in figures.items():
        parts.append(f"{key} {value:.3f}" if isinstance(value, float) else f"{key} {value}")
    return ", ".join(parts)
