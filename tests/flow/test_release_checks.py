import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
ROUTED_CASES = {"report.json": "report.json", "nextpnr.log": "routed.log", "routed.json": "routed.json",
                "bridge_clock.json": "bridge_clock.json"}

FAKE_NEXTPNR = """#!/usr/bin/env python3
import os
import shutil
import sys

args = sys.argv[1:]
case = os.environ["PNR_CASE"]
status = int(os.environ.get("PNR_CASE_STATUS", "0"))
shutil.copy(os.path.join(case, "nextpnr.log"), args[args.index("--log") + 1])
if status == 0:
    shutil.copy(os.path.join(case, "report.json"), args[args.index("--report") + 1])
    shutil.copy(os.path.join(case, "routed.json"), args[args.index("--write") + 1])
    shutil.copy(os.path.join(case, "bridge_clock.json"), os.environ["BRIDGE_CLOCK_OUT"])
    with open(args[args.index("--textcfg") + 1], "w") as handle:
        handle.write(".device LFE5U-85F\\n")
sys.exit(status)
"""

FAKE_ECPPACK = """#!/bin/sh
for last; do :; done
echo bitstream > "$last"
"""


def script(name, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", name), *map(str, args)],
                          cwd=ROOT, capture_output=True, text=True)


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data, indent=1))


def routed_case(folder, phase=None, divider=None, timed=None, log_edit=None):
    """a routed result from the cases, with a bridge phase, a PLL divider, a timed rate or a log line changed"""
    folder.mkdir(parents=True, exist_ok=True)
    for name, case in ROUTED_CASES.items():
        shutil.copy(os.path.join(CASES, case), folder / name)
    if phase is not None:
        edit_json(folder / "bridge_clock.json", lambda figures: figures.update(phase_ns=[phase, phase]))
    if divider is not None:
        cell, parameter, value = divider

        def set_divider(design):
            design["modules"]["top"]["cells"][cell]["parameters"][parameter] = format(value, "032b")
        edit_json(folder / "routed.json", set_divider)
    if timed is not None:
        clock, rate = timed
        edit_json(folder / "report.json", lambda report: report["fmax"][clock].update(constraint=rate))
        log = folder / "nextpnr.log"
        lines = log.read_text().splitlines(keepends=True)
        lines = [re.sub(r"\(PASS at [0-9.]+ MHz\)", f"(PASS at {rate:.2f} MHz)", line)
                 if f"'{clock}'" in line else line for line in lines]
        log.write_text("".join(lines))
    if log_edit is not None:
        log = folder / "nextpnr.log"
        log.write_text(log.read_text().replace(*log_edit))
    return folder


def finish(folder):
    """the checks of the seed rule on a routed result, each output written as the scripts leave it"""
    crossings = script("cdc_bounds.py", folder)
    (folder / "crossings.md").write_text(crossings.stdout)
    summary = script("pnr_summary.py", folder)
    (folder / "summary.md").write_text(summary.stdout)
    return summary


def release(*folders):
    return script("pnr_release.py", "--committed", *folders)


