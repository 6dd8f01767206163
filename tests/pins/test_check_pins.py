import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_pins.py"
LPF = ROOT / "constraints/ellesmere.lpf"
PROBE = ROOT / "tests/pins/pin_probe.sv"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def move(text, port, site):
    pattern = rf'^LOCATE COMP "{re.escape(port)}" SITE "[A-Z0-9]+";$'
    text, count = re.subn(pattern, f'LOCATE COMP "{port}" SITE "{site}";', text, flags=re.M)
    assert count == 1
    return text


def retype(text, port, attributes):
    pattern = rf'^IOBUF PORT "{re.escape(port)}" .*;$'
    text, count = re.subn(pattern, f'IOBUF PORT "{port}" {attributes};', text, flags=re.M)
    assert count == 1
    return text


def drop(text, port):
    kept = [line for line in text.splitlines() if f'"{port}"' not in line]
    assert len(kept) < len(text.splitlines())
    return "\n".join(kept) + "\n"


def check_copy(tmp_path, text, *arguments):
    path = tmp_path / "ellesmere.lpf"
    path.write_text(text)
    return run("--lpf", path, *arguments)


def test_committed_constraints_pass():
    code, output = run()
    assert code == 0, output
    assert "156 pins" in output


def test_probe_ports_match_plan():
    code, output = run("--top", PROBE, "--module", "pin_probe")
    assert code == 0, output


# each entry breaks one rule in a copy of the committed file
BAD_COPIES = {
    "wrong_bank": (lambda t: move(t, "led[0]", "E13"), "planned bank 2"),
    "missing_port": (lambda t: drop(t, "usb_be[2]"), "usb_be[2] has no site"),
    "lvds_on_complement": (lambda t: move(t, "adc1_data[3]", "R1"), "complement pin"),
    "lvds_output_on_c": (lambda t: move(t, "adc_sync[1]", "R21"), "must be on PIO A"),
    "clock_on_plain_pin": (lambda t: move(t, "adc2_dclk", "R21"), "not a PCLK or PLL input pin"),
    "reference_off_pll_input": (lambda t: move(t, "ref_clk", "C4"), "not a PCLK or PLL input pin"),
    "unparsable_line": (lambda t: t.replace('SITE "C2";', 'SITE C2;'), "cannot parse"),
    "vccio_mismatch": (lambda t: retype(t, "led[1]", "IO_TYPE=LVCMOS25"), "needs 2.5 V"),
    "duplicate_site": (lambda t: move(t, "led[3]", "J21"), "already used"),
    "complement_taken": (lambda t: move(t, "adc_spi_cs_n[1]", "J1"), "complement J1"),
    "missing_frequency": (lambda t: drop_line(t, 'FREQUENCY PORT "usb_clk"'), "has no FREQUENCY"),
    "bank_supply_changed": (lambda t: t.replace("BANK 7 VCCIO 3.3 V;", "BANK 7 VCCIO 2.5 V;"), "planned 3.3 V"),
    "unknown_port": (lambda t: t + 'LOCATE COMP "spare" SITE "E13";\n', "not a top-level port"),
    "site_not_in_package": (lambda t: move(t, "led[2]", "Z99"), "not a CABGA554 I/O pin"),
}


def drop_line(text, start):
    kept = [line for line in text.splitlines() if not line.startswith(start)]
    assert len(kept) == len(text.splitlines()) - 1
    return "\n".join(kept) + "\n"


@pytest.mark.parametrize("case", sorted(BAD_COPIES))
def test_bad_copy_fails(tmp_path, case):
    edit, message = BAD_COPIES[case]
    code, output = check_copy(tmp_path, edit(LPF.read_text()))
    assert code != 0, output
    assert message in output, output


def test_top_disagreeing_with_plan_fails(tmp_path):
    top = tmp_path / "top.sv"
    text = PROBE.read_text().replace("output logic [3:0]  led", "output logic [4:0]  led")
    top.write_text(text)
    code, output = run("--top", top, "--module", "pin_probe")
    assert code != 0, output
    assert "port led is output [5]" in output


def test_parameterized_top_is_read(tmp_path):
    top = tmp_path / "top.sv"
    text = PROBE.read_text().replace("module pin_probe (", "module pin_probe #(\n    parameter int STEPS = (2)\n) (")
    top.write_text(text)
    code, output = run("--top", top, "--module", "pin_probe")
    assert code == 0, output
    top.write_text(text.replace("output logic [3:0]  led", "output logic [2:0]  led"))
    code, output = run("--top", top, "--module", "pin_probe")
    assert code != 0, output
    assert "port led is output [3]" in output


def test_missing_database_fails(tmp_path):
    code, output = run("--iodb", tmp_path / "absent")
    assert code != 0
    assert "not found" in output


def test_manual_tables_match_constraints():
    lpf = LPF.read_text()
    sites = dict(re.findall(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";$', lpf, flags=re.M))
    types = dict(re.findall(r'^IOBUF PORT "([^"]+)" IO_TYPE=([A-Z0-9]+)', lpf, flags=re.M))
    manual = (ROOT / "doc/pins.rst").read_text()
    rows = re.findall(r"^   \* - ``([a-z0-9_]+)(?:\[(\d+)(?::(\d+))?\])?``\n"
                      r"     - ([A-Z0-9 ]+)\n     - ([A-Z0-9 -]+)\n     - (LVDS|LVCMOS\d\d)$",
                      manual, flags=re.M)
    listed = {}
    for name, high, low, site_list, _, standard in rows:
        if high == "":
            bits = [name]
        elif low == "":
            bits = [f"{name}[{high}]"]
        else:
            bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        for bit, site in zip(bits, site_list.split(), strict=True):
            listed[bit] = (site, standard)
    assert listed == {bit: (site, types[bit]) for bit, site in sites.items()}
