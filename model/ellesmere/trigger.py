from dataclasses import dataclass

import numpy as np

OFF, EDGE, WINDOW, PULSE = 0, 1, 2, 3
LONGER, SHORTER = 0, 1
SOFTWARE, UNIT_A, UNIT_B, A_OR_B, B_AFTER_A, EXTERNAL = range(6)
LANES = 8


@dataclass
class TriggerSettings:
    mode: int = OFF
    polarity: int = 0
    level: int = 0
    hyst: int = 0
    low: int = 0
    high: int = 0
    width: int = 0
    width_mode: int = LONGER


def edge(t0, y, level, hyst=0, polarity=0):
    """Sample timestamps where an edge trigger fires; y is one segment, so the unit starts disarmed."""
    y = np.asarray(y, dtype=np.int64)
    if polarity == 0:
        arm, fire = y < level - hyst, y >= level
    else:
        arm, fire = y > level + hyst, y <= level
    code = np.where(arm, 1, np.where(fire, -1, 0))
    index = np.arange(len(y))
    latest = np.maximum.accumulate(np.where(code != 0, index, -1))
    before = np.concatenate(([-1], latest[:-1]))
    previous = np.where(before >= 0, code[np.maximum(before, 0)], 0)
    return t0 + np.nonzero(fire & (previous == 1))[0]


def window(t0, y, low, high, polarity=0):
    y = np.asarray(y, dtype=np.int64)
    inside = (y >= low) & (y <= high)
    if polarity == 0:
        hits = inside[1:] & ~inside[:-1]
    else:
        hits = ~inside[1:] & inside[:-1]
    return t0 + 1 + np.nonzero(hits)[0]


def pulse(t0, y, level, polarity=0, width=0, width_mode=LONGER):
    y = np.asarray(y, dtype=np.int64)
    meet = y >= level if polarity == 0 else y <= level
    if len(y) < 2:
        return np.zeros(0, dtype=np.int64)
    starts = np.nonzero(meet[1:] & ~meet[:-1])[0] + 1
    ends = np.nonzero(~meet[1:] & meet[:-1])[0] + 1
    # a run started at s ends at the first non-meeting index after s, or is still open
    position = np.searchsorted(ends, starts, side="left")
    closed = position < len(ends)
    end = np.where(closed, ends[np.minimum(position, len(ends) - 1)] if len(ends) else 0, len(y))
    length = end - starts
    if width_mode == LONGER:
        hits = starts[length >= width + 1] + width
    else:
        hits = end[closed & (length >= 1) & (length <= width - 1)]
    return t0 + np.sort(hits)


def events(settings, t0, y):
    """All qualifying sample timestamps of one unit over one segment, before the per-clock reduction."""
    if settings.mode == EDGE:
        return edge(t0, y, settings.level, settings.hyst, settings.polarity)
    if settings.mode == WINDOW:
        return window(t0, y, settings.low, settings.high, settings.polarity)
    if settings.mode == PULSE:
        return pulse(t0, y, settings.level, settings.polarity, settings.width, settings.width_mode)
    return np.zeros(0, dtype=np.int64)


def earliest_per_clock(timestamps):
    """Keep the earliest event of every DSP clock (eight full-rate samples)."""
    timestamps = np.asarray(timestamps, dtype=np.int64)
    if len(timestamps) == 0:
        return timestamps
    clocks = timestamps // LANES
    keep = np.concatenate(([True], clocks[1:] != clocks[:-1]))
    return timestamps[keep]


def detect(settings, t0, y):
    """Reported trigger timestamps of one unit over one segment of y."""
    return earliest_per_clock(events(settings, t0, y))


def external_timestamp(t_marker, c_edge, c_launch, half, offset):
    """t_ext = t_marker + 8 (c_edge - c_launch) + 4 half + EXT_OFFSET."""
    return t_marker + 8 * (c_edge - c_launch) + 4 * half + offset


def combine(source, a=(), b=(), software=(), external=()):
    """Candidate triggers (timestamp, source) in time order, at most one per DSP clock.

    B after A is handled by the record engine, because it depends on arming.
    """
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    if source == SOFTWARE:
        return [(int(t), SOFTWARE) for t in sorted(software)]
    if source == EXTERNAL:
        return [(int(t), EXTERNAL) for t in sorted(external)]
    if source == UNIT_A:
        return [(int(t), UNIT_A) for t in a]
    if source == UNIT_B:
        return [(int(t), UNIT_B) for t in b]
    if source == A_OR_B:
        merged = {}
        for t in b:
            merged[int(t) // LANES] = int(t)
        for t in a:
            clock = int(t) // LANES
            if clock not in merged or int(t) <= merged[clock]:
                merged[clock] = int(t)
        return [(merged[clock], A_OR_B) for clock in sorted(merged)]
    if source == B_AFTER_A:
        return [(int(t), B_AFTER_A) for t in b]
    raise ValueError(f"unknown trigger source {source}")
