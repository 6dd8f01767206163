import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TRACE = os.path.join(ROOT, "tests", "cases", "coverage", "trace.info")


def run(*args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "coverage_summary.py"), *args],
                          cwd=ROOT, capture_output=True, text=True)


def table(output):
    return {fields[0]: " ".join(fields[1:]) for fields in (line.split() for line in output.splitlines())
            if len(fields) == 4}


def edited(tmp_path, old, new):
    text = open(TRACE).read()
    assert old in text
    path = tmp_path / "trace.info"
    path.write_text(text.replace(old, new, 1))
    return str(path)


def test_rtl_lines_counted_without_prim_and_testbench():
    result = run(TRACE, "--exclude", "rtl/prim/", "--minimum", "90")
    assert result.returncode == 0, result.stdout
    assert table(result.stdout)["rtl/acq/acq_ring.sv"] == "4 3 75.0"
    assert table(result.stdout)["total"] == "10 9 90.0"
    assert "DP16KD" not in result.stdout and "sdram_model" not in result.stdout


def test_prim_counts_when_not_excluded():
    result = run(TRACE, "--minimum", "90")
    assert result.returncode == 1
    assert table(result.stdout)["total"] == "13 9 69.2"


def test_below_minimum_fails():
    result = run(TRACE, "--exclude", "rtl/prim/", "--minimum", "90.1")
    assert result.returncode == 1
    assert "below 90.1 %" in result.stdout


def test_repeated_line_is_hit_once_any_record_hits_it(tmp_path):
    path = edited(tmp_path, "SF:rtl/prim/DP16KD.sv\n", "SF:rtl/acq/acq_ring.sv\nDA:12,2\nend_of_record\nSF:rtl/prim/DP16KD.sv\n")
    result = run(path, "--exclude", "rtl/prim/", "--minimum", "100")
    assert result.returncode == 0, result.stdout
    assert table(result.stdout)["total"] == "10 10 100.0"


def test_missing_trace_fails(tmp_path):
    result = run(str(tmp_path / "none.info"), "--minimum", "90")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


def test_empty_trace_fails(tmp_path):
    path = tmp_path / "trace.info"
    path.write_text("")
    result = run(str(path), "--minimum", "0")
    assert result.returncode == 1
    assert "no coverage points under rtl/" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(edited(tmp_path, "DA:11,4", "DA:11;4"), "--minimum", "0")
    assert result.returncode == 1
    assert "cannot parse 'DA:11;4'" in result.stdout


def test_unknown_key_fails(tmp_path):
    result = run(edited(tmp_path, "LF:4", "XX:4"), "--minimum", "0")
    assert result.returncode == 1
    assert "cannot parse 'XX:4'" in result.stdout


def test_truncated_trace_fails(tmp_path):
    text = open(TRACE).read()
    path = tmp_path / "trace.info"
    path.write_text(text[:text.rindex("end_of_record")])
    result = run(str(path), "--minimum", "0")
    assert result.returncode == 1
    assert "has no end_of_record" in result.stdout


def test_source_without_data_fails():
    result = run(TRACE, "--exclude", "rtl/prim/", "--minimum", "0",
                 "--sources", "rtl/acq/acq_ring.sv", "rtl/acq/acq_usb.sv")
    assert result.returncode == 1
    assert "no coverage data for rtl/acq/acq_usb.sv" in result.stdout


def test_absolute_paths_under_the_root(tmp_path):
    shutil.copy(TRACE, tmp_path / "trace.info")
    path = edited(tmp_path, "SF:rtl/acq/acq_ring.sv", f"SF:{ROOT}/rtl/acq/acq_ring.sv")
    result = run(path, "--exclude", "rtl/prim/", "--minimum", "90", "--sources", "rtl/acq/acq_ring.sv")
    assert result.returncode == 0, result.stdout
    assert table(result.stdout)["rtl/acq/acq_ring.sv"] == "4 3 75.0"


def test_structural_source_without_data_is_listed(tmp_path):
    (tmp_path / "rtl" / "top").mkdir(parents=True)
    (tmp_path / "rtl" / "top" / "wiring.sv").write_text(
        "module wiring (input logic a, output logic b);\n  // no always block here\n  assign b = a;\nendmodule\n")
    shutil.copy(TRACE, tmp_path / "trace.info")
    result = run(str(tmp_path / "trace.info"), "--root", str(tmp_path), "--exclude", "rtl/prim/",
                 "--minimum", "90", "--sources", "rtl/top/wiring.sv")
    assert result.returncode == 0, result.stdout
    assert table(result.stdout)["rtl/top/wiring.sv"] == "0 0 -"
    assert table(result.stdout)["total"] == "10 9 90.0"


def test_procedural_source_without_data_fails(tmp_path):
    (tmp_path / "rtl" / "top").mkdir(parents=True)
    (tmp_path / "rtl" / "top" / "counter.sv").write_text(
        "module counter (input logic clk, output logic [3:0] q);\n  always_ff @(posedge clk) q <= q + 1;\nendmodule\n")
    shutil.copy(TRACE, tmp_path / "trace.info")
    result = run(str(tmp_path / "trace.info"), "--root", str(tmp_path), "--minimum", "0",
                 "--sources", "rtl/top/counter.sv")
    assert result.returncode == 1
    assert "no coverage data for rtl/top/counter.sv" in result.stdout
