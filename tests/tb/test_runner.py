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
