import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")


def run(script, *args, cwd=ROOT, env=None):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                          cwd=cwd, env=env, capture_output=True, text=True)


def make_run(tmp_path, log_text=None, report=None):
    folder = tmp_path / "run"
    folder.mkdir()
    shutil.copy(os.path.join(CASES, "report.json"), folder / "report.json")
    shutil.copy(os.path.join(CASES, "routed.log"), folder / "nextpnr.log")
    shutil.copy(os.path.join(CASES, "bridge_clock.json"), folder / "bridge_clock.json")
    if log_text is not None:
        (folder / "nextpnr.log").write_text(log_text)
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report))
    return folder


def test_summary_reads_routed_figures(tmp_path):
    result = run("pnr_summary.py", str(make_run(tmp_path)))
    assert result.returncode == 0, result.stderr
    assert "| $glbnet$clk_dsp | 102.04 | 100.00 | met |" in result.stdout
    assert "clocks missed: 0, hold violations: 0" in result.stdout
    assert "| 9.80 |" in result.stdout


def test_summary_counts_a_missed_clock(tmp_path):
    report = json.load(open(os.path.join(CASES, "report.json")))
    report["fmax"]["$glbnet$clk_mem"]["achieved"] = 120.0
    result = run("pnr_summary.py", str(make_run(tmp_path, report=report)))
    assert "| $glbnet$clk_mem | 120.00 | 125.00 | MISSED |" in result.stdout
    assert "clocks missed: 1" in result.stdout


def test_summary_fails_without_routing(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read().replace("Routing complete.", "Routing failed.")
    result = run("pnr_summary.py", str(make_run(tmp_path, log_text=text)))
    assert result.returncode != 0
    assert "no completed routing" in result.stderr


def test_summary_fails_on_clock_off_global(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read()
    text = text.replace("routing clock net $glbnet$clk_dsp using global 1\n", "")
    result = run("pnr_summary.py", str(make_run(tmp_path, log_text=text)))
    assert result.returncode != 0
    assert "not routed on a global: clk_dsp" in result.stderr


def test_summary_accepts_a_listed_clock_off_global(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read()
    text = text.replace("routing clock net $glbnet$clk_dsp using global 1\n", "")
    result = run("pnr_summary.py", str(make_run(tmp_path, log_text=text)), "--off-global", "clk_dsp")
    assert result.returncode == 0, result.stderr


def test_summary_fails_without_promoted_clocks(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read().replace("promoting clock net", "clock net")
    result = run("pnr_summary.py", str(make_run(tmp_path, log_text=text)))
    assert result.returncode != 0


def test_summary_reads_pin_toggle_path(tmp_path):
    result = run("pnr_summary.py", str(make_run(tmp_path)))
    assert result.returncode == 0, result.stderr
    assert "| 1.06 | 8.00 | within |" in result.stdout


def test_summary_fails_on_slow_pin_toggle_path(tmp_path):
    report = json.load(open(os.path.join(CASES, "report.json")))
    report["critical_paths"][0]["path"][1]["delay"] = 7.6
    result = run("pnr_summary.py", str(make_run(tmp_path, report=report)))
    assert result.returncode != 0
    assert "| 8.06 | 8.00 | OVER |" in result.stdout
    assert "exceeds 8.00 ns" in result.stderr


def test_summary_fails_without_pin_toggle_path(tmp_path):
    report = json.load(open(os.path.join(CASES, "report.json")))
    report["critical_paths"][0]["to"] = "posedge $glbnet$clk_dsp"
    result = run("pnr_summary.py", str(make_run(tmp_path, report=report)))
    assert result.returncode != 0
    assert "no single path posedge usb_clk$TRELLIS_IO_IN" in result.stderr


def bridge_case(tmp_path, **changes):
    folder = make_run(tmp_path)
    figures = json.load(open(os.path.join(CASES, "bridge_clock.json")))
    figures.update(changes)
    (folder / "bridge_clock.json").write_text(json.dumps(figures))
    return run("pnr_summary.py", str(folder))


def test_summary_reads_bridge_clock(tmp_path):
    result = bridge_case(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "| 0.25 | 1.32 | -1.07 to -1.07 | -1.70 to -0.30 | 38, 34, 36 |" in result.stdout


def test_summary_fails_on_late_bridge_clock(tmp_path):
    result = bridge_case(tmp_path, phase_ns=[-0.4, -0.2])
    assert result.returncode != 0
    assert "bridge clock phase -0.40 to -0.20 ns outside" in result.stderr


def test_summary_fails_on_fabric_release_register(tmp_path):
    result = bridge_case(tmp_path, io_registers={"input": 38, "output": 34, "release": 35})
    assert result.returncode != 0
    assert "35 bridge release registers in I/O cells, expected 36" in result.stderr


def test_summary_fails_without_bridge_clock(tmp_path):
    folder = make_run(tmp_path)
    os.remove(folder / "bridge_clock.json")
    result = run("pnr_summary.py", str(folder))
    assert result.returncode != 0
    assert "bridge_clock.json" in result.stderr


def test_summary_fails_on_missing_report(tmp_path):
    folder = make_run(tmp_path)
    os.remove(folder / "report.json")
    assert run("pnr_summary.py", str(folder)).returncode != 0


def test_crossings_within_bounds(tmp_path):
    result = run("cdc_bounds.py", str(make_run(tmp_path)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "crossings over their bound: 0" in result.stdout


def test_crossing_over_bound_fails(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read().replace("clk_mem: 3.10 ns", "clk_mem: 8.60 ns")
    result = run("cdc_bounds.py", str(make_run(tmp_path, log_text=text)))
    assert result.returncode != 0
    assert "| 8.60 | 8.00 | OVER |" in result.stdout


def test_crossings_missing_fails(tmp_path):
    text = "\n".join(line for line in open(os.path.join(CASES, "routed.log")) if "Max delay" not in line)
    assert run("cdc_bounds.py", str(make_run(tmp_path, log_text=text))).returncode != 0


def test_stage_reruns_only_on_content_change(tmp_path):
    source = tmp_path / "input.txt"
    output = tmp_path / "output.txt"
    counter = tmp_path / "count.txt"
    source.write_text("one")
    command = ["--name", "demo", "--stamps", str(tmp_path / "stamps"), "--inputs", str(source),
               "--outputs", str(output), "--", "sh", "-c", f"echo x >> {counter}; cp {source} {output}"]
    assert run("stage.py", *command).returncode == 0
    os.utime(source, None)
    assert run("stage.py", *command).returncode == 0
    assert counter.read_text().count("x") == 1
    source.write_text("two")
    assert run("stage.py", *command).returncode == 0
    assert counter.read_text().count("x") == 2


def test_stage_fails_on_missing_input(tmp_path):
    result = run("stage.py", "--name", "demo", "--stamps", str(tmp_path), "--inputs",
                 str(tmp_path / "absent"), "--", "true")
    assert result.returncode != 0
