# Arming index in the record engine: out-of-context timing of commits 7e8ab90 and fc4eead

The record engine now rejects a trigger whose j_first·R lies before the arming timestamp
(known issue F27). Each form was run with `make acq-ooc` (seed 1) and `make acq-ooc
ACQ_SEED=2`, one thread each, and `acq_record` alone was also placed and routed on seeds 3
and 4 with the command of `mk/acq.mk`. The whole unit of commits 1f63b0e and fc4eead was
placed and routed on seeds 3 and 4 from the same netlists. The figures without the index are from commit
1f63b0e, whose acquisition unit equals that of feecbaa; its seed 2 figures of the whole
unit are those of the acquisition chapter for feecbaa.

| clock, part | target MHz | 1f63b0e | 7e8ab90 | fc4eead |
|---|---|---|---|---|
| clk_dsp, whole unit, seeds 1 and 2 | 133 | 133.05, 137.61 | 107.98, 114.42 | 114.96, 110.16 |
| clk_dsp, whole unit, seeds 3 and 4 | 133 | 131.54, 115.25 | not run | 109.21, 120.54 |
| clk_mem, whole unit, seeds 1 and 2 | 166 | 148.70, 133.17 | 140.53, 142.41 | 147.23, 144.63 |
| clk_usb, whole unit, seeds 1 and 2 | 133 | 141.72, 146.65 | 154.27, 151.72 | 148.10, 151.31 |
| `acq_record`, seeds 1 to 4 | 133 | 138.72, 136.28, 128.44, 133.28 | 115.02, 124.10, 135.03, 126.68 | 133.07, 140.23, 135.50, 128.09 |
| LUT4, CCU2C, flip-flops, whole unit | | 6,679, 1,698, 8,085 | 6,768, 1,762, 8,214 | 6,832, 1,763, 8,220 |

```
fc4eead seed 1: Info: 1.50 ns logic, 7.20 ns routing
  port_valid_TRELLIS_FF_DI.Q (27,17) -> record.take_output_LUT4_Z (70,15)
  -> record.pending_same_LUT4_B_Z_LUT4_D (77,9) -> (62,28) ... crc_mem_word_TRELLIS_FF_Q_3.DI
```

## Cause

A first form with its own 64-bit shifter for the index (a working tree before commit
7e8ab90, not committed) added 421 LUT4 and gave clk_dsp 121.23 MHz for the whole unit on
seed 1. Commit 7e8ab90 divides t_arm in the shifter that serves good_ts and adds 89 LUT4,
but it loaded good_held, cleared record_reach, started its steps and cleared its bound
from decodes of the state. Those decodes shared LUTs with the take decision of the output
pairing, and `acq_record` alone fell on three of four seeds with the pairing select worst.
Commit fc4eead registers the arming clock once (arm_start) and clears the bound with
trig_accept. `acq_record` alone is then back within the spread of the four seeds without
the index.

The whole unit stays down, by 16 MHz on the mean of four seeds. Its worst path is the registered
out_valid at the manager's boundary through the take decision and the pairing select, whose
net drives the 64 emitted index registers, into a register of the emitted word: five LUTs
with 7.2 and 7.6 ns of routing. The index adds no logic to that path, so the loss is in the
placement of the unit, which the acquisition chapter already notes can move a seed by 20
MHz. Seed 4 of commit 1f63b0e fails on the same path (115.25 MHz, 7.18 ns of routing), so
the path was near the limit before the index. It is kept in known issue F27.

## Tests

On commit fc4eead the short top-level set passes (19 cases, `make tb-sim TB_JOBS=2`, 570 s),
and so do `trigger_ratios` (533 s), which leaves the listed misses, and `trigger_b_after_a`
(`run_cases.py --case`). `make acq-test` and `make acq-mutant` pass, the latter with the
new mutants `arming` and `rounding` caught by `arming_bound`.

## Not run

No whole-image place and route was made with the index, and seeds 3 and 4 of the whole
unit were not run for commit 7e8ab90. `acq_memory` alone is unchanged (152.74 and 152.37 MHz), as it does not
contain the engine.
