#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# stated rates of the clocks chapter, and the clocks that every routed run must time
CLOCK_TARGETS_MHZ = {
    "clk_dsp": 100.0, "clk_mem": 125.0, "clk_mem_pin": 125.0, "clk_usb": 100.0,
    "clk_slice": 100.0, "eclk_slice": 200.0,
    "ref_clk": 100.0, "usb_clk": 100.0, "adc_dclk": 200.0,
}
TIMED_CLOCKS = {"clk_dsp": 1, "clk_mem": 1, "clk_usb": 1, "clk_slice": 4}
RATE_TOLERANCE_MHZ = 0.01

# files of one routed result, all written by the nextpnr run
ROUTED_RESULT = ("report.json", "nextpnr.log", "routed.json", "bridge_clock.json")

CHECKS = ("clock nets on globals", "clock rates", "PLL outputs", "routed clocks", "hold", "crossings",
          "usb_clk pin toggle (X25)", "bridge clock phase", "bridge I/O registers")
CROSSINGS_COUNT = re.compile(r"^crossings over their bound: (\d+)$")
ROUTED_LINE = re.compile(r"^routed result: ([0-9a-f]{16})$")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
# a clock buffered by an instantiated DCCA keeps its own name on the global
ON_GLOBAL = re.compile(r"routing clock net (?:\$glbnet\$)?(\S+) using global (\d+)")
PATH_HEAD = re.compile(r"Critical path report for (clock|cross-domain path) '([^']+)'")

# crossing X25: the pin clock's count into its first clk_usb flop
PIN_TOGGLE_FROM = "posedge usb_clk$TRELLIS_IO_IN"
PIN_TOGGLE_TO = ("posedge $glbnet$clk_usb", "posedge clk_usb")
PIN_TOGGLE_LIMIT_NS = 8.0

# phase of clk_usb at the bridge I/O registers against the usb_clk pin, from
# flow/bridge_clock.py at the slow corner, the fraction of it left at the fast corner, and
# the range over which every bridge slack holds (I/O timing chapter); registers of the
# bridge pins that must sit in their I/O cells
BRIDGE_PHASE_NS = (-1.7, -0.3)
BRIDGE_FAST_FRACTION = 0.6
BRIDGE_IO_REGISTERS = {"input": 38, "output": 34, "release": 36}


def last_fmax_block(lines):
    results = {}
    for line in lines:
        match = FMAX.search(line)
        if match:
            results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return results


STEP = re.compile(r"^\s*(clk-to-q|logic|routing|setup|source|hold)\s+([0-9.-]+)\s+([0-9.-]+)\s+(Source|Net|Setup|Sink)?\s*(\S*)")


