from types import SimpleNamespace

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
