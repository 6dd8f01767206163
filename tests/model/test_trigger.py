import numpy as np
import pytest

from ellesmere import trigger
from reference import earliest_per_clock, edge_events, pulse_events, window_events


def ints(values):
    return [int(v) for v in values]


def test_edge_rising_hysteresis():
    level, hyst = 100, 10
    y = [95, 100, 89, 95, 100, 120, 95, 100, 80, 99, 101]
    # 95 does not arm, 89 arms, 100 fires, 95 does not re-arm, 80 re-arms, 101 fires
    assert ints(trigger.edge(1000, y, level, hyst, 0)) == [1004, 1010]


def test_edge_falling_hysteresis():
    level, hyst = -50, 20
    y = [-40, -50, -29, -40, -50, -60, -29, -51]
    assert ints(trigger.edge(0, y, level, hyst, 1)) == [4, 7]


def test_edge_unit_starts_disarmed():
    assert ints(trigger.edge(0, [200, 200, 200], 100, 0, 0)) == []
    assert ints(trigger.edge(0, [0, 100], 100, 0, 0)) == [1]


def test_edge_zero_hysteresis():
    assert ints(trigger.edge(0, [99, 100, 99, 100, 100], 100, 0, 0)) == [1, 3]


def test_window_enter_and_leave():
    y = [0, 10, 20, 30, 31, 30, 9, 10, 5]
    assert ints(trigger.window(0, y, 10, 30, 0)) == [1, 5, 7]
    assert ints(trigger.window(0, y, 10, 30, 1)) == [4, 6, 8]


def test_window_first_sample_does_not_fire():
    assert ints(trigger.window(0, [15, 15, 40], 10, 30, 0)) == []
    assert ints(trigger.window(0, [40, 40, 15], 10, 30, 1)) == []


def test_pulse_longer_than():
    # runs of 2, 3 and 5 samples above the level, WIDTH = 2 fires on the third sample
    y = [0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0]
    assert ints(trigger.pulse(0, y, 1, 0, 2, 0)) == [6, 10]


def test_pulse_shorter_than():
    # WIDTH = 3: runs of 1 and 2 fire on the sample after them, runs of 3 or more do not
    y = [0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0]
    assert ints(trigger.pulse(0, y, 1, 0, 3, 1)) == [2, 5]


def test_pulse_below():
    y = [5, -5, -5, -5, 5, -5, 5]
    assert ints(trigger.pulse(0, y, -5, 1, 2, 0)) == [3]
    assert ints(trigger.pulse(0, y, -5, 1, 2, 1)) == [6]


def test_pulse_run_at_segment_start_is_not_a_run():
    y = [1, 1, 1, 1, 0, 1, 0]
    assert ints(trigger.pulse(0, y, 1, 0, 1, 0)) == []
    assert ints(trigger.pulse(0, y, 1, 0, 2, 1)) == [6]


def test_pulse_unfinished_run_does_not_fire_shorter():
    y = [0, 1, 1]
    assert ints(trigger.pulse(0, y, 1, 0, 5, 1)) == []


@pytest.mark.parametrize("seed", range(6))
def test_modes_against_direct_rules(seed):
    rng = np.random.default_rng(seed)
    y = np.cumsum(rng.integers(-40, 41, 600))
    t0 = 8 * int(rng.integers(0, 1 << 30))
    level = int(np.median(y))
    for polarity in (0, 1):
        assert ints(trigger.edge(t0, y, level, 15, polarity)) == edge_events(t0, y, level, 15, polarity)
        assert ints(trigger.window(t0, y, level - 30, level + 30, polarity)) == \
            window_events(t0, y, level - 30, level + 30, polarity)
        for mode in (0, 1):
            assert ints(trigger.pulse(t0, y, level, polarity, 7, mode)) == \
                pulse_events(t0, y, level, polarity, 7, mode)


def test_earliest_lane_per_clock():
    timestamps = [3, 5, 7, 8, 15, 17, 31, 40]
    assert ints(trigger.earliest_per_clock(timestamps)) == [3, 8, 17, 31, 40]

    settings = trigger.TriggerSettings(mode=trigger.WINDOW, polarity=0, low=10, high=20)
    y = [0, 15, 0, 15, 0, 15, 0, 0, 0, 15, 0, 0, 0, 0, 0, 0, 0, 15]
    t0 = 64
    assert ints(trigger.events(settings, t0, y)) == [65, 67, 69, 73, 81]
    assert ints(trigger.detect(settings, t0, y)) == earliest_per_clock([65, 67, 69, 73, 81]) == [65, 73, 81]


def test_detect_off():
    settings = trigger.TriggerSettings(mode=trigger.OFF)
    assert ints(trigger.detect(settings, 0, [0, 100, 0, 100])) == []


def test_external_time():
    assert trigger.external_timestamp(4096, 110, 100, 0, 0) == 4096 + 80
    assert trigger.external_timestamp(4096, 110, 100, 1, 0) == 4096 + 84
    assert trigger.external_timestamp(4096, 110, 100, 1, -7) == 4096 + 77
    assert trigger.external_timestamp((1 << 40) + 4096, 5, 9, 0, 3) == (1 << 40) + 4096 - 32 + 3


def test_combine_a_or_b():
    candidates = trigger.combine(trigger.A_OR_B, a=[100, 500], b=[96, 500, 900])
    # the record keeps the SOURCE setting, not the unit that won
    assert [(int(t), int(s)) for t, s in candidates] == \
        [(96, trigger.A_OR_B), (500, trigger.A_OR_B), (900, trigger.A_OR_B)]


def test_combine_a_or_b_same_clock():
    candidates = trigger.combine(trigger.A_OR_B, a=[101], b=[99])
    assert [int(t) for t, _ in candidates] == [99]
    candidates = trigger.combine(trigger.A_OR_B, a=[99], b=[101])
    assert [int(t) for t, _ in candidates] == [99]


def test_combine_single_sources():
    a, b = [16, 48], [24]
    assert [int(t) for t, _ in trigger.combine(trigger.UNIT_A, a=a, b=b)] == [16, 48]
    assert [int(t) for t, _ in trigger.combine(trigger.UNIT_B, a=a, b=b)] == [24]
    assert [int(t) for t, _ in trigger.combine(trigger.SOFTWARE, a=a, b=b, software=[64])] == [64]
    assert [int(t) for t, _ in trigger.combine(trigger.EXTERNAL, a=a, external=[70])] == [70]
    assert {int(s) for _, s in trigger.combine(trigger.UNIT_B, a=a, b=b)} == {trigger.UNIT_B}


def test_thresholds_do_not_wrap():
    y = [-65536, 65535, -65536, 65535, 0, -1]
    assert ints(trigger.edge(0, y, -60000, 131071, 0)) == []
    assert ints(trigger.edge(0, y, 60000, 131071, 1)) == []
    assert ints(trigger.edge(0, y, 65535, 0, 0)) == [1, 3]
    assert ints(trigger.edge(0, y, -65536, 0, 1)) == [2]
