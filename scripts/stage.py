#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        hasher.update(b"\0" + path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        except FileNotFoundError:
            sys.exit(f"stage: input missing: {path}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="run a flow stage unless its inputs are unchanged")
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default=os.path.join(os.environ.get("BUILD", "build"), "stamps"))
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    stamp = os.path.join(args.stamps, args.name + ".sha256")
    key = digest(args.inputs, command)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: outputs not written: {' '.join(missing)}", file=sys.stderr)
        return 1

    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
