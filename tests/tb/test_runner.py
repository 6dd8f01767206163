from types import SimpleNamespace

import registers as reg
import run_cases


def result(*problems):
    return SimpleNamespace(problems=list(problems), seconds=1.0)


def test_listed_failure_is_an_expected_miss():
    lines, code = run_cases.summarize(["r8", "r16"], {"r8": result(), "r16": result("0 records received")},
                                      {"r16": "cascade loses outputs"})
    assert code == 0
    assert "MISS r16: cascade loses outputs (1 s)" in lines
    assert lines[-2:] == ["unexpected results: 0", "1 passed, 1 failed"]
    assert "expected misses: 1" in lines


def test_listed_case_that_passes_fails_the_run():
    lines, code = run_cases.summarize(["r8"], {"r8": result()}, {"r8": "no fault any more"})
    assert code == 1
    assert "listed miss now passes: r8" in lines
    assert lines[-1] == "1 passed, 0 failed"


def test_unlisted_failure_fails_the_run():
    lines, code = run_cases.summarize(["r8", "r16"], {"r8": result("bad word"), "r16": result("x")},
                                      {"r16": "cascade"})
    assert code == 1
    assert "FAIL r8 (1 s)" in lines
    assert lines[-1] == "0 passed, 2 failed"


def test_list_names_known_cases_with_reasons(tmp_path):
    path = tmp_path / "misses.txt"
    path.write_text("r16  the cascade loses outputs\n\nno_such_case  typo\nr8\n")
    misses, problems = run_cases.read_misses(path)
    assert misses == {"r16": "the cascade loses outputs"}
    assert len(problems) == 2
    _, code = run_cases.summarize(["r16"], {"r16": result("x")}, misses, problems)
    assert code == 1


def test_project_list_is_well_formed():
    misses, problems = run_cases.read_misses(run_cases.MISSES)
    assert problems == []
    assert run_cases.MISSES.exists()


def stopped_run(tmp_path):
    (tmp_path / "tb.log").write_text("mark 129700.000 realign\nmark 221020.000 stop\n")
    for s in range(4):
        lines = [f"marker {s} {29256 + 4000 * k} {146279.35 + 20000 * k:.3f} clean" for k in range(5)]
        (tmp_path / f"adc{s}.log").write_text("\n".join(lines) + "\n")
    run = run_cases.Run(run_cases.ClockStop("clock_stop_300ns"), None, tmp_path)
    run.anchor_slots = [33256] * 4
    return run


def realigned_run(tmp_path, command_line="realign_command 253970.000", marker_delay=1.35, valid_at=259650.0):
    # a check launch at 253990 lies between the REALIGN command and the mark, as in the slip
    # case, so it measures D and the launch at 259230 is the first aligned one. The stream is
    # valid for a few clocks as the REALIGN takes effect, as when a slice rejoins just then.
    lines = [f"offset {251740 + 500 * s:.3f} {s} 0 50180" for s in range(4)]
    lines += ["launch 252190.000", command_line, "lookup_valid 253980.000 f 1048576",
              "launch 253990.000", "lookup_valid 254000.000 0 1048578", "mark 254030.000 realign",
              "launch 259230.000", "launch 260580.000", f"lookup_valid {valid_at:.3f} f 1048576"]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    for s in range(4):
        entries = [(50440, 252200.6), (50800, 254000.6), (51848, 259230.0 + marker_delay), (52118, 260590.6)]
        (tmp_path / f"adc{s}.log").write_text("".join(f"marker {s} {slot} {at:.3f} clean\n" for slot, at in entries))
    return run_cases.Run(run_cases.Slip("slip"), None, tmp_path)


def test_numbering_launch_follows_the_realign_command(tmp_path):
    anchors, _ = realigned_run(tmp_path).anchors()
    assert anchors == [51848] * 4


def test_numbering_launch_waits_for_every_slice_to_stream(tmp_path):
    # a slice that streams only from the launch at 259230 moves D and the anchor a launch on
    anchors, _ = realigned_run(tmp_path, valid_at=261000.0).anchors()
    assert anchors == [52118] * 4


