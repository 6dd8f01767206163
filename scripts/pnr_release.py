#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
VERDICT = re.compile(r"^clocks missed: (\d+), hold violations: (\d+)$")
CROSSINGS = re.compile(r"^crossings over their bound: (\d+)$")


def last_lines(path, pattern):
    return [match for line in path.read_text().splitlines() if (match := pattern.search(line))]


def seed_result(folder):
    """Met, and one line of figures, for one seed's release run."""
    log = folder / "nextpnr.log"
    if not log.is_file():
        return False, "no nextpnr.log"
    text = log.read_text()
    if "Routing complete" not in text:
        return False, "routing did not complete"
    figures = {}
    for match in FMAX.finditer(text[text.rindex("Routing complete"):]):
        figures[match.group(1)] = f"{match.group(1)} {match.group(2)} ({match.group(3)})"
    if not figures:
        return False, "no routed clock figures in nextpnr.log"
    line = ", ".join(figures[name] for name in sorted(figures))
    summary = folder / "summary.md"
    crossings = folder / "crossings.md"
    if not summary.is_file():
        return False, f"no summary (the run stopped on a miss): {line}"
    verdicts = last_lines(summary, VERDICT)
    if not verdicts:
        return False, f"summary has no verdict line: {line}"
    missed, hold = int(verdicts[-1].group(1)), int(verdicts[-1].group(2))
    if not crossings.is_file() or not last_lines(crossings, CROSSINGS):
        return False, f"no crossing table: {line}"
    over = int(last_lines(crossings, CROSSINGS)[-1].group(1))
    met = missed == 0 and hold == 0 and over == 0
    return met, f"{missed} clocks missed, {hold} hold violations, {over} crossings over bound: {line}"


def main():
    parser = argparse.ArgumentParser(
        description="release verdict: the committed seed and at least one other meet every clock")
    parser.add_argument("--committed", required=True, help="run folder of the committed seed")
    parser.add_argument("others", nargs="+", help="run folders of the other seeds")
    args = parser.parse_args()

    folders = [pathlib.Path(args.committed)] + [pathlib.Path(other) for other in args.others]
    results = [seed_result(folder) for folder in folders]
    print("| run | met | figures |")
    print("|---|---|---|")
    for folder, (met, line) in zip(folders, results):
        print(f"| {folder.name} | {'yes' if met else 'no'} | {line} |")
    committed_met = results[0][0]
    others_met = sum(met for met, _ in results[1:])
    print(f"\ncommitted seed met: {'yes' if committed_met else 'no'}, other seeds met: {others_met} of "
          f"{len(results) - 1}")
    return 0 if committed_met and others_met >= 1 else 1


if __name__ == "__main__":
    sys.exit(main())
