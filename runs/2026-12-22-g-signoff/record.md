# Commit 7491408, sign-off: long cases, rate cases, coverage and the gate-level smoke test

The release checks other than place and route were run on commit 7491408, the commit of the
release run (`runs/2026-12-22-f-release`), each from a clean build folder.

| check | command | result |
|---|---|---|
| short cases | `run_cases.py --set short -j 4` on the top-level binary of commit 7491408 | 20 passed, 0 failed |
| long cases | `run_cases.py --set full -j 6`, same binary | 45 passed, 0 failed (the 41 cases before and `probe_rejoin`, `probe_rejoin_stop`, `overrange_across_gap`, `trigger_in_gap`) |
| rate cases | `run_cases.py --set rates -j 5`, same binary, 993 s | 4 passed, `readout_half_open` a listed miss |
| coverage | `make coverage` | 94.0 % of 5,543 RTL lines, at least 90.0 % |
| gate-level smoke test | `make gate-smoke` | `stage_crcs` and `r8` passed on the synthesized netlist |
| CI test command | `make -j3 test` on the integration tree one commit after 7491408, with the same RTL | passed |

| rate case | readout MB/s | limit MB/s | other figures | result |
|---|---|---|---|---|
| `live_readout_r8` | 125.00 | 120 | 2.77 ms window, SDRAM writes 200.04 MB/s, 419 refreshes, longest gap 7,568 ns | pass |
| `live_readout_r8_short_bursts` | 124.74 | 120 | 17,322 bridge breaks, 34 open clocks unused | pass |
| `readout_after_stop` | 250.42 | 200 | 1,048,612 bytes, TXE_N open on 65.7 % of the clocks, 0.952 words per open clock | pass |
| `readout_any_stall` | 201.13 | 200 | 1,048,608 bytes, TXE_N open on 66.9 % of the clocks, 0.751 words per open clock | pass |
| `readout_half_open` | 199.98 | 200 | TXE_N open on exactly 50.0 % of the clocks, 1.000 words per open clock | listed miss (B9) |

```
20 passed, 0 failed                  (short)
45 passed, 0 failed                  (full)
MISS readout_half_open: ... (known issue B9) (979 s)
coverage: 94.0 % of the lines, at least 90.0 %
PASS stage_crcs (249 s)
PASS r8 (304 s)
```

The four new long cases fail on commit 6dfc957, the commit before the repairs:
`probe_rejoin` and `probe_rejoin_stop` with FLUSH_COUNT rising from 1 to 50 in 561 µs,
`overrange_across_gap` with flags 0x311 where the model gives 0x301, and `trigger_in_gap`
because the model of that commit has no record for a trigger inside a gap. The long set
also ran on commit be31e2b (45 passed), before the reset copy.

## Not run

`make model` (the Murphi ring models) was run only inside `make test`, where it passed;
the ring protocol did not change. The rate cases use one stimulus, one host seed and R = 8
(known issue F37).