def test_numbering_fails_without_the_command_or_the_marker(tmp_path):
    for arguments in ({"command_line": "mark 1.000 other"}, {"marker_delay": 1200.0}, {"valid_at": 254010.0}):
        try:
            realigned_run(tmp_path, **arguments).anchors()
        except RuntimeError:
            continue
        raise AssertionError(f"anchors taken with {arguments}")


def test_marker_floor_skips_the_aligning_marker_and_late_launches(tmp_path):
    run = stopped_run(tmp_path)
    assert run.marker_floor(221020.0) == run.ts_of_slot(0, 41256)
    assert run.marker_floor(206800.0) == run.ts_of_slot(0, 37256)
    assert run.marker_floor(186000.0) == 0


def test_clock_stop_valid_length_may_end_at_the_last_marker_pass(tmp_path):
    run = stopped_run(tmp_path)
    header = [0, 0, 0, 0, 134961, 0] + [0] * 10
    lowest, highest = run.case.expected(0, header, run)["valid_range"]
    assert lowest <= 96 <= highest
    assert not lowest <= 90
    assert highest < 1600


def histogram_run(tmp_path, change=None):
    """A histogram run whose logged bins are the model's, with one bin changed by change."""
    case = run_cases.Histogram("histogram")
    run = run_cases.Run(case, None, tmp_path)
    run.codes = case.codes()
    run.anchor_slots = [2000] * 4
    lines = []
    for slice_index, source, shift, base, presets in case.runs:
        bins = case.model_bins(run, slice_index, source, shift, base, presets)
        if change and change[0] == slice_index:
            bins[change[1]][change[2]] += 1
        for lane in range(2):
            for first in range(run_cases.reg.HIST_BINS.start, run_cases.reg.HIST_BINS.stop, 4):
                count = min(4, run_cases.reg.HIST_BINS.stop - first)
                words = []
                for b in range(first, first + count):
                    words += [f"{int(bins[lane][b]) & 0xFFFFFFFF:08x}", f"{int(bins[lane][b]) >> 32:08x}"]
                address = run_cases.reg.histogram(slice_index, 0x400 * lane + 2 * first)
                lines.append(f"read 1000.0 {address:08x} 00000000 " + " ".join(words))
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    return run


def test_histogram_check_passes_the_model_bins(tmp_path):
    assert run_cases.Histogram("histogram").extra_checks(histogram_run(tmp_path)) == []


def test_histogram_check_catches_one_count(tmp_path):
    problems = run_cases.Histogram("histogram").extra_checks(histogram_run(tmp_path, (0, 1, 255)))
    assert any("lane 1 bin 255" in text for text in problems)


def test_fault_timing_check_catches_a_late_flag(tmp_path):
    case = run_cases.FaultTimingSlip("fault_timing_slip")
    address = [run_cases.reg.capture(s, run_cases.reg.CAP_FAULTS) for s in range(4)]
    lines = []
    for s, delay in enumerate((3000.0, 9000.0, 4000.0, 12000.0)):
        start = 100000.0 * (s + 1)
        lines += [f"mark {start:.3f} fault{s}", f"poll {start + 500:.3f} {run_cases.reg.HK_STATUS:08x} 00000f00",
                  f"poll {start + delay:.3f} {address[s]:08x} 00000008", f"mark {start + delay:.3f} flagged{s}"]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    problems = case.extra_checks(run_cases.Run(case, None, tmp_path))
    assert problems == ["slice 3: capture FAULT flagged 12000 ns after the slip, limit 10000 ns"]


def reset_run(tmp_path, statuses):
    lines = ["mark 210020.000 reset", "post 210020.000 00000003 00000040"]
    lines += [f"read {210500.0 + 500 * i:.3f} 00000000 {status:08x} e11e5dec" for i, status in enumerate(statuses)]
    lines.append(f"mark {210500.0 + 500 * len(statuses):.3f} probed")
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    return run_cases.Run(run_cases.ShortResetDsp("short_reset_dsp"), None, tmp_path)


