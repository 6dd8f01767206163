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
REWIND_CLOCKS = 1000

# (write clock, slice) of the swap segments, the clock counted from the first valid
# lut_code clock of the segment; a write up to that clock applies to the segment
SWAPS = [(-8, 0), (-3, 1), (-2, 2), (-1, 3), (0, 1), (0, 0), (1, 2), (1, 0), (2, 3), (3, 1), (4, 2), (8, 3)]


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


def expected_y(corr, clocks, start, offsets, coefs):
    """y clocks 1 to clocks - 2 of a segment valid from its first clock to its last."""
    x = correct.merge_stream(corr, start, offsets)
    t_y, y = correct.fir(x, start, coefs)
    rows = []
    for clock in range(1, clocks - 1):
        first = start + 8 * clock - t_y
        rows.append((start + 8 * clock, [int(v) for v in y[first:first + 8]]))
    return rows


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

    # (log2 ratio, outputs wanted, kind, swap write)
    plan = [(3, 300, "random", None)]
    plan += [(log2, max(6, int(400 >> (log2 - 3))), "random", None) for log2 in range(4, 13)]
    plan += [(5, 60, "gap", None), (3, 200, "large", None), (6, 40, "large", None), (4, 80, "fault", None),
             (8, 12, "random", None), (8, 12, "realign", None), (3, 300, "gap", None)]
    if args.short:
        plan = [(3, 60, "random", None), (4, 40, "gap", None), (6, 12, "large", None), (4, 160, "fault", None),
                (3, 40, "random", None), (3, 40, "realign", None), (3, 60, "gap", None)]
    plan += [(3, 20, "swap", swap) for swap in SWAPS]

    stimulus = []
    expected = []
    start = TS_FIRST + 8 * 2000
    for log2, wanted, kind, swap in plan:
        ratio = 1 << log2
        reach_clocks = cascade.support(ratio) // 8 + 2
        clocks = int(2 * reach_clocks + max(8, wanted * args.scale) * ratio // 8 + 4)
        # every segment starts at a different decimation phase, and a realign restarts the
        # numbering below the segment before it, with the same ratio so that only the
        # realign can flush
        if kind == "realign":
            start = TS_FIRST + 8 * REWIND_CLOCKS
        start += 8 * int(rng.integers(0, 512))
        offsets = rng.integers(-600, 601, size=4)
        coefs = random_coefficients(rng, 2500)
        corr = segment_corr(rng, "large" if kind == "large" else "random", clocks)
        valid = np.ones(clocks, dtype=bool)
        if kind == "gap":
            middle = clocks // 2
            valid[middle:middle + 3] = False
        fault_clock = clocks // 2 if kind == "fault" else 0

        # the next set of the swapped slice, and the set the whole segment must use
        swap_clock, swap_slice = swap if swap else (0, 0)
        next_offset = 0
        next_coefs = np.zeros(7, dtype=np.int64)
        if swap:
            next_offset = int(offsets[swap_slice]) + int(rng.choice([-1, 1])) * int(rng.integers(50, 400))
            next_coefs = random_coefficients(rng, 2500)[swap_slice]
        new_offsets = offsets.copy()
        new_coefs = coefs.copy()
        new_offsets[swap_slice] = next_offset
        new_coefs[swap_slice] = next_coefs

        if swap and swap_clock <= 0:
            outputs = expected_outputs(corr, valid, start, new_offsets, new_coefs, ratio)
        else:
            outputs = expected_outputs(corr, valid, start, offsets, coefs, ratio)
        y_rows = []
        if swap:
            # y with the old set and with the new one, so a mixed segment can be told apart
            y_old = expected_y(corr, clocks, start, offsets, coefs)
            y_new = expected_y(corr, clocks, start, new_offsets, new_coefs)
            y_rows = [(ts, old + new) for (ts, old), (_, new) in zip(y_old, y_new)]
        drain = reach_clocks + 4 * ratio // 8 + 300

        header = [log2, start, clocks, drain, fault_clock, {"fault": 1, "realign": 2}.get(kind, 0)]
        header += [int(v) & 0xFFFF for v in offsets]
        header += [int(v) & 0x3FFFF for v in coefs.reshape(-1)]
        header += [1 if swap else 0, swap_clock & 0xFFFF_FFFF, swap_slice, next_offset & 0xFFFF]
        header += [int(v) & 0x3FFFF for v in next_coefs]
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
        expected.append(f"Y {len(y_rows):x}")
        for ts, lanes in y_rows:
            expected.append(f"{ts:x} " + " ".join(f"{v & 0x1FFFF:x}" for v in lanes))
        start += 8 * (clocks + drain + 1000)

    stimulus.append("X")
    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"{len(plan)} segments, {sum(1 for line in expected if not line.startswith('E'))} outputs")


def support_clocks(ratio):
    return cascade.support(ratio)


if __name__ == "__main__":
    main()
