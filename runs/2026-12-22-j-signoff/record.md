# Commit b59d19c, sign-off: short, long and rate cases, coverage and the gate-level smoke test

The release checks other than place and route were run on commit b59d19c, whose RTL,
constraints and flow equal those of commit 344cf13, the commit of the release run
(`runs/2026-12-22-i-release`). Each ran from a clean build folder.

| check | command | result |
|---|---|---|
| short cases | `run_cases.py --set short -j 3` on the top-level binary of commit b59d19c | 20 passed, 0 failed |
| long cases | `run_cases.py --set full -j 6`, same binary, 463 s | 49 passed, `flush_trigger_end` a listed miss |
| rate cases | `run_cases.py --set rates -j 5`, same binary, 1,002 s | 4 passed, `readout_half_open` a listed miss |
| coverage | `make coverage TB_JOBS=4`, 14 min | 94.5 % of 5,637 RTL lines (`acq_record` 97.1 % of 762), at least 90.0 % |
| gate-level smoke test | `make gate-smoke TB_JOBS=4`, 18 min | `stage_crcs` and `r8` passed on the synthesized netlist |
| CI test command | `.ci/run` on a clean clone of commit da9813a, same RTL, empty HOME, 17 min 51 s | passed |

| rate case | readout MB/s | limit MB/s | other figures | result |
|---|---|---|---|---|
| `live_readout_r8` | 125.00 | 120 | 2.77 ms window, 272 bridge breaks, 8 open clocks unused | pass |
| `live_readout_r8_short_bursts` | 124.74 | 120 | 17,322 bridge breaks, 34 open clocks unused | pass |
| `readout_after_stop` | 250.42 | 200 | 1,048,612 bytes, TXE_N open on 65.7 % of the clocks | pass |
| `readout_any_stall` | 201.13 | 200 | 1,048,608 bytes, TXE_N open on 66.9 % of the clocks | pass |
| `readout_half_open` | 199.98 | 200 | TXE_N open on exactly 50.0 % of the clocks | listed miss (B9) |

```
20 passed, 0 failed                  (short)
49 passed, 1 failed                  (full; expected misses: 1, unexpected results: 0)
MISS readout_half_open: ... (known issue B9)
coverage: 94.5 % of the lines, at least 90.0 %
PASS stage_crcs (217 s)
PASS r8 (272 s)
```

The long set gains five cases. `flush_trigger_start`, `gap_trigger_start`,
`gap_close_held` and `gap_trigger_start_external` fail on commit e69c650, the commit before
the segment rule, and pass here. `flush_trigger_end` fails here with 38 differences from the
model at the end of a segment at a flush (known issue F56), and `late_external_trigger`
runs with lags moved by the 64 clocks of the external trigger line. The acquisition unit
tests of the segment rule fail on commit e69c650 and pass here, and each of the five
planted faults of the change is caught (`make acq-mutant`).

## Not run

The rate cases use one stimulus, one host seed and R = 8 (known issue F37). Only R = 8 is
run at the start and end of a segment in the long cases.