def fake_tools(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir(exist_ok=True)
    for name, text in (("nextpnr-ecp5", FAKE_NEXTPNR), ("ecppack", FAKE_ECPPACK)):
        (tools / name).write_text(text)
        os.chmod(tools / name, 0o755)
    return tools


def make_seed(tmp_path, case, seed, status=0):
    """the seed rule of mk/pnr.mk on a routed result from case, with stand-ins for nextpnr and ecppack"""
    build = tmp_path / "build"
    (build / "synth").mkdir(parents=True, exist_ok=True)
    (build / "synth" / "ellesmere.json").write_text(json.dumps({"case": str(case), "status": status}))
    env = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    env.update(PATH=f"{fake_tools(tmp_path)}:{env['PATH']}", PNR_CASE=str(case), PNR_CASE_STATUS=str(status))
    result = subprocess.run(["make", "--no-print-directory", "-o", "rtl-synth", f"BUILD={build}",
                             f"{build}/pnr/seed{seed}/summary.md"], cwd=ROOT, env=env, capture_output=True, text=True)
    return result, build / "pnr" / f"seed{seed}"


def test_seed_rule_passes_a_good_run(tmp_path):
    result, folder = make_seed(tmp_path, routed_case(tmp_path / "good"), 1)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (folder / "summary.md").is_file()
    assert release(folder, make_seed(tmp_path, routed_case(tmp_path / "good"), 2)[1]).returncode == 0


def test_late_bridge_phase_leaves_no_summary_and_fails_the_release(tmp_path):
    good = routed_case(tmp_path / "good")
    assert make_seed(tmp_path, good, 1)[0].returncode == 0
    other = make_seed(tmp_path, good, 2)[1]

    result, folder = make_seed(tmp_path, routed_case(tmp_path / "late", phase=-0.2), 1)
    assert result.returncode != 0
    assert "bridge clock phase -0.20 to -0.12 ns outside" in result.stderr
    assert not (folder / "summary.md").exists()
    verdict = release(folder, other)
    assert verdict.returncode == 1
    assert "| seed1 | no | no summary.md, summary.md.tmp fails bridge clock phase:" in verdict.stdout


def test_failed_nextpnr_leaves_no_earlier_output(tmp_path):
    good = routed_case(tmp_path / "good")
    assert make_seed(tmp_path, good, 1)[0].returncode == 0
    other = make_seed(tmp_path, good, 2)[1]

    result, folder = make_seed(tmp_path, routed_case(tmp_path / "broken"), 1, status=1)
    assert result.returncode != 0
    for name in ("summary.md", "crossings.md", "report.json", "routed.json", "bridge_clock.json"):
        assert not (folder / name).exists(), name
    assert "| seed1 | no |" in release(folder, other).stdout


def test_run_pnr_clears_the_outputs_of_an_earlier_run(tmp_path):
    folder = routed_case(tmp_path / "run")
    (folder / "summary.md").write_text("earlier\n")
    env = dict(os.environ, PATH=f"{fake_tools(tmp_path)}:{os.environ['PATH']}", PNR_CASE=str(folder),
               PNR_CASE_STATUS="1")
    result = subprocess.run(["flow/run_pnr.sh", "1", "netlist.json", str(folder)], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert not (folder / "report.json").exists()
    assert not (folder / "summary.md").exists()


def test_summary_fails_on_late_bridge_phase(tmp_path):
    folder = routed_case(tmp_path / "run", phase=-0.2)
    summary = finish(folder)
    assert summary.returncode == 1
    assert "bridge clock phase -0.20 to -0.12 ns outside" in summary.stderr
    assert "checks failed: 1 of" in summary.stdout.splitlines()[-1]


def test_release_refuses_crossings_of_an_earlier_run(tmp_path):
    seed = routed_case(tmp_path / "seed1")
    finish(seed)
    earlier = (seed / "crossings.md").read_text()
    routed_case(seed, log_edit=("clk_mem: 3.10 ns", "clk_mem: 3.40 ns"))
    finish(seed)
    (seed / "crossings.md").write_text(earlier)
    other = routed_case(tmp_path / "seed2")
    finish(other)
    verdict = release(seed, other)
    assert verdict.returncode == 1
    assert "| seed1 | no | crossings.md is of another routed result" in verdict.stdout


def test_release_refuses_a_summary_of_an_earlier_run(tmp_path):
    seed = routed_case(tmp_path / "seed1")
    finish(seed)
    routed_case(seed, phase=-0.2)
    (seed / "crossings.md").write_text(script("cdc_bounds.py", seed).stdout)
    other = routed_case(tmp_path / "seed2")
    finish(other)
    verdict = release(seed, other)
    assert verdict.returncode == 1
    assert "| seed1 | no | summary.md is of another routed result" in verdict.stdout


def test_summary_fails_on_stale_crossings(tmp_path):
    seed = routed_case(tmp_path / "run")
    finish(seed)
    earlier = (seed / "crossings.md").read_text()
    routed_case(seed, log_edit=("clk_mem: 3.10 ns", "clk_mem: 8.60 ns"))
    (seed / "crossings.md").write_text(earlier)
    summary = script("pnr_summary.py", seed)
    assert summary.returncode == 1
    assert "crossings.md is of another routed result" in summary.stderr


def test_summary_fails_on_wrong_divider(tmp_path):
    # CLKOS_DIV 5 gives clk_mem 100 MHz, and nextpnr times it at that rate
    folder = routed_case(tmp_path / "run", divider=("main_pll", "CLKOS_DIV", 5), timed=("$glbnet$clk_mem", 100.0))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "main_pll CLKOS gives clk_mem 100.00 MHz, stated 125.00 MHz" in summary.stderr
    assert "$glbnet$clk_mem timed at 100.00 MHz, stated 125.00 MHz" in summary.stderr
    other = routed_case(tmp_path / "seed2")
    finish(other)
    assert release(folder, other).returncode == 1


def test_summary_fails_on_wrong_divider_alone(tmp_path):
    folder = routed_case(tmp_path / "run", divider=("usb_pll", "CLKI_DIV", 2))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "usb_pll CLKOS gives clk_usb 50.00 MHz, stated 100.00 MHz" in summary.stderr
    assert "timed at" not in summary.stderr


def test_summary_fails_on_wrong_timed_rate_alone(tmp_path):
    folder = routed_case(tmp_path / "run", timed=("$glbnet$capture.clk_slice[2]", 200.0))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "$glbnet$capture.clk_slice[2] timed at 200.00 MHz, stated 100.00 MHz" in summary.stderr
    assert " gives " not in summary.stderr


def test_summary_fails_on_clock_without_stated_rate(tmp_path):
    folder = routed_case(tmp_path / "run")
    edit_json(folder / "report.json",
              lambda report: report["fmax"].update({"spare_clock": {"achieved": 200.0, "constraint": 100.0}}))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "spare_clock has no stated rate" in summary.stderr


def test_summary_fails_on_missing_clock_line(tmp_path):
    folder = routed_case(tmp_path / "run", log_edit=(
        "Info: Max frequency for clock                      'clk_usb': 115.65 MHz (PASS at 100.00 MHz)\n", ""))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "clk_usb has no routed 'Max frequency' line" in summary.stderr


def test_summary_fails_on_untimed_clock(tmp_path):
    folder = routed_case(tmp_path / "run")
    edit_json(folder / "report.json", lambda report: report["fmax"].pop("$glbnet$capture.clk_slice[3]"))
    summary = finish(folder)
    assert summary.returncode == 1
    assert "3 of 4 clk_slice clocks timed" in summary.stderr


def test_summary_fails_on_missing_crossing_report(tmp_path):
    text = "".join(line for line in open(os.path.join(CASES, "routed.log")) if "Max delay" not in line)
    folder = routed_case(tmp_path / "run")
    (folder / "nextpnr.log").write_text(text)
    summary = finish(folder)
    assert summary.returncode == 1
    assert "crossings.md has no routed result line" in summary.stderr


def test_release_fails_on_summary_without_bridge_section(tmp_path):
    seed = routed_case(tmp_path / "seed1")
    finish(seed)
    text = (seed / "summary.md").read_text()
    (seed / "summary.md").write_text("".join(line for line in text.splitlines(keepends=True)
                                             if "bridge" not in line.lower()))
    other = routed_case(tmp_path / "seed2")
    finish(other)
    verdict = release(seed, other)
    assert verdict.returncode == 1
    assert "| seed1 | no | summary.md lacks bridge clock phase, bridge I/O registers" in verdict.stdout
