#!/usr/bin/env python3
"""Collect the out-of-context DSP runs into one summary; fail on a missing run or a missed target."""

import argparse
import collections
import json
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD):\s+(\d+)/\s*(\d+)")
STAT = re.compile(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|CCU2C|MULT18X18D|DP16KD)\s*$")
STEP = re.compile(r"Info:\s+(clk-to-q|logic|routing|setup)\s+([\d.]+)\s+([\d.]+)(?:\s+(Source|Net)\s+(\S+))?")
SINK = re.compile(r"Info:\s+Sink\s+(\S+)")


def parse_log(path):
    text = path.read_text(errors="replace")
    # the figure after placement alone is an estimate, so an unrouted run is not read
    if "Routing complete." not in text:
        raise ValueError(f"{path}: routing did not complete")
    routed = text.split("Routing complete.")[-1]
    fmax = FMAX.findall(routed)
    if not fmax:
        raise ValueError(f"{path}: no maximum frequency reported after routing")
    clock, mhz, verdict, target = fmax[-1]
    util = {}
    for name, used, total in UTIL.findall(text):
        util[name] = (int(used), int(total))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D", "DP16KD"):
        if name not in util:
            raise ValueError(f"{path}: no utilisation line for {name}")
    sections = routed.split("Critical path report for clock")
    if len(sections) < 2:
        raise ValueError(f"{path}: no critical path report")
    path_lines = sections[-1].split("ns routing")[0].splitlines()
    steps = [m for m in (STEP.search(line) for line in path_lines) if m]
    sinks = [m.group(1) for m in (SINK.search(line) for line in path_lines) if m]
    sources = [m.group(5) for m in steps if m.group(4) == "Source"]
    if not steps or not sources:
        raise ValueError(f"{path}: critical path not parsed")
    logic = sum(float(m.group(2)) for m in steps if m.group(1) in ("clk-to-q", "logic", "setup"))
    routing = sum(float(m.group(2)) for m in steps if m.group(1) == "routing")
    levels = sum(1 for m in steps if m.group(1) == "logic")
    return {
        "mhz": float(mhz), "pass": verdict == "PASS", "target": float(target), "util": util,
        "start": sources[0], "end": sinks[-1] if sinks else sources[-1],
        "logic": logic, "routing": routing, "levels": levels,
        "total": float(steps[-1].group(3)),
    }


def parse_stat(path):
    counts = {}
    for line in path.read_text().splitlines():
        m = STAT.match(line)
        if m:
            counts[m.group(2)] = int(m.group(1))
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        raise ValueError(f"{path}: no LUT4 or TRELLIS_FF count")
    return counts


def expected_copies():
    copies = {f"correction.slices[{s}].fir.history": (19 - s) * 18 for s in range(4)}
    for s in range(4):
        copies[f"correction.slices[{s}].fir.coefficients"] = 126
        copies[f"correction.slices[{s}].fir.reset"] = 1
    for name in ("correction.reset", "correction.flush", "cascade.reset", "cascade.flush",
                 "cascade.flush_segment", "cascade.stage1.flush", "cascade.stage2.flush",
                 "cascade.stage3.flush", "cascade.engine.flush"):
        copies[name] = 1
    copies["correction.offset_merge"] = 64
    copies["correction.offset_active"] = 64
    copies["correction.coefficients_active"] = 504
    copies["correction.write_data"] = 4 * 18
    for queue in range(9):
        prefix = f"cascade.engine.queues[{queue}]."
        copies[prefix + "push_data"] = 18
        copies[prefix + "push_tag"] = 20
        for name in ("flush", "pop", "pop_state", "pop_data", "read_pair_even", "read_pair_odd",
                     "read_pair_valid"):
            copies[prefix + "queue." + name] = 1
    for group in range(20):
        copies[f"cascade.engine.window_groups[{group}].from_fabric"] = 1
        copies[f"cascade.engine.window_groups[{group}].first_update"] = 1
    for tap in range(1, 15):
        copies[f"cascade.engine.taps[{tap}].last"] = 1
    copies["cascade.engine.centre_last"] = 1
    return copies


def check_copies(path, top):
    """Count the flip-flops of each replicated register in the synthesized block."""
    module = json.loads(path.read_text())["modules"][top]
    counts = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF" and "_TRELLIS_FF_Q" in name:
            counts[name.split("_TRELLIS_FF_Q")[0]] += 1
    return [f"{name}: {counts[name]} flip-flops, expected {count}"
            for name, count in expected_copies().items() if counts[name] != count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--placers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplanned", nargs="*", default=[], help="units placed with a floorplan")
    parser.add_argument("--copies", help="unit whose synthesized netlist must hold every register copy")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    lines = [f"out-of-context runs at {args.freq:g} MHz, LFE5U-85F-7 CABGA554, seed 1"]
    if args.floorplanned:
        lines.append("placed with flow/ooc_dsp_floorplan.py: " + " ".join(args.floorplanned))
    lines.append("")
    lines.append(f"{'unit':8} {'placer':7} {'Fmax':>8} {'result':6} {'LUT4':>6} {'CCU2C':>6} {'FF':>6} "
                 f"{'DSP':>4} {'EBR':>4} {'COMB':>6}")
    paths = []
    problems = []
    missed = []
    for unit in args.units:
        try:
            stat = parse_stat(folder / f"{unit}_stat.txt")
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        best = 0.0
        for placer in args.placers:
            try:
                run = parse_log(folder / f"{unit}_{placer}.log")
            except (OSError, ValueError) as error:
                problems.append(str(error))
                continue
            if run["target"] != args.freq:
                problems.append(f"{unit} {placer}: target {run['target']} MHz, expected {args.freq}")
            best = max(best, run["mhz"])
            util = run["util"]
            lines.append(f"{unit:8} {placer:7} {run['mhz']:8.2f} {'PASS' if run['pass'] else 'FAIL':6} "
                         f"{stat['LUT4']:6} {stat.get('CCU2C', 0):6} {util['TRELLIS_FF'][0]:6} "
                         f"{util['MULT18X18D'][0]:4} {util['DP16KD'][0]:4} {util['TRELLIS_COMB'][0]:6}")
            paths.append(f"{unit} {placer}: {run['total']:.2f} ns, {run['levels']} logic steps, "
                         f"{run['logic']:.2f} ns logic, {run['routing']:.2f} ns routing")
            paths.append(f"    from {run['start']}")
            paths.append(f"    to   {run['end']}")
        if best < args.freq:
            missed.append(f"{unit}: best {best:.2f} MHz")
    lines += ["", "worst paths"] + paths
    if args.copies:
        try:
            wrong = check_copies(folder / f"{args.copies}.json", "dsp_block")
        except (OSError, ValueError, KeyError) as error:
            wrong = [f"{args.copies}.json: {error}"]
        lines += ["", f"register copies in {args.copies}: {'all present' if not wrong else 'missing or merged'}"]
        problems += wrong
    if missed:
        lines += ["", "missed target"] + missed
    if problems:
        lines += ["", "runs that could not be read"] + problems
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems or missed else 0


if __name__ == "__main__":
    sys.exit(main())