def test_reset_probe_errors_only_while_in_reset(tmp_path):
    run = reset_run(tmp_path, [1, 1] + [0] * 6)
    assert run.case.extra_checks(run) == []


def test_reset_probe_error_after_an_answer_fails(tmp_path):
    run = reset_run(tmp_path, [1, 0, 1] + [0] * 5)
    assert run.case.extra_checks(run)


def test_reset_probe_still_failing_or_unanswered_fails(tmp_path):
    run = reset_run(tmp_path, [0] * 7 + [1])
    assert run.case.extra_checks(run)
    run = reset_run(tmp_path, [0] * 5)
    assert run.case.extra_checks(run)


def repeat_problems(tmp_path, first, second):
    """crc_repeat's check on two reads of every stage, (count, signature) each."""
    case = run_cases.CrcRepeat("crc_repeat")
    lines = []
    for reads in (first, second):
        for stage, (count, signature) in zip(case.crc_stages, reads):
            lines.append(f"read 1000.0 {reg.crc_status_address(stage):08x} 00000000 {0x10000 | count:08x}")
            lines.append(f"read 1000.0 {reg.crc_result_address(stage):08x} 00000000 {signature:08x}")
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    return case.extra_checks(SimpleNamespace(out=tmp_path))


def test_crc_repeat_takes_equal_signatures_of_later_windows(tmp_path):
    first = [(2, 0x3D107A2C), (2, 0x74E9B4D4), (2, 0x78B5C86C), (1, 0x4C0C133C)]
    second = [(count + 1, signature) for count, signature in first]
    assert repeat_problems(tmp_path, first, second) == []


def test_crc_repeat_fails_on_a_changed_signature_or_no_new_window(tmp_path):
    first = [(2, 0x3D107A2C), (2, 0x74E9B4D4), (2, 0x78B5C86C), (1, 0x4C0C133C)]
    changed = [(3, 0x3D107A2C), (3, 0x74E9B4D4), (3, 0x78B5C86D), (2, 0x4C0C133C)]
    assert repeat_problems(tmp_path, first, changed) == ["correction CRC changed between windows: 0x78b5c86c, 0x78b5c86d"]
    stalled = [(2, 0x3D107A2C)] + [(count + 1, signature) for count, signature in first[1:]]
    assert repeat_problems(tmp_path, first, stalled) == ["capture closed 2 and then 2 windows, so no two were compared"]
    zero = [(0, 0)] + first[1:]
    later = [(count + 1, signature) for count, signature in first]
    assert repeat_problems(tmp_path, zero, later) == ["capture closed 0 and then 3 windows, so no two were compared"]


def realign_repeat_run(tmp_path, delays, joined):
    case = run_cases.RealignRepeat("realign_repeat")
    lines = []
    for index, delay in enumerate(delays):
        lines.append(f"read {1000.0 * index:.3f} {run_cases.reg.capture(0, run_cases.CAP_ALIGN_DELAY):08x} 00000000 "
                     f"{1 << 31 | delay:08x}")
        for s in range(4):
            address = run_cases.reg.capture(s, run_cases.CAP_LEVEL)
            lines.append(f"read {1000.0 * index + s:.3f} {address:08x} 00000000 {joined[index] << 16 | 3:08x}")
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    return case, run_cases.Run(case, None, tmp_path)


def test_realign_repeat_takes_d_measured_afresh(tmp_path):
    case, run = realign_repeat_run(tmp_path, [37, 37, 38, 36, 37], [21, 21, 22, 21, 20])
    assert case.extra_checks(run) == []


def test_realign_repeat_fails_on_a_growing_d_or_a_missing_read(tmp_path):
    case, run = realign_repeat_run(tmp_path, [37, 53, 69, 85, 101], [21, 37, 53, 69, 85])
    assert any("D must be measured afresh" in text for text in case.extra_checks(run))
    case, run = realign_repeat_run(tmp_path, [37, 37, 37, 37], [21, 21, 21, 21])
    assert any("expected 5 each" in text for text in case.extra_checks(run))


