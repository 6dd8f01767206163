# Commit a8d9e38, sign-off: short, long and rate cases, coverage and the gate-level smoke test

The release checks other than place and route were run on commit a8d9e38, the commit of
the release run (`runs/2026-12-25-b-release`), each from a clean build folder and beside
that run. Commit f2e89fd and the commits after it have the same RTL and testbench.

| check | command | result |
|---|---|---|
| short cases | `run_cases.py --set short -j 3`, 294 s | 20 passed, 0 failed |
| long cases | `run_cases.py --set full -j 4`, 888 s | 53 passed, 0 failed |
| rate cases | `run_cases.py --set rates -j 3`, 1,496 s | 4 passed, `readout_half_open` a listed miss |
| coverage | `make coverage TB_JOBS=3` | 94.5 % of 5,922 RTL lines (`acq_record` 96.3 % of 1,033), at least 90.0 % |
| gate-level smoke test | `make gate-smoke TB_JOBS=3` | `stage_crcs` and `r8` passed on the synthesized netlist |
| acquisition unit tests and planted faults | `make acq-test acq-mutant` | 50 tests passed, 19 planted faults each caught |
| CI test command | `.ci/run` on a clean clone of commit f775869, same RTL and tests, empty HOME, 21 min 20 s | passed |

| rate case | readout MB/s | limit MB/s | other figures | result |
|---|---|---|---|---|
| `live_readout_r8` | 125.00 | 120 | 2.77 ms window, 272 bridge breaks, 8 open clocks unused | pass |
| `live_readout_r8_short_bursts` | 124.74 | 120 | 17,322 bridge breaks, 34 open clocks unused | pass |
| `readout_after_stop` | 250.42 | 200 | 1,048,612 bytes, TXE_N open on 65.7 % of the clocks | pass |
| `readout_any_stall` | 201.13 | 200 | 1,048,608 bytes, TXE_N open on 66.9 % of the clocks | pass |
| `readout_half_open` | 199.98 | 200 | TXE_N open on exactly 50.0 % of the clocks | listed miss (B9) |

```
20 passed, 0 failed                  (short)
53 passed, 0 failed                  (full; expected misses: 0, unexpected results: 0)
MISS readout_half_open: ... (known issue B9)
coverage: 94.5 % of the lines, at least 90.0 %
2 passed, 0 failed                   (gate-smoke)
```

The three new long cases fail on commit 1cf92ca, the main before the change, at the steps
that the defect was seen at: at a HOLD gap with EXT_OFFSET -400 and -376 the triggers 32
to 4 samples before the gap's end took complete records of other outputs or no record,
and at +200 and +240 triggers just after it took records closed at the gap; at a host
flush with EXT_OFFSET -200 the 13 triggers from 144 to 8 samples before Z took no record;
and at a REALIGN the edges from 280 ns before the write on were not passed on. On commit
a8d9e38 every step of the three equals the model. The acquisition unit tests of the change
fail on commit 1cf92ca and pass now (50 of 50).

## Not run

The rate cases use one stimulus, one host seed and R = 8 (known issue F37). The new long
cases run R = 8 only. No long case runs two triggers beyond one end or a trigger near a
slice fault (F57, F59).
