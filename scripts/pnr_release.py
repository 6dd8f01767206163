#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from pnr_summary import CHECKS, CROSSINGS_COUNT, ROUTED_LINE, routed_digest

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
VERDICT = re.compile(r"^checks failed: (\d+) of (\d+)$")
CHECK_ROW = re.compile(r"^\| (.+) \| (met|not met, .*) \|$")


def matches(lines, pattern):
    return [match for line in lines if (match := pattern.search(line))]


def output_of_run(folder, name, digest):
    """lines of one output of the seed's run, or the reason it can't be judged"""
    path = folder / name
    if not path.is_file():
        return None, f"no {name}"
    lines = path.read_text().splitlines()
    routed = [match.group(1) for match in matches(lines, ROUTED_LINE)]
    if not routed:
        return None, f"{name} has no routed result line"
    if routed != [digest]:
        return None, f"{name} is of another routed result"
    return lines, None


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
    try:
        digest = routed_digest(folder)
    except OSError as error:
        return False, f"routed result incomplete ({error.strerror}: {pathlib.Path(error.filename).name}): {line}"

    # a seed stopped on a failed check keeps its summary as summary.md.tmp
    summary, reason = output_of_run(folder, "summary.md", digest)
    if summary is None:
        failed, _ = output_of_run(folder, "summary.md.tmp", digest)
        failed = [match.group(1) for match in matches(failed or [], CHECK_ROW)
                  if match.group(1) in CHECKS and match.group(2) != "met"]
        return False, f"{reason}{', summary.md.tmp fails ' + ', '.join(failed) if failed else ''}: {line}"
    verdicts = matches(summary, VERDICT)
    rows = {match.group(1): match.group(2) for match in matches(summary, CHECK_ROW)}
    missing = [check for check in CHECKS if check not in rows]
    if missing:
        return False, f"summary.md lacks {', '.join(missing)}: {line}"
    if len(verdicts) != 1 or int(verdicts[0].group(2)) != len(CHECKS):
        return False, f"summary.md has no verdict of {len(CHECKS)} checks: {line}"
    failed = [check for check in CHECKS if rows[check] != "met"]
    if int(verdicts[0].group(1)) != len(failed):
        return False, f"summary.md verdict line disagrees with its checks: {line}"

    crossings, reason = output_of_run(folder, "crossings.md", digest)
    if crossings is None:
        return False, f"{reason}: {line}"
    counts = matches(crossings, CROSSINGS_COUNT)
    if len(counts) != 1:
        return False, f"crossings.md has no count of crossings over their bound: {line}"
    if int(counts[0].group(1)) and "crossings" not in failed:
        failed.append("crossings")
    if failed:
        return False, f"not met: {', '.join(failed)}: {line}"
    return True, f"every check met: {line}"


def main():
    parser = argparse.ArgumentParser(
        description="release verdict: the committed seed and at least one other meet every check")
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
