#!/usr/bin/env python3
"""Stimulus and expected outputs for the DSP block testbench, from the bit-exact model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from ellesmere import cascade, correct  # noqa: E402

TS_FIRST = 0x0000_0000_FFFF_0000
LUT_TO_X = 3


def random_coefficients(rng, spread):
    coefs = rng.integers(-spread, spread + 1, size=(4, 7))
    coefs[:, 3] += correct.UNITY
    return coefs


def segment_corr(rng, kind, clocks):
    count = 8 * clocks
    if kind == "large":
        # a slow full-scale tone that drives sat_17 and sat_16
        t = np.arange(count)
        tone = 38000 * np.sin(2 * np.pi * t / 5000.0)
        noise = rng.normal(0, 2000, count)
        return np.clip(np.round(32768 + tone + noise), 0, 65535).astype(np.int64)
    return rng.integers(0, 1 << 16, size=count)


def expected_outputs(corr, valid_clocks, start, offsets, coefs, ratio):
    """Outputs whose support lies in one run of valid y clocks."""
    x = correct.merge_stream(corr, start, offsets)
    outputs = {}
    runs = []
    clock = 0
    while clock < len(valid_clocks):
        if valid_clocks[clock]:
            first = clock
            while clock < len(valid_clocks) and valid_clocks[clock]:
                clock += 1
            runs.append((first, clock - 1))
        else:
            clock += 1
    for first, last in runs:
        # y clock m is valid when x clocks m-1, m and m+1 are
        if last - first < 2:
            continue
        x_run = x[8 * first:8 * (last + 1)]
        t_run = start + 8 * first
        t_y, y = correct.fir(x_run, t_run, coefs)
        y_first = t_run + 8
        y_last = t_run + 8 * (last - first) - 1
        y = y[y_first - t_y:y_last - t_y + 1]
        j0, out = cascade.decimate(y, y_first, ratio)
        for i, value in enumerate(out):
            outputs[j0 + i] = int(value)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies the output counts")
    parser.add_argument("--short", action="store_true", help="ratios 8, 16 and 64 only, for event simulators")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # (log2 ratio, outputs wanted, kind)
    plan = [(3, 300, "random")]
    plan += [(log2, max(6, int(400 >> (log2 - 3))), "random") for log2 in range(4, 13)]
    plan += [(5, 60, "gap"), (3, 200, "large"), (6, 40, "large"), (4, 80, "fault"), (8, 12, "random")]
    if args.short:
        plan = [(3, 60, "random"), (4, 40, "gap"), (6, 12, "large"), (4, 160, "fault"), (3, 40, "random")]

    stimulus = []
    expected = []
    start = TS_FIRST + 8 * 2000
    for log2, wanted, kind in plan:
        ratio = 1 << log2
        reach_clocks = cascade.support(ratio) // 8 + 2
        clocks = int(2 * reach_clocks + max(8, wanted * args.scale) * ratio // 8 + 4)
        # every segment starts at a different decimation phase
        start += 8 * int(rng.integers(0, 512))
        offsets = rng.integers(-600, 601, size=4)
        coefs = random_coefficients(rng, 2500)
        corr = segment_corr(rng, "large" if kind == "large" else "random", clocks)
        valid = np.ones(clocks, dtype=bool)
        if kind == "gap":
            middle = clocks // 2
            valid[middle:middle + 3] = False
        fault_clock = clocks // 2 if kind == "fault" else 0
        outputs = expected_outputs(corr, valid, start, offsets, coefs, ratio)
        drain = reach_clocks + 4 * ratio // 8 + 300

        header = [log2, start, clocks, drain, fault_clock, 1 if kind == "fault" else 0]
        header += [int(v) & 0xFFFF for v in offsets]
        header += [int(v) & 0x3FFFF for v in coefs.reshape(-1)]
        stimulus.append("S " + " ".join(f"{v:x}" for v in header))
        for clock in range(clocks):
            words = []
            for s in range(4):
                word0 = int(corr[8 * clock + s])
                word1 = int(corr[8 * clock + s + 4])
                words.append(f"{(word1 << 16) | word0:08x}")
            stimulus.append(f"D {int(valid[clock])} " + " ".join(words))
        expected.append(f"E {len(outputs):x} {support_clocks(ratio):x}")
        for j in sorted(outputs):
            expected.append(f"{j & (2**64 - 1):x} {outputs[j] & 0xFFFF:x}")
        start += 8 * (clocks + drain + 1000)

    stimulus.append("X")
    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"{len(plan)} segments, {sum(1 for line in expected if not line.startswith('E'))} outputs")


def support_clocks(ratio):
    return cascade.support(ratio)


if __name__ == "__main__":
    main()
