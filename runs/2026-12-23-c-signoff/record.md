# Commit 47f1b7f, sign-off: short, long and rate cases, coverage and the gate-level smoke test

The release checks other than place and route were run on the RTL of commit 4dc46bd, the
commit of the release run (`runs/2026-12-23-b-release`). The short, long and rate cases ran
with the case scripts of commit ec727e2 on a top-level binary built from its RTL and
testbench, and coverage ran on commit ec727e2. The gate-level smoke test ran on commit
47f1b7f, whose testbench leaves the check of a held flush out of the gate-level build,
because the first attempt on commit ec727e2 stopped at that check's references into the
record engine. Each ran from a clean build folder.

| check | command | result |
|---|---|---|
| short cases | `run_cases.py --set short -j 3` | 20 passed, 0 failed |
| long cases | `run_cases.py --set full -j 4`, 655 s | 50 passed, 0 failed |
| rate cases | `run_cases.py --set rates -j 5`, 1,041 s | 4 passed, `readout_half_open` a listed miss |
| coverage | `make coverage TB_JOBS=4` | 94.5 % of 5,671 RTL lines (`acq_record` 97.2 % of 795), at least 90.0 % |
| gate-level smoke test | `make gate-smoke TB_JOBS=4` on commit 47f1b7f | `stage_crcs` and `r8` passed on the synthesized netlist |
| CI test command | `.ci/run` on a clean clone of commit 4298653, same RTL and tests, empty HOME, 20 min 31 s | passed |

| rate case | readout MB/s | limit MB/s | other figures | result |
|---|---|---|---|---|
| `live_readout_r8` | 125.00 | 120 | 2.77 ms window, 272 bridge breaks, 8 open clocks unused | pass |
| `live_readout_r8_short_bursts` | 124.74 | 120 | 17,322 bridge breaks, 34 open clocks unused | pass |
| `readout_after_stop` | 250.42 | 200 | 1,048,612 bytes, TXE_N open on 65.7 % of the clocks | pass |
| `readout_any_stall` | 201.13 | 200 | 1,048,608 bytes, TXE_N open on 66.9 % of the clocks | pass |
| `readout_half_open` | 199.98 | 200 | TXE_N open on exactly 50.0 % of the clocks | listed miss (B9) |

```
20 passed, 0 failed                  (short)
50 passed, 0 failed                  (full; expected misses: 0, unexpected results: 0)
MISS readout_half_open: ... (known issue B9)
coverage: 94.5 % of the lines, at least 90.0 %
PASS stage_crcs (313 s)
PASS r8 (361 s)
```

`flush_trigger_end` is no longer a listed miss. On commit 344cf13 it showed 38 differences
from the model; with the model's segment ending at the flush point and the last output
presented, the RTL of commit 91e6418 (main before the change) still gives no record for
unit triggers from 8 to 104 samples before the flush point and valid lengths 1 to 3
outputs short, and here every one of its 112 steps equals the model, with LATE_TRIGGERS
unchanged. The new external steps at EXT_OFFSET 0 and -32 take records up to 4 and 20
samples before the flush point. The tb_top checks of a held flush (no output while it is
held, no takeable trigger of the next segment) ran in every short, long and rate case
without an error, and both fired with FLUSH_DELAY set to 200 (`short_clock_stop`,
`flush_trigger_start`).

## Not run

The rate cases use one stimulus, one host seed and R = 8 (known issue F37). Only R = 8 is
run at the start and end of a segment in the long cases, and no long case places a trigger
near a slice fault (F57).
