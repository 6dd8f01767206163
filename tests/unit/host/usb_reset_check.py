#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# the only terms that may set the USB reset between two clk_usb edges: PLL lock and the
# clock monitor's loss flag
ALLOWED = {("EHXPLLL", "LOCK"), ("host_port", "usb_clock_lost")}
USB_CLOCK = "clk_usb"
ASYNC_PORTS = ("ARST", "ALOAD", "SET", "CLR")


def elaborate(sources, top_file, out):
    """The top module after proc, with every unit below it kept as an instance."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    cells = Path(datdir) / "ecp5"
    simulation = (cells / "cells_sim.v").read_text()
    blackbox = re.search(r"^\(\* blackbox \*\)\nmodule DP16KD.*?^endmodule\n", simulation, re.S | re.M)
    if not blackbox:
        sys.exit("usb_reset_check: no DP16KD blackbox in cells_sim.v")
    (out / "dp16kd_blackbox.v").write_text(blackbox.group(0))
    (out / "lut4_blackbox.v").write_text(
        "(* blackbox *)\nmodule LUT4 (input A, B, C, D, output Z);\n    parameter [15:0] INIT = 16'h0000;\nendmodule\n")
    files = [str(top_file)] + [s for s in sources if "module ellesmere_top" not in Path(s).read_text()]
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v; "
              f"read_slang --keep-hierarchy -v {cells}/cells_bb.v -v {out}/dp16kd_blackbox.v "
              f"-v {out}/lut4_blackbox.v -Irtl/common -Irtl/generated -Irtl/host "
              f"--top ellesmere_top {' '.join(files)}; "
              f"proc ellesmere_top; select ellesmere_top; write_json -selected {out}/top.json")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not (out / "top.json").exists():
        sys.exit(f"usb_reset_check: yosys failed, see {out / 'yosys.log'}")
    return json.loads((out / "top.json").read_text())["modules"]["ellesmere_top"]


def check(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net["bits"]:
            names.setdefault(bit, name)
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (cell_name, port)
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}

    def is_flop(cell):
        return cell["type"].startswith("$") and "dff" in cell["type"]

    def clock_of(cell):
        return names.get(cell["connections"].get("CLK", cell["connections"].get("clk", [None]))[0], "?")

    # asynchronous controls of the registers and reset bridges in clk_usb
    targets = []
    for cell_name, cell in module["cells"].items():
        connections = cell["connections"]
        if is_flop(cell) and clock_of(cell) == USB_CLOCK:
            targets += [(cell_name, bit) for port in ASYNC_PORTS for bit in connections.get(port, [])]
        elif cell["type"].startswith("reset_bridge") and clock_of(cell) == USB_CLOCK:
            targets += [(cell_name, bit) for bit in connections["arst"]]
    if not targets:
        return ["no register or reset bridge in clk_usb with an asynchronous set"], []

    problems, sources, seen = [], set(), set()
    stack = [bit for _, bit in targets]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1", "x", "z"):
            continue
        seen.add(bit)
        if bit in inputs:
            problems.append(f"input {names.get(bit, bit)} reaches the asynchronous set of the USB reset")
            continue
        if bit not in drivers:
            problems.append(f"net {names.get(bit, bit)} without a driver reaches the USB reset")
            continue
        cell_name, port = drivers[bit]
        cell = module["cells"][cell_name]
        kind = cell["type"].split("$")[0] if not cell["type"].startswith("$") else cell["type"]
        if is_flop(cell):
            problems.append(f"register {names.get(bit, cell_name)} in {clock_of(cell)} reaches the "
                            f"asynchronous set of the USB reset")
        elif not cell["type"].startswith("$"):
            if (kind, port) in ALLOWED:
                sources.add(f"{cell_name}.{port}")
            else:
                problems.append(f"{cell_name}.{port} ({kind}) reaches the asynchronous set of the USB reset")
        else:
            for other, direction in cell["port_directions"].items():
                if direction == "input":
                    stack += cell["connections"][other]
    return problems, sorted(sources)


def main():
    parser = argparse.ArgumentParser(
        description="fail unless only lock loss and clock loss set the USB reset asynchronously")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True, type=Path, help="the top-level source to check")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    problems, sources = check(elaborate(arguments.sources, arguments.top, arguments.out))
    for text in problems:
        print(f"usb_reset_check: {text}")
    if problems:
        return 1
    print(f"usb_reset_check: the USB reset is set between clk_usb edges only by {', '.join(sources)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
