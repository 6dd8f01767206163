#!/usr/bin/env python3
"""Parse every reStructuredText file of the reference manual and fail on any warning.

Plain docutils does not know the Sphinx toctree directive, so it is registered here. Its
entries must name existing files, and every file under the manual must be reached from
index.rst through a toctree or an include.
"""
import argparse
import io
import re
import sys
from pathlib import Path

from docutils.core import publish_doctree
from docutils.parsers.rst import Directive, directives

toctree_entries = []


class Toctree(Directive):
    has_content = True
    option_spec = {
        "maxdepth": directives.nonnegative_int,
        "caption": directives.unchanged,
        "numbered": directives.flag,
        "hidden": directives.flag,
        "titlesonly": directives.flag,
    }

    def run(self):
        source = Path(self.state.document.current_source)
        for line in self.content:
            name = line.strip()
            if name:
                toctree_entries.append((source, self.lineno, name))
        return []


directives.register_directive("toctree", Toctree)

MESSAGE = re.compile(r"\((WARNING|ERROR|SEVERE)/\d\)")
INCLUDE = re.compile(r"^\s*\.\.\s+include::\s*(\S+)", re.MULTILINE)


def parse(path, problems):
    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "input_encoding": "utf-8",
    }
    try:
        publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path),
                        settings_overrides=settings)
    except Exception as error:
        problems.append(f"{path}: docutils failed: {error}")
        return
    for line in stream.getvalue().splitlines():
        if MESSAGE.search(line):
            problems.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path, help="manual folder holding index.rst")
    args = parser.parse_args()

    root = args.root
    files = sorted(root.rglob("*.rst"))
    problems = []
    if not (root / "index.rst").is_file():
        problems.append(f"{root}/index.rst: missing")

    for path in files:
        parse(path, problems)

    # toctree entries
    reached = {(root / "index.rst").resolve()}
    for source, line, name in toctree_entries:
        target = (source.parent / f"{name}.rst").resolve()
        if not target.is_file():
            problems.append(f"{source}:{line}: toctree entry '{name}' has no file")
        reached.add(target)

    # includes
    for path in files:
        for name in INCLUDE.findall(path.read_text(encoding="utf-8")):
            reached.add((path.parent / name).resolve())

    for path in files:
        if path.resolve() not in reached:
            problems.append(f"{path}: not reached from index.rst by a toctree or an include")

    for problem in problems:
        print(problem)
    print(f"doc-check: {len(files)} files, {len(problems)} problems")
    return 1 if problems or not files else 0


if __name__ == "__main__":
    sys.exit(main())
