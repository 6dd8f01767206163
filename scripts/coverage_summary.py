#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|task)\b")
KEYS = {"TN", "SF", "DA", "LF", "LH", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH"}


class CoverageError(Exception):
    pass


def read_info(path):
    """Line hits of every source file in an lcov trace file, keyed by the path as written."""
    files = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            if current is None:
                raise CoverageError(f"{path} line {number}: end_of_record outside a record")
            current = None
            continue
        key, colon, value = line.partition(":")
        if not colon or key not in KEYS:
            raise CoverageError(f"{path} line {number}: cannot parse '{line}'")
        if key == "SF":
            if current is not None:
                raise CoverageError(f"{path} line {number}: SF inside the record of {current}")
            current = value
            files.setdefault(current, {})
        elif key == "DA":
            if current is None:
                raise CoverageError(f"{path} line {number}: DA outside a record")
            fields = value.split(",")
            try:
                line_number, hits = int(fields[0]), int(fields[1])
            except (IndexError, ValueError):
                raise CoverageError(f"{path} line {number}: cannot parse '{line}'") from None
            if line_number < 1 or hits < 0:
                raise CoverageError(f"{path} line {number}: '{line}' is out of range")
            files[current][line_number] = files[current].get(line_number, 0) + hits
        elif current is None and key != "TN":
            raise CoverageError(f"{path} line {number}: {key} outside a record")
    if current is not None:
        raise CoverageError(f"{path}: the record of {current} has no end_of_record")
    return files


def relative(name, root):
    path = Path(name)
    if path.is_absolute():
        try:
            return path.resolve().relative_to(root.resolve()).as_posix()
        except ValueError:
            return path.as_posix()
    return path.as_posix()


def has_procedural_code(path):
    """Whether a source holds any block that line coverage instruments. Verilator gives no
    line points to continuous assignments and instances, so a structural file has none."""
    if not path.is_file():
        raise CoverageError(f"{path} does not exist")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return PROCEDURAL.search(text) is not None


def summarize(files, root, include, exclude, sources):
    """Per-file lines and hits under include, less exclude. Every named source must have data."""
    rows = {}
    for name, lines in files.items():
        path = relative(name, root)
        if not path.startswith(include) or any(path.startswith(prefix) for prefix in exclude):
            continue
        row = rows.setdefault(path, [0, 0])
        row[0] += len(lines)
        row[1] += sum(1 for hits in lines.values() if hits > 0)
    missing = []
    for path in sorted(set(sources) - set(rows)):
        if has_procedural_code(root / path):
            missing.append(path)
        else:
            rows[path] = [0, 0]
    if missing:
        raise CoverageError("no coverage data for " + ", ".join(missing))
    if not rows or sum(row[0] for row in rows.values()) == 0:
        raise CoverageError(f"no coverage points under {include}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="line coverage of the RTL from an lcov trace file")
    parser.add_argument("info", type=Path)
    parser.add_argument("--root", type=Path, default=Path.cwd())
    parser.add_argument("--include", default="rtl/")
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--minimum", type=float, required=True, help="total line coverage in percent")
    parser.add_argument("--sources", nargs="*", default=[], help="files that must appear in the data")
    arguments = parser.parse_args()

    try:
        if not arguments.info.is_file():
            raise CoverageError(f"{arguments.info} does not exist")
        files = read_info(arguments.info)
        sources = [relative(name, arguments.root) for name in arguments.sources]
        rows = summarize(files, arguments.root, arguments.include, tuple(arguments.exclude), sources)
    except CoverageError as error:
        print(f"coverage: {error}")
        return 1

    width = max(len(path) for path in rows)
    print(f"{'file':<{width}} {'lines':>6} {'hit':>6} {'percent':>8}")
    for path in sorted(rows):
        lines, hit = rows[path]
        if lines:
            print(f"{path:<{width}} {lines:>6} {hit:>6} {100.0 * hit / lines:>8.1f}")
        else:
            print(f"{path:<{width}} {lines:>6} {hit:>6} {'-':>8}")
    lines = sum(row[0] for row in rows.values())
    hit = sum(row[1] for row in rows.values())
    percent = 100.0 * hit / lines
    print(f"{'total':<{width}} {lines:>6} {hit:>6} {percent:>8.1f}")
    if percent < arguments.minimum:
        print(f"coverage: {percent:.1f} % of the lines, below {arguments.minimum:.1f} %")
        return 1
    print(f"coverage: {percent:.1f} % of the lines, at least {arguments.minimum:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
