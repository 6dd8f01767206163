import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parents[2]

# area, file, text, replacement
FAULTS = [
    ("fixed", "fixed.py",
     "return (value + (1 << (shift - 1))) >> shift",
     "return (value + (1 << (shift - 1)) - 1) >> shift"),
    ("capture", "capture.py",
     "((word >> (2 * lane + 1)) & 1, (word >> (2 * lane)) & 1)",
     "((word >> (2 * lane)) & 1, (word >> (2 * lane + 1)) & 1)"),
    ("lookup", "lookup.py",
     "np.minimum(self.bins[lane] + counts, BIN_LIMIT)",
     "(self.bins[lane] + counts) & BIN_LIMIT"),
    ("correct", "correct.py",
     "phase = (t0 + 3 + np.arange(count)) % 4",
     "phase = (t0 + np.arange(count)) % 4"),
    ("coefficients", "halfband_coeffs.json",
     "289, -135, 54, -16]",
     "289, -135, 54, -17]"),
    ("cascade", "cascade.py",
     "return low, sat(rnd(acc, 18), 17)",
     "return low, sat(acc >> 18, 17)"),
    ("trigger", "trigger.py",
     "arm, fire = y < level - hyst, y >= level",
     "arm, fire = y <= level - hyst, y >= level"),
    ("crc", "crc.py",
     'np.searchsorted(timestamps[position:], target, side="left")',
     'np.searchsorted(timestamps[position:], target, side="right")'),
    ("record", "record.py",
     "return values[0::2] | values[1::2] << 16",
     "return values[1::2] | values[0::2] << 16"),
    ("sample rule", "system.py",
     "j_trig = t // ratio",
     "j_trig = (t + ratio // 2) // ratio"),
    ("b after a", "system.py",
     "np.searchsorted(a_events, t):",
     'np.searchsorted(a_events, t, side="right"):'),
    ("arming", "system.py",
     "if j_first < j_arm:",
     "if j_first < j_arm - 1:"),
    ("holdoff", "system.py",
     "t < self.holdoff_until)",
     "t <= self.holdoff_until)"),
    ("valid length", "system.py",
     "(segment.good_ts - reach) // ratio + 1)",
     "(segment.good_ts - reach) // ratio + 2)"),
    ("suspect", "system.py",
     "if last_sample > good_ts:",
     "if last_sample >= good_ts:"),
    ("gap window", "system.py",
     "windows[index][1] = later.y_first",
     "windows[index][1] = windows[index + 1][0] = later.j0 * later.segment.ratio"
     " + cascade.support(later.segment.ratio)"),
    ("gap rearm", "system.py",
     "self.closed_at_gap = gap_next + record.REARM_OUTPUTS",
     "self.closed_at_gap = gap_next - (-LANES * 19 // ratio)"),
    ("flush outputs", "system.py",
     "out = out[:max(0, segment.last_output + 1 - j0)]",
     "out = out[:max(0, segment.last_output - 2 - j0)]"),
    ("flush window", "system.py",
     "not (earlier.fault_mask or earlier.flushed)",
     "not earlier.fault_mask"),
    ("word 9 base", "system.py",
     "j_first // 2 - last_word[0] >= self.allocation",
     "j_first // 2 - last_word[0] > self.allocation"),
    ("words after a flush", "system.py",
     "origin = 0 if self.fill is None else (self.fill[1] + 1) % self.allocation",
     "origin = 0 if self.fill is None else self.fill[1] % self.allocation"),
    ("suspect range", "system.py",
     "end = self.sequence if self.closed_by_fault is None else self.closed_by_fault",
     "end = self.sequence"),
    ("spurs", "spurs.py",
     "delay = taps + skews[source] * sample_rate",
     "delay = taps - skews[source] * sample_rate"),
    ("empty segment", "system.py",
     "            last_word = self.fill\n",
     "            last_word = None\n"),
]


def failures(report):
    failed = set()
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(f"{case.get('classname').split('.')[-1]}::{case.get('name')}")
    return failed


def run_suite(package_parent, report):
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1", PYTHONPATH=str(package_parent),
                       OPENBLAS_NUM_THREADS="1", OMP_NUM_THREADS="1")
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", f"--junitxml={report}",
               str(ROOT / "tests" / "model")]
    result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True)
    if result.returncode not in (0, 1) or not report.exists():
        raise RuntimeError(f"pytest could not run against {package_parent}:\n{result.stdout}{result.stderr}")
    return failures(report)


def plant(build, index, fault):
    area, name, text, replacement = fault
    folder = build / f"fault{index:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "model" / "ellesmere", folder / "ellesmere")
    path = folder / "ellesmere" / name
    source = path.read_text()
    if source.count(text) != 1:
        raise RuntimeError(f"{area}: text to replace found {source.count(text)} times in {name}")
    path.write_text(source.replace(text, replacement))
    return run_suite(folder, folder / "junit.xml")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/modeltests/faults")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # unchanged model first
    baseline = run_suite(ROOT / "model", build / "baseline.xml")

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: plant(build, *item), enumerate(FAULTS)))

    missed = 0
    print(f"baseline failures: {len(baseline)}")
    for (area, name, _, _), failed in zip(FAULTS, results):
        caught = sorted(failed - baseline)
        missed += not caught
        print(f"{area:14s} {name:22s} {'caught' if caught else 'MISSED'} by {len(caught)}")
        for test in caught:
            print(f"    {test}")
    print(f"model-test-faults: {len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
