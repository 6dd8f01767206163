#!/usr/bin/env python3
import argparse
import json
import re
import sys

from pnr_summary import routed_digest

CROSSING = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: ([0-9.]+) ns")


def main():
    parser = argparse.ArgumentParser(
        description="routed delay of every clock-domain crossing against the shorter of the two periods")
    parser.add_argument("run_dir")
    args = parser.parse_args()

    try:
        digest = routed_digest(args.run_dir)
        with open(f"{args.run_dir}/report.json") as handle:
            clocks = json.load(handle)["fmax"]
        with open(f"{args.run_dir}/nextpnr.log") as handle:
            lines = handle.readlines()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cdc_bounds: {error}")

    routed = [index for index, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        sys.exit("cdc_bounds: nextpnr.log shows no completed routing")
    period = {name: 1000.0 / figures["constraint"] for name, figures in clocks.items()}

    worst = {}
    for line in lines[routed[-1]:]:
        match = CROSSING.search(line)
        if not match:
            continue
        source, destination, delay = match.group(2), match.group(4), float(match.group(5))
        if source == destination:
            continue
        key = (source, destination)
        worst[key] = max(worst.get(key, 0.0), delay)

    if len(period) > 1 and not worst:
        sys.exit("cdc_bounds: several clocks but no 'Max delay' crossing line after routing")

    print("| from | to | routed max delay ns | bound ns | result |")
    print("|---|---|---|---|---|")
    over = 0
    for (source, destination), delay in sorted(worst.items()):
        if source not in period or destination not in period:
            print(f"cdc_bounds: clock without a constraint in a crossing: {source} -> {destination}",
                  file=sys.stderr)
            return 1
        bound = min(period[source], period[destination])
        verdict = "within" if delay <= bound else "OVER"
        over += verdict != "within"
        print(f"| {source} | {destination} | {delay:.2f} | {bound:.2f} | {verdict} |")
    print(f"\nrouted result: {digest}")
    print(f"crossings over their bound: {over}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