def directory_run(tmp_path, word_after):
    case = run_cases.DspResetDirectory("dsp_reset_directory")
    entry = f"{run_cases.DIRECTORY:08x}"
    lines = [f"read 1000.000 {entry} 00000000 00000000 00000301 " + " ".join(["00000000"] * 6),
             "mark 2000.000 reset",
             f"read 3000.000 {entry} 00000000 00000000 {word_after:08x} " + " ".join(["00000000"] * 6),
             f"read 3100.000 {run_cases.ACQ_SEQUENCE:08x} 00000000 00000000"]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    return case, run_cases.Run(case, None, tmp_path)


def test_dsp_reset_directory_passes_a_cleared_entry(tmp_path):
    case, run = directory_run(tmp_path, 0)
    assert case.extra_checks(run) == []


def test_dsp_reset_directory_fails_on_a_closed_entry(tmp_path):
    case, run = directory_run(tmp_path, 0x301)
    assert any("still closed" in text for text in case.extra_checks(run))


def read_line(at, address, *values):
    return f"read {at:.3f} {address:08x} 00000000 " + " ".join(f"{value:08x}" for value in values)


def write_headers(path, headers):
    words = []
    for header in headers:
        entry = list(header) + [0] * (16 - len(header))
        tag = (entry[0] & 0xFF) << 16
        words += [run_cases.checks.record.HEADER << 24 | tag | 16] + entry
        words += [run_cases.checks.record.END << 24 | tag | 1, 0]
    path.write_text("".join(f"{word:08x}\n" for word in words))


def entry(sequence, t=0, j_first=0, valid=0, allocated=0, flags=0x301, address=0, base=0, size=0):
    return [sequence, flags, t & 0xFFFFFFFF, t >> 32, j_first, 0, 0, valid, allocated, address, 0, base, size]


def histogram_log(tmp_path, counter, lane_bin):
    lines = []
    for s in range(4):
        lines.append(read_line(100.0 * s, reg.histogram(s, run_cases.HIST_COUNTER), counter))
        for lane in range(2):
            values = [0] * 16
            values[8] = lane_bin
            lines.append(read_line(100.0 * s + 1, reg.histogram(s, 0x400 * lane), *values[:8]))
            lines.append(read_line(100.0 * s + 2, reg.histogram(s, 0x400 * lane + 8), *values[8:]))
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    case = run_cases.HistogramFreeCount("histogram_free_count")
    return case, run_cases.Run(case, None, tmp_path)


def test_histogram_free_count_needs_counter_equal_to_the_bin(tmp_path):
    case, run = histogram_log(tmp_path, 348, 348)
    assert case.extra_checks(run) == []
    case, run = histogram_log(tmp_path, 347, 348)
    assert len([text for text in case.extra_checks(run) if "COUNTER 347, bin 4 holds 348" in text]) == 8


def region_log(tmp_path, status, alloc_after, headers):
    case = run_cases.RegionOverRing("region_over_ring")
    lines = []
    for index in range(len(case.pairs)):
        lines.append(read_line(1000.0 * index, run_cases.ACQ_ALLOC_POINTER, 0x40))
        lines.append(read_line(1000.0 * index + 1, reg.ACQ_STATUS, status, 0, 0))
        lines.append(read_line(1000.0 * index + 2, run_cases.ACQ_ALLOC_POINTER, alloc_after))
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    write_headers(tmp_path / "rx_words.hex", headers)
    return case, run_cases.Run(case, None, tmp_path)


