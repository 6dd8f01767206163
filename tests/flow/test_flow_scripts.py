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


def make_run(tmp_path, log_text=None, report=None, name="run"):
    folder = tmp_path / name
    folder.mkdir()
    shutil.copy(os.path.join(CASES, "report.json"), folder / "report.json")
    shutil.copy(os.path.join(CASES, "routed.log"), folder / "nextpnr.log")
    shutil.copy(os.path.join(CASES, "bridge_clock.json"), folder / "bridge_clock.json")
    shutil.copy(os.path.join(CASES, "routed.json"), folder / "routed.json")
    if log_text is not None:
        (folder / "nextpnr.log").write_text(log_text)
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report))
    (folder / "crossings.md").write_text(run("cdc_bounds.py", str(folder)).stdout)
    return folder


def test_summary_reads_routed_figures(tmp_path):
    result = run("pnr_summary.py", str(make_run(tmp_path)))
    assert result.returncode == 0, result.stderr
    assert "| $glbnet$clk_dsp | 102.04 | 100.00 | met |" in result.stdout
    assert result.stdout.endswith("checks failed: 0 of 9\n")
    assert "| 9.80 |" in result.stdout


def test_summary_counts_a_missed_clock(tmp_path):
    report = json.load(open(os.path.join(CASES, "report.json")))
    report["fmax"]["$glbnet$clk_mem"]["achieved"] = 120.0
    result = run("pnr_summary.py", str(make_run(tmp_path, report=report)))
    assert result.returncode == 1
    assert "| $glbnet$clk_mem | 120.00 | 125.00 | MISSED |" in result.stdout
    assert "| routed clocks | not met, 1 clocks missed |" in result.stdout
    assert result.stdout.endswith("checks failed: 1 of 9\n")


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


def test_summary_accepts_a_clock_on_its_own_buffer(tmp_path):
    text = open(os.path.join(CASES, "routed.log")).read()
    text = text.replace("promoting clock net clk_mem", "promoting clock net clk_usb")
    text = text.replace("routing clock net $glbnet$clk_mem using", "routing clock net clk_usb using")
    report = json.load(open(os.path.join(CASES, "report.json")))
    report["critical_paths"][0]["to"] = "posedge clk_usb"
    result = run("pnr_summary.py", str(make_run(tmp_path, log_text=text, report=report)))
    assert result.returncode == 0, result.stderr
    assert "| 1.06 | 8.00 | within |" in result.stdout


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
    (folder / "crossings.md").write_text(run("cdc_bounds.py", str(folder)).stdout)
    return run("pnr_summary.py", str(folder))


