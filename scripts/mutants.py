#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants/table.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "expect"]

# each area's mutants run the quickest check that covers it
AREA_CHECKS = {
    "rtl/trigger/": "units-test",
    "rtl/lookup/": "units-test",
    "rtl/host/": "host-test",
    "rtl/acq/": "acq-test",
}

# fixed operator list; each maps one match on a line to its replacement
OPERATORS = {
    "eq-to-ne": (re.compile(r"(?<![=!<>])==(?!=)"), lambda match: "!="),
    "ne-to-eq": (re.compile(r"!=(?!=)"), lambda match: "=="),
    "and-to-or": (re.compile(r"&&"), lambda match: "||"),
    "or-to-and": (re.compile(r"\|\|"), lambda match: "&&"),
    "plus-to-minus": (re.compile(r"(?<=\w|\)|\]) \+ (?=\w|\()"), lambda match: " - "),
    "minus-to-plus": (re.compile(r"(?<=\w|\)|\]) - (?=\w|\()"), lambda match: " + "),
    "drop-not": (re.compile(r"!(?=[a-z_(])"), lambda match: ""),
    "sized-const-inc": (re.compile(r"(\d+)'d(\d+)"),
                        lambda match: f"{match.group(1)}'d{int(match.group(2)) + 1}"),
    "lpf-site": (re.compile(r'SITE "([A-Z]+)(\d+)"'),
                 lambda match: f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'),
    "lpf-iotype": (re.compile(r"IO_TYPE=LVCMOS33"), lambda match: "IO_TYPE=LVCMOS25"),
    "lpf-frequency": (re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ", re.I),
                      lambda match: f"FREQUENCY {match.group(1)} {match.group(2)} "
                                    f"{float(match.group(3)) / 2:g} MHz"),
}
RTL_OPERATORS = [name for name in OPERATORS if not name.startswith("lpf")]
LPF_OPERATORS = [name for name in OPERATORS if name.startswith("lpf")]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, text in enumerate(lines, 1):
        code = text.split("//")[0]
        if code.lstrip().startswith(("#", "`", "localparam", "parameter")):
            continue
        for name in operators:
            pattern, replace = OPERATORS[name]
            match = pattern.search(code)
            if match:
                mutated = text[:match.start()] + replace(match) + text[match.end():]
                found.append((number, name, text, mutated))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed + len(rows))
    taken = {(row["file"], row["line"]) for row in rows}
    pools = []
    if args.rtl:
        rtl_files = sorted(path for path in glob.glob("rtl/**/*.sv", recursive=True)
                           if path.startswith(tuple(AREA_CHECKS)))
        pools += [("rtl", args.rtl, rtl_files, RTL_OPERATORS, None)]
    if args.constraints:
        pools += [("lpf", args.constraints, ["constraints/ellesmere.lpf"], LPF_OPERATORS, args.lpf_check)]
    for _, count, files, operators, check in pools:
        pool = [(path,) + item for path in files for item in candidates(path, operators)
                if (path, str(item[0])) not in taken]
        if len(pool) < count:
            sys.exit(f"mutants: only {len(pool)} candidate lines for {count} draws")
        for path, number, name, original, mutated in rng.sample(pool, count):
            area_check = check or next(value for key, value in AREA_CHECKS.items() if path.startswith(key))
            rows.append({"id": f"M{len(rows) + 1:02d}", "file": path, "line": str(number),
                         "operator": name, "original": original, "mutated": mutated,
                         "check": area_check, "expect": "caught"})
    write_table(rows)
    print(f"mutants: table has {len(rows)} rows")
    return 0


def run(args):
    rows = read_table()
    if not rows:
        sys.exit(f"mutants: {TABLE} is missing or empty")
    root = os.getcwd()
    work = os.path.join(os.environ.get("BUILD", "build"), "mutants")
    caught = missed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["expect"] != "caught":
            print(f"{row['id']}: listed as {row['expect']}, not run")
            continue
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            # a line moved by edits above it is found by its text, if that is unique
            matches = [index + 1 for index, text in enumerate(lines) if text == row["original"]]
            if len(matches) != 1:
                print(f"{row['id']}: line {row['file']}:{number} has changed; the row cannot run")
                missed += 1
                continue
            print(f"{row['id']}: line {row['file']}:{number} has moved to line {matches[0]}")
            number = matches[0]
        copy = os.path.join(work, row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(root, copy, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        lines[number - 1] = row["mutated"]
        with open(os.path.join(copy, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join(work, row["id"] + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", copy, "BUILD=" + os.path.abspath(copy + "/build")]
                                    + row["check"].split(), stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            caught += 1
            print(f"{row['id']}: caught by '{row['check']}' ({row['operator']} at {row['file']}:{number})")
        else:
            missed += 1
            print(f"{row['id']}: NOT caught by '{row['check']}' ({row['operator']} at {row['file']}:{number}), log {log}")
        shutil.rmtree(copy, ignore_errors=True)
    print(f"mutants: {caught} caught, {missed} not caught")
    return 1 if missed or caught < 3 else 0


def main():
    parser = argparse.ArgumentParser(description="planted faults in copies of the design")
    sub = parser.add_subparsers(dest="action", required=True)
    drawing = sub.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--seed", type=int, default=20261220)
    drawing.add_argument("--rtl", type=int, default=0)
    drawing.add_argument("--constraints", type=int, default=0)
    drawing.add_argument("--lpf-check", default="pins-check")
    running = sub.add_parser("run", help="apply each row in a copy and run its check")
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()
    return draw(args) if args.action == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