def test_region_over_ring_needs_ring_full_and_no_allocation(tmp_path):
    case, run = region_log(tmp_path, 0x68, 0x40, [entry(0, allocated=64, size=65)])
    assert case.extra_checks(run) == []
    case, run = region_log(tmp_path, 0x63, 0x61, [entry(0, allocated=0x8000000, size=33),
                                                  entry(1, allocated=64, size=65)])
    problems = case.extra_checks(run)
    assert any("must end the ARM in ring full" in text for text in problems)
    assert len([text for text in problems if "expected ring full and not armed" in text]) == 3
    assert len([text for text in problems if "expected no allocation" in text]) == 3


def late_log(tmp_path, counts, taken):
    case = run_cases.LateExternalTrigger("late_external_trigger")
    case.lags = (112, 176, 178)
    case.predicted = lambda run: [10000, 20000, 30000]
    lines = [read_line(1000.0 * index, reg.ACQ_LATE_TRIGGERS, count) for index, count in enumerate(counts)]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    write_headers(tmp_path / "rx_words.hex", [entry(index, t=t, valid=32, allocated=32)
                                               for index, t in enumerate(taken)])
    return case, run_cases.Run(case, None, tmp_path)


def test_late_trigger_is_taken_or_counted_once(tmp_path):
    case, run = late_log(tmp_path, [0, 0, 0, 1], [10045, 20045])
    assert case.extra_checks(run) == []
    case, run = late_log(tmp_path, [0, 0, 1, 1], [10045, 20045])
    problems = case.extra_checks(run)
    assert any(text.startswith("k 176: 1 records and LATE_TRIGGERS +1") for text in problems)
    assert any(text.startswith("k 178: 0 records and LATE_TRIGGERS +0") for text in problems)


def stop_sweep(tmp_path, outcomes):
    case = run_cases.StopAfterAcceptance("stop_after_acceptance")
    case.delays_ns = tuple(delay for delay, _ in outcomes)
    starts = [100000 * index for index in range(len(outcomes))]
    case.step_edges = lambda run: (starts, [start + 5000 for start in starts])
    headers = []
    for index, (_, valid) in enumerate(outcomes):
        if valid is not None:
            flags = 0x10301 | (run_cases.checks.TRUNCATED if valid != 48 else 0)
            headers.append(entry(len(headers), t=starts[index] + 5000, valid=valid, allocated=48, flags=flags,
                                 address=4, size=57))
    write_headers(tmp_path / "rx_words.hex", headers)
    return case, run_cases.Run(case, None, tmp_path)


def test_stop_sweep_needs_a_truncated_record_and_a_growing_valid_length(tmp_path):
    case, run = stop_sweep(tmp_path, [(580, 48), (400, 30), (350, 12), (340, 9), (300, None)])
    assert case.extra_checks(run) == []
    case, run = stop_sweep(tmp_path, [(580, 48), (300, None)])
    assert any("missed the acceptance" in text for text in case.extra_checks(run))
    case, run = stop_sweep(tmp_path, [(400, 30), (350, 0), (340, 7432)])
    assert any("does not count the outputs written" in text for text in case.extra_checks(run))


def test_stop_sweep_needs_the_outputs_written_before_the_close(tmp_path):
    case, run = stop_sweep(tmp_path, [(800, 48), (760, 46), (400, 10), (330, 0), (320, None)])
    assert case.extra_checks(run) == []
    case, run = stop_sweep(tmp_path, [(800, 48), (760, 0), (400, 0), (330, 0), (320, None)])
    assert any("valid length 0 for a stop 760 ns" in text for text in case.extra_checks(run))
    case, run = stop_sweep(tmp_path, [(800, 30), (760, 48), (330, 0)])
    assert any("stops at [800] ns closed records truncated" in text for text in case.extra_checks(run))


def early_steps(tmp_path, second):
    case = run_cases.EarlyTriggerAtClose("early_trigger_at_close")
    case.steps = ((49, 0),)
    write_headers(tmp_path / "rx_words.hex", [entry(0, j_first=10000), entry(1, j_first=second)])
    return case, run_cases.Run(case, None, tmp_path)