def shorten(name, width=70):
    return name if len(name) <= width else name[:width // 2 - 2] + "..." + name[-(width // 2 - 1):]


def stop(message):
    """no summary can be formed: exit 2, apart from a failed check's exit 1"""
    print(f"pnr_summary: {message}", file=sys.stderr)
    sys.exit(2)


def routed_digest(run_dir):
    """identity of the routed result in run_dir, written into each output made from it"""
    hasher = hashlib.sha256()
    for name in ROUTED_RESULT:
        hasher.update(name.encode() + b"\0")
        with open(os.path.join(run_dir, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def clock_name(net):
    """the clocks chapter's name of a clock net of the routed netlist, or the net's own name"""
    name = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$|\$eclk\d+_\d+$", "", net).split(".")[-1]
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"^adc\d+_dclk$", "adc_dclk", name)
    return {"edge_clock": "eclk_slice"}.get(name, name)


def same_rate(first, second):
    return abs(first - second) <= RATE_TOLERANCE_MHZ


def clock_rates(fmax, routed_lines):
    """the rate nextpnr timed for each clock, from the report and the routed log, against the stated rate"""
    rows, problems, counts = [], [], {}
    logged = last_fmax_block(routed_lines)
    for net, figures in sorted(fmax.items()):
        name = clock_name(net)
        stated = CLOCK_TARGETS_MHZ.get(name)
        counts[name] = counts.get(name, 0) + 1
        timed = figures["constraint"]
        logged_rate = logged[net][2] if net in logged else None
        if stated is None:
            problems.append(f"{net} has no stated rate")
        elif not same_rate(timed, stated):
            problems.append(f"{net} timed at {timed:.2f} MHz, stated {stated:.2f} MHz")
        if logged_rate is None:
            problems.append(f"{net} has no routed 'Max frequency' line in nextpnr.log")
        elif not same_rate(logged_rate, timed):
            problems.append(f"{net} timed at {logged_rate:.2f} MHz in nextpnr.log and {timed:.2f} MHz in report.json")
        rows.append(f"| {net} | {name} | {timed:.2f} | "
                    f"{'none' if logged_rate is None else f'{logged_rate:.2f}'} | "
                    f"{'none' if stated is None else f'{stated:.2f}'} |")
    for name, wanted in TIMED_CLOCKS.items():
        if counts.get(name, 0) != wanted:
            problems.append(f"{counts.get(name, 0)} of {wanted} {name} clocks timed")
    lines = ["", "## Clock rates", "", "| clock | name | report MHz | log MHz | stated MHz |", "|---|---|---|---|---|"]
    return lines + rows, problems


def integer(value):
    text = str(value).strip()
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def pll_outputs(netlist):
    """rate of each PLL output from its dividers and the stated rate of its reference, against
    the stated rate of the clock it drives"""
    module = next(iter(netlist["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    buffers = {cell["connections"]["CLKI"][0]: cell["connections"]["CLKO"][0]
               for cell in module["cells"].values()
               if cell["type"] == "DCCA" and cell["connections"].get("CLKI") and cell["connections"].get("CLKO")}

    def clock_of(bit):
        # a PLL output may reach its clock through a global buffer
        while True:
            stated = [name for name in names.get(bit, []) if clock_name(name) in CLOCK_TARGETS_MHZ]
            if stated or bit not in buffers:
                return clock_name(stated[0]) if stated else "/".join(names.get(bit, ["unnamed"]))
            bit = buffers[bit]

    rows, problems = [], []
    plls = sorted((name, cell) for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL")
    if not plls:
        problems.append("routed.json has no EHXPLLL")
    for name, cell in plls:
        parameters, connections = cell["parameters"], cell["connections"]
        try:
            reference = clock_of(connections["CLKI"][0])
            feedback = parameters["FEEDBK_PATH"]
            dividers = {port: integer(parameters[f"{port}_DIV"]) for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}
            input_divider, feedback_divider = integer(parameters["CLKI_DIV"]), integer(parameters["CLKFB_DIV"])
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{name}: parameter or connection {error} not read")
            continue
        if reference not in CLOCK_TARGETS_MHZ:
            problems.append(f"{name} reference {reference} has no stated rate")
            continue
        if feedback not in dividers:
            problems.append(f"{name} feedback path {feedback} not checked")
            continue
        vco = CLOCK_TARGETS_MHZ[reference] / input_divider * feedback_divider * dividers[feedback]
        for port, divider in dividers.items():
            if not connections.get(port):
                continue
            clock = clock_of(connections[port][0])
            rate = vco / divider
            stated = CLOCK_TARGETS_MHZ.get(clock)
            if stated is None:
                problems.append(f"{name} {port} drives {clock}, which has no stated rate")
            elif not same_rate(rate, stated):
                problems.append(f"{name} {port} gives {clock} {rate:.2f} MHz, stated {stated:.2f} MHz")
            rows.append(f"| {name} | {port} | {clock} | {reference} | {input_divider} | {feedback_divider} | "
                        f"{feedback} | {divider} | {vco:.2f} | {rate:.2f} | "
                        f"{'none' if stated is None else f'{stated:.2f}'} |")
    lines = ["", "## PLL outputs", "",
             "| PLL | output | clock | reference | CLKI_DIV | CLKFB_DIV | feedback | output divider | VCO MHz | MHz "
             "| stated MHz |", "|---|---|---|---|---|---|---|---|---|---|---|"]
    return lines + rows, problems


def crossing_table(run_dir, digest):
    """over-bound count of scripts/cdc_bounds.py, from its table of this routed result"""
    try:
        with open(f"{run_dir}/crossings.md") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, [f"crossings.md: {error.strerror}"]
    routed = [match.group(1) for match in map(ROUTED_LINE.match, lines) if match]
    counts = [int(match.group(1)) for match in map(CROSSINGS_COUNT.match, lines) if match]
    if not routed:
        return None, ["crossings.md has no routed result line, scripts/cdc_bounds.py did not finish"]
    if routed != [digest]:
        return None, ["crossings.md is of another routed result"]
    if len(counts) != 1:
        return None, ["crossings.md has no count of crossings over their bound"]
    return counts[0], [] if counts[0] == 0 else [f"{counts[0]} crossings over their bound"]


def critical_paths(lines):
    paths, current = [], None
    for line in lines:
        text = line.replace("Info: ", "", 1).rstrip()
        head = PATH_HEAD.search(text)
        if head:
            current = {"title": text.strip(), "logic": 0.0, "routing": 0.0, "total": 0.0,
                       "levels": 0, "first": None, "last": None, "worst_net": (0.0, "")}
            paths.append(current)
            continue
        if current is None:
            continue
        if not text.strip():
            current = None
            continue
        step = STEP.match(text)
        if not step:
            continue
        kind, delay, total, _, name = step.groups()
        delay, total = float(delay), float(total)
        current["total"] = total
        if kind == "routing":
            current["routing"] += delay
            if delay > current["worst_net"][0]:
                current["worst_net"] = (delay, name)
        elif kind in ("logic", "clk-to-q", "setup"):
            current["logic"] += delay
            current["levels"] += kind == "logic"
        if current["first"] is None and name:
            current["first"] = name
        if name and kind != "routing":
            current["last"] = name
    return paths


def clocks_off_globals(lines, allowed):
    """promoted clock nets that the global router left to general routing"""
    promoted = [match.group(1) for match in map(PROMOTED.search, lines) if match]
    routed = {match.group(1) for match in map(ON_GLOBAL.search, lines) if match}
    if not promoted:
        return ["nextpnr.log shows no promoted clock"]
    stranded = [net for net in promoted if net not in routed and net not in allowed]
    return ["clock nets promoted but not routed on a global: " + ", ".join(stranded)] if stranded else []


def pin_toggle_path(report):
    """routed delay of the usb_clk pin toggle into clk_usb, from the report's cross-domain paths"""
    found = [path for path in report.get("critical_paths", [])
             if path.get("from") == PIN_TOGGLE_FROM and path.get("to") in PIN_TOGGLE_TO]
    if len(found) != 1 or not found[0].get("path"):
        return [], [f"report.json has no single path {PIN_TOGGLE_FROM} -> {PIN_TOGGLE_TO[-1]}"]
    steps = found[0]["path"]
    total = sum(step["delay"] for step in steps)
    verdict = "within" if total <= PIN_TOGGLE_LIMIT_NS else "OVER"
    lines = ["", "## usb_clk pin toggle into clk_usb (X25)", "",
             "| from | to | routed ns | limit ns | result |", "|---|---|---|---|---|",
             f"| {shorten(steps[0]['from']['cell'])} | {shorten(steps[-1]['to']['cell'])} | {total:.2f} | "
             f"{PIN_TOGGLE_LIMIT_NS:.2f} | {verdict} |"]
    if verdict != "within":
        return lines, [f"usb_clk pin toggle path {total:.2f} ns exceeds {PIN_TOGGLE_LIMIT_NS:.2f} ns"]
    return lines, []


def bridge_clock(run_dir):
    try:
        with open(f"{run_dir}/bridge_clock.json") as handle:
            figures = json.load(handle)
        low, high = figures["phase_ns"]
        counts = figures["io_registers"]
        feedback, pin = figures["feedback_ns"], figures["pin_to_pll_ns"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problem = [f"bridge_clock.json: {error}"]
        return [], problem, problem
    phase_problems, register_problems = [], []
    phases = (low, high, BRIDGE_FAST_FRACTION * low, BRIDGE_FAST_FRACTION * high)
    low, high = min(phases), max(phases)
    if low < BRIDGE_PHASE_NS[0] or high > BRIDGE_PHASE_NS[1]:
        phase_problems.append(f"bridge clock phase {low:.2f} to {high:.2f} ns outside "
                              f"{BRIDGE_PHASE_NS[0]:.2f} to {BRIDGE_PHASE_NS[1]:.2f} ns")
    for kind, wanted in BRIDGE_IO_REGISTERS.items():
        if counts.get(kind) != wanted:
            register_problems.append(f"{counts.get(kind)} bridge {kind} registers in I/O cells, expected {wanted}")
    lines = ["", "## Bridge clock at the I/O registers", "",
             "| pin to PLL ns | feedback ns | phase over corners ns | allowed ns | input, output, release registers |",
             "|---|---|---|---|---|",
             f"| {pin:.2f} | {feedback:.2f} | {low:.2f} to {high:.2f} | "
             f"{BRIDGE_PHASE_NS[0]:.2f} to {BRIDGE_PHASE_NS[1]:.2f} | "
             f"{counts.get('input')}, {counts.get('output')}, {counts.get('release')} |"]
    return lines, phase_problems, register_problems


def main():
    parser = argparse.ArgumentParser(description="summary and verdict of one nextpnr-ecp5 run")
    parser.add_argument("run_dir")
    parser.add_argument("--paths", type=int, default=0, help="keep the last N path reports, 0 for all")
    parser.add_argument("--off-global", action="append", default=[],
                        help="a promoted net allowed on general routing (repeatable)")
    args = parser.parse_args()

    try:
        digest = routed_digest(args.run_dir)
        with open(f"{args.run_dir}/report.json") as handle:
            report = json.load(handle)
        with open(f"{args.run_dir}/nextpnr.log") as handle:
            lines = handle.readlines()
        with open(f"{args.run_dir}/routed.json") as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"routed result incomplete: {error}")
    if "fmax" not in report or "utilization" not in report:
        stop("report.json lacks fmax or utilization")
    if not report["fmax"]:
        stop("no clock in report.json")
    routed_at = [index for index, line in enumerate(lines) if "Routing complete" in line]
    if not routed_at:
        stop("nextpnr.log shows no completed routing")
    problems = {check: [] for check in CHECKS}

    out = ["## Utilisation", "", "| resource | used | available |", "|---|---|---|"]
    for name, figures in sorted(report["utilization"].items()):
        if figures["used"]:
            out.append(f"| {name} | {figures['used']} | {figures['available']} |")

    out += ["", "## Clocks (routed)", "", "| clock | achieved MHz | target MHz | result |", "|---|---|---|---|"]
    failed = 0
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        failed += verdict != "met"
        out.append(f"| {clock} | {achieved:.2f} | {target:.2f} | {verdict} |")
    if failed:
        problems["routed clocks"].append(f"{failed} clocks missed")

    # nextpnr-ecp5 gives fabric-driving clocks only globals 0 to 7 and silently leaves a
    # ninth to the general router, where a clock with thousands of loads congests the die
    problems["clock nets on globals"] = clocks_off_globals(lines, set(args.off_global))

    placed = last_fmax_block(lines[:routed_at[-1]])
    lines = lines[routed_at[-1]:]
    if placed:
        out += ["", "Placer estimates before routing: " + ", ".join(
            f"{clock} {figures[0]:.2f} MHz" for clock, figures in sorted(placed.items()))]

    # a wrong divider or FREQUENCY line would otherwise be timed, met and released at its own rate
    rate_lines, problems["clock rates"] = clock_rates(report["fmax"], lines)
    pll_lines, problems["PLL outputs"] = pll_outputs(netlist)
    out += rate_lines + pll_lines

    out += ["", "## Worst paths (from the log)", "",
            "| path | total ns | logic ns | routing ns | logic levels | from | to | longest net ns |",
            "|---|---|---|---|---|---|---|---|"]
    paths = critical_paths(lines)
    if not paths:
        stop("no critical path report in nextpnr.log")
    for path in paths[-args.paths:] if args.paths else paths:
        worst_delay, worst_name = path["worst_net"]
        out.append(f"| {path['title']} | {path['total']:.2f} | {path['logic']:.2f} | {path['routing']:.2f} | "
                   f"{path['levels']} | {shorten(path['first'] or '')} | {shorten(path['last'] or '')} | "
                   f"{worst_delay:.2f} ({shorten(worst_name, 40)}) |")

    # nextpnr 0.11 prints hold analysis only when it finds violations
    hold = [line for line in lines if re.search(r"Hold/min time violations? for", line)]
    counted = [re.search(r"(\d+) Hold/min time violations", line) for line in lines]
    counted = [int(match.group(1)) for match in counted if match]
    hold_count = max(counted) if counted else len(hold)
    out += ["", f"Hold violations reported by nextpnr: {hold_count}"]
    if hold_count:
        problems["hold"].append(f"{hold_count} hold violations")

    # The pin clock and clk_usb are unrelated, so nextpnr only reports this path. Its limit
    # comes from the clock-loss monitor (crossing X25 in the clocks chapter).
    toggle_lines, problems["usb_clk pin toggle (X25)"] = pin_toggle_path(report)
    out += toggle_lines

    bridge_lines, problems["bridge clock phase"], problems["bridge I/O registers"] = bridge_clock(args.run_dir)
    out += bridge_lines

    over, problems["crossings"] = crossing_table(args.run_dir, digest)
    out += ["", "## Crossings", "",
            f"Crossings over their bound in crossings.md: {'not read' if over is None else over}"]

    out += ["", "## Verdict", "", "| check | result |", "|---|---|"]
    for check in CHECKS:
        out.append(f"| {check} | {'not met, ' + '; '.join(problems[check]) if problems[check] else 'met'} |")
    failed_checks = [check for check in CHECKS if problems[check]]
    out += ["", f"routed result: {digest}", f"checks failed: {len(failed_checks)} of {len(CHECKS)}"]

    print("\n".join(out))
    for check in failed_checks:
        for problem in problems[check]:
            print(f"pnr_summary: {problem}", file=sys.stderr)
    return 1 if failed_checks else 0


if __name__ == "__main__":
    sys.exit(main())