def test_summary_reads_bridge_clock(tmp_path):
    result = bridge_case(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "| 0.25 | 1.32 | -1.07 to -0.64 | -1.70 to -0.30 | 38, 34, 36 |" in result.stdout


def test_summary_fails_on_late_bridge_clock(tmp_path):
    result = bridge_case(tmp_path, phase_ns=[-0.6, -0.4])
    assert result.returncode != 0
    assert "bridge clock phase -0.60 to -0.24 ns outside" in result.stderr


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


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = type("Driver", (), {"cell": driver})()


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.ports = name, kind, []


class Device:
    """enough of the nextpnr context for the floorplan script, one site of each kind per tile"""

    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]
        self.bels = [(kind, x, y) for x in range(2, 125) for y in range(2, 94)
                     if y not in (10, 22, 34, 46, 58, 70, 82) for kind in ("TRELLIS_COMB", "TRELLIS_FF")]
        self.bels += [("DP16KD", x, y) for x in range(4, 121, 2) for y in (22, 46, 70, 82)]
        self.bels += [("MULT18X18D", x, y) for x in range(4, 120, 2) for y in (10, 34, 58)]
        self.regions, self.constrained = {}, {}

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return Location(bel[1], bel[2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = set()

    def addBelToRegion(self, name, bel):
        self.regions[name].add(bel)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


FLOORPLAN = os.path.join(ROOT, "flow", "image_floorplan.py")
UNIT_PREFIXES = ["acquisition.memory.", "acquisition.write_fifo.", "acquisition.", "host.", "fabric.",
                 "housekeeping.", "triggers.", "dsp.cascade.", "dsp.correction.", "dsp.correction.slices[0].",
                 "dsp.correction.slices[1].", "dsp.correction.slices[2].", "dsp.correction.slices[3].",
                 "capture.slices[0].",
                 "capture.slices[1].", "capture.slices[2].", "capture.slices[3].", "capture.",
                 "lookups[0].", "lookups[1].", "lookups[2].", "lookups[3].", "crcs.capture_stage.",
                 "crcs.lookup_stage.", "crcs.correction_stage.", "crcs.cascade_stage.", "crcs.memory_stage."]


def place(cells):
    device = Device(cells)
    exec(compile(open(FLOORPLAN).read(), FLOORPLAN, "exec"), {"ctx": device})
    return device


def unit_cells():
    return [Cell(prefix + "logic", "TRELLIS_COMB") for prefix in UNIT_PREFIXES]


def test_floorplan_holds_each_unit_and_its_packed_flop():
    cells = unit_cells()
    flop = Cell("crcs.top_flop", "TRELLIS_FF")
    flop.ports = [("DI", Port(Net("lut_out", cells[UNIT_PREFIXES.index("host.")])))]
    multiplier = Cell("dsp.correction.slices[1].fir.tap", "MULT18X18D")
    device = place(cells + [flop, multiplier, Cell("spi.logic", "TRELLIS_COMB")])
    assert device.constrained["dsp.correction.slices[1].fir.tap"] == "filter1"
    assert device.constrained["dsp.correction.slices[1].logic"] == "correction"
    assert device.constrained["capture.slices[2].logic"] == "capture_slice2"
    assert device.constrained["acquisition.memory.logic"] == "memory"
    assert device.constrained["crcs.top_flop"] == "host"
    assert "spi.logic" not in device.constrained


def test_floorplan_fails_on_a_unit_without_cells():
    cells = [cell for cell in unit_cells() if not cell.name.startswith("triggers.")]
    try:
        place(cells)
    except RuntimeError as error:
        assert "no cells under triggers." in str(error)
    else:
        raise AssertionError("a missing unit was not reported")


def test_floorplan_fails_on_an_overfull_region():
    cells = unit_cells() + [Cell(f"host.extra{i}", "TRELLIS_COMB") for i in range(800)]
    try:
        place(cells)
    except RuntimeError as error:
        assert "regions too small: host TRELLIS_COMB 801/805" in str(error)
    else:
        raise AssertionError("an overfull region was not reported")


def release_seed(tmp_path, name, missed=0, hold=0, over=0, summary=True, routed=True):
    text = open(os.path.join(CASES, "routed.log")).read()
    if hold:
        text = text.replace("Info: Max delay", f"Warning: {hold} Hold/min time violations (showing 10 worst paths):\n"
                                               "Info: Max delay", 1)
    if over:
        text = text.replace("clk_mem: 3.10 ns", "clk_mem: 8.60 ns")
    if not routed:
        text = text.replace("Routing complete", "Routing stopped")
    report = json.load(open(os.path.join(CASES, "report.json")))
    if missed:
        report["fmax"]["$glbnet$clk_dsp"]["achieved"] = 99.0
    folder = make_run(tmp_path, log_text=text, report=report, name=name)
    if summary:
        (folder / "summary.md").write_text(run("pnr_summary.py", str(folder)).stdout)
    return str(folder)


def test_release_passes_with_committed_and_one_other(tmp_path):
    seeds = [release_seed(tmp_path, "seed1"), release_seed(tmp_path, "seed2", summary=False),
             release_seed(tmp_path, "seed3", missed=1), release_seed(tmp_path, "seed4")]
    result = run("pnr_release.py", "--committed", *seeds)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "other seeds met: 1 of 3" in result.stdout
    assert "| seed1 | yes | every check met: $glbnet$capture.clk_slice[0] 162.47 (PASS)" in result.stdout
    assert "| seed2 | no | no summary.md" in result.stdout
    assert "| seed3 | no | not met: routed clocks:" in result.stdout


def test_release_fails_when_committed_seed_misses(tmp_path):
    seeds = [release_seed(tmp_path, "seed1", hold=2), release_seed(tmp_path, "seed2"),
             release_seed(tmp_path, "seed3")]
    result = run("pnr_release.py", "--committed", *seeds)
    assert result.returncode == 1
    assert "| seed1 | no | not met: hold:" in result.stdout
    assert "committed seed met: no" in result.stdout


def test_release_fails_when_no_other_seed_meets(tmp_path):
    seeds = [release_seed(tmp_path, "seed1"), release_seed(tmp_path, "seed2", over=1),
             release_seed(tmp_path, "seed3", routed=False), release_seed(tmp_path, "seed4", summary=False)]
    result = run("pnr_release.py", "--committed", *seeds)
    assert result.returncode == 1
    assert "| seed2 | no | not met: crossings:" in result.stdout
    assert "routing did not complete" in result.stdout
    assert "other seeds met: 0 of 3" in result.stdout
