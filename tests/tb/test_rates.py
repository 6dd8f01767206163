import pytest

import rates

CLOCK_NS = 1000.0 / 100.003


def record_stream(data_words, tag=0):
    words = [rates.HEADER << 24 | tag << 16 | 16] + [0] * 16
    for start in range(0, data_words, 4096):
        count = min(4096, data_words - start)
        words += [rates.DATA << 24 | tag << 16 | count] + [start + i for i in range(count)]
    return words + [rates.END << 24 | tag << 16 | 1, 0]


def accepted(count, start_ns, rate_mb_s, open_share=0.5):
    """Acceptances of count words at a steady rate, on a bridge open on open_share of its clocks."""
    step = rates.WORD_BYTES * 1000.0 / rate_mb_s
    accepts = []
    for i in range(count):
        time = start_ns + i * step
        clock = int(time / CLOCK_NS)
        accepts.append(rates.Accept(time, clock, int(clock * open_share)))
    return accepts


def sdram_log(end_ns, write_mb_s=200.0, read_mb_s=130.0, refresh_ns=7496.0, gap_at=None, gap_ns=0.0,
              writes_until=None):
    commands = [(100.0, "MRS", 0)]
    t = 100.0 + refresh_ns
    while t < end_ns:
        commands.append((t, "REF", 0))
        t += gap_ns + refresh_ns if gap_at is not None and abs(t - gap_at) < refresh_ns else refresh_ns
    for rate, code, until in ((write_mb_s, "WR", writes_until or end_ns), (read_mb_s, "RD", end_ns)):
        if rate:
            step = rates.BURST_BYTES * 1000.0 / rate
            commands += [(200.0 + i * step, code, 0) for i in range(int((until - 200.0) / step))]
    return sorted(commands)


def live_case(rate_mb_s, window_ns=2.5e6, **sdram):
    words = record_stream(int(window_ns * rate_mb_s / 4000.0) + 8000)
    accepts = accepted(len(words), 300000.0, rate_mb_s)
    commands = sdram_log(300000.0 + window_ns, **sdram)
    return rates.live_readout(words, accepts, commands)


def test_live_readout_at_the_rate_passes():
    figures = live_case(125.0)
    assert rates.check_live(figures) == []
    assert figures["readout_mb_s"] == pytest.approx(125.0, rel=1e-3)
    assert figures["sdram_write_mb_s"] == pytest.approx(200.0, rel=1e-3)
    assert figures["window_ns"] >= rates.LIVE_WINDOW_NS


def test_throttled_host_fails_the_live_rate():
    problems = rates.check_live(live_case(100.0))
    assert len(problems) == 1 and problems[0].startswith("live readout 99.9")


def test_short_live_window_fails():
    problems = rates.check_live(live_case(125.0, window_ns=1.5e6))
    assert len(problems) == 1 and "window" in problems[0]


def test_late_refresh_fails():
    problems = rates.check_live(live_case(125.0, gap_at=1.0e6, gap_ns=1500.0))
    assert len(problems) == 1 and "without a refresh" in problems[0]


def test_refreshes_that_stop_before_the_end_fail():
    words = record_stream(100000)
    accepts = accepted(len(words), 300000.0, 125.0)
    commands = [c for c in sdram_log(2.9e6) if not (c[1] == "REF" and c[0] > 2.0e6)]
    assert "without a refresh" in rates.check_live(rates.live_readout(words, accepts, commands))[0]


def readout_case(data_words, rate_mb_s, writes_until=250000.0):
    words = record_stream(data_words)
    accepts = accepted(len(words), 300000.0, rate_mb_s)
    end = accepts[-1].time
    return rates.readout_after_stop(words, accepts, sdram_log(end, read_mb_s=rate_mb_s, writes_until=writes_until))


def test_readout_at_the_rate_passes():
    figures = readout_case(262152, 240.0)
    assert rates.check_readout(figures) == []
    assert figures["readout_mb_s"] == pytest.approx(240.0, rel=1e-3)
    assert figures["data_bytes"] == 262152 * 4


def test_slow_bridge_fails_the_readout_rate():
    problems = rates.check_readout(readout_case(262152, 160.0))
    assert len(problems) == 1 and problems[0].startswith("readout 159.9")


def test_short_readout_fails():
    problems = rates.check_readout(readout_case(100000, 240.0))
    assert len(problems) == 1 and "bytes read out" in problems[0]


def test_readout_during_acquisition_fails():
    problems = rates.check_readout(readout_case(262152, 240.0, writes_until=1.0e6))
    assert len(problems) == 1 and "writes during readout" in problems[0]


def test_unparsed_log_line_is_an_error(tmp_path):
    path = tmp_path / "accepts.log"
    path.write_text("10.000 1 1\n20.000 2\n")
    with pytest.raises(ValueError):
        rates.read_accepts(path)


def test_log_that_misses_words_is_an_error():
    words = record_stream(100)
    with pytest.raises(ValueError):
        rates.readout_after_stop(words, accepted(len(words) - 1, 0.0, 240.0), sdram_log(1000.0))


def test_unused_open_clocks_count_each_break():
    accepts = [rates.Accept(10.0 * c, c, o) for c, o in ((1, 1), (2, 2), (9, 5), (10, 6), (20, 9))]
    assert rates.unused_open_clocks(accepts) == (2, 4)