def test_early_trigger_before_the_arming_output_fails(tmp_path):
    rearm = 10000 + 60 + 264 + run_cases.checks.REARM_OUTPUTS
    case, run = early_steps(tmp_path, rearm + 5)
    assert case.extra_checks(run) == []
    case, run = early_steps(tmp_path, rearm - 49)
    assert any("49 outputs before j_arm" in text for text in case.extra_checks(run))


def probe_watch(tmp_path, flushes=(1, 1), counts=(1, 1), cause=0x48, gap=False):
    """A probe_rejoin log: counts read after the rejoin and 564 us later, STATUS between."""
    case = run_cases.ProbeRejoin("probe_rejoin")
    timed = [(190000.0, "lookup_valid 190000.000 f 1070000"), (196000.0, "mark 196000.000 rejoined"),
             (760100.0, "mark 760100.000 watched")]
    for index, at in enumerate((196500.0, 760000.0)):
        timed.append((at, read_line(at, reg.CASCADE_FLUSH_COUNT, flushes[index])))
        for s in range(4):
            words = (cause, counts[index]) if s == 0 else (0, 0)
            timed.append((at + 10 + s, read_line(at + 10 + s, reg.capture(s, reg.CAP_FAULTS), *words)))
    for k in range(25):
        for s in range(4):
            at = 220000.0 + 20000 * k + s
            timed.append((at, read_line(at, reg.capture(s, reg.CAP_STATUS), reg.CAP_ALIGNED | reg.CAP_STREAMING)))
    if gap:
        timed += [(300000.0, "lookup_valid 300000.000 e 1200000"), (306000.0, "lookup_valid 306000.000 f 1204800")]
    (tmp_path / "tb.log").write_text("\n".join(line for _, line in sorted(timed)) + "\n")
    return case, run_cases.Run(case, None, tmp_path)


def test_probe_rejoin_needs_steady_counts_and_the_window_cause(tmp_path):
    case, run = probe_watch(tmp_path)
    assert case.extra_checks(run) == []
    case, run = probe_watch(tmp_path, flushes=(1, 50), counts=(1, 50))
    problems = case.extra_checks(run)
    assert any("FLUSH_COUNT went from 1 to 50" in text for text in problems)
    assert any("slice 0: FAULT_COUNT went from 1 to 50" in text for text in problems)
    case, run = probe_watch(tmp_path, cause=0x108)
    assert any("FAULT 0x108 after the rejoin" in text for text in case.extra_checks(run))
    case, run = probe_watch(tmp_path, gap=True)
    assert any("lost a slice 1 times" in text for text in case.extra_checks(run))


def test_valid_runs_follow_the_lookup_valid_log(tmp_path):
    lines = ["lookup_valid 1000.000 f 1048576", "mark 2000.000 arm0", "lookup_valid 5000.000 b 1051776",
             "lookup_valid 5040.000 0 1051808", "lookup_valid 8000.000 f 1054176"]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    run = run_cases.Run(run_cases.TriggerInGap("trigger_in_gap"), None, tmp_path)
    run.anchor_slots = [0] * 4
    runs = run_cases.valid_runs(run, 2000.0)
    assert [(first, end) for first, end, _, _ in runs] == [(run.ts_at_time(2000.0), 1051776), (1054176, None)]
    assert run_cases.gaps_between(runs) == [(1051776, 1054176, 5000.0, 8000.0)]
    (tmp_path / "tb.log").write_text("\n".join(lines[:3] + ["mark 6000.000 arm1"] + lines[3:]) + "\n")
    try:
        run_cases.valid_runs(run, 6000.0)
    except RuntimeError:
        return
    raise AssertionError("a span that starts inside a gap was taken")


def test_entry_comparison_names_each_differing_word():
    header = entry(0, t=0x10B570, j_first=0x21456, valid=328, allocated=1000, flags=0x321)
    model = SimpleNamespace(entry=list(header))
    assert run_cases.compare_entry(0, header, model) == []
    model.entry[7] = 329
    assert run_cases.compare_entry(0, header, model) == ["record 0: valid length 0x148, the model gives 0x149"]
