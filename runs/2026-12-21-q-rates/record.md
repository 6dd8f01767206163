# Commit ec1717c, rate runs: three pass, readout_half_open stays a listed miss

`make tb-rates TB_JOBS=4` was run on commit ec1717c, the RTL of the release run
(`runs/2026-12-21-p-release`), in Verilator at the real refresh interval. It took 1,731 s
of wall time with four cases at once.

| case | readout MB/s | limit MB/s | other figures | result |
|---|---|---|---|---|
| `live_readout_r8` | 124.54 | 120 | 2.78 ms window, SDRAM writes 200.00 MB/s, longest refresh gap 7,568 ns | pass |
| `live_readout_r8_short_bursts` | 124.74 | 120 | 17,322 bridge breaks, 33 open clocks unused | pass |
| `readout_after_stop` | 242.72 | 200 | 1,048,612 bytes, TXE_N open on 67.0 % of the clocks, 0.906 words per open clock | pass |
| `readout_half_open` | 199.56 | 200 | TXE_N open on 50.0 % of the clocks, 0.998 words per open clock | listed miss |

```
PASS live_readout_r8 (747 s)
PASS live_readout_r8_short_bursts (735 s)
PASS readout_after_stop (1559 s)
MISS readout_half_open: ... readout 199.56 MB/s, at least 200 MB/s needed
```

Every word of the live cases equals the model's, and no case reported an overflow. The
figures equal those of the bridge writer's own branch (commit aa896a9,
`runs/2026-12-21-m-bridge-writer`), so the record engine changes after it did not move the
readout. `readout_half_open` cannot reach 200 MB/s with any writer, because a bridge open
on exactly half of the clocks takes at most 200.006 MB/s of words and the packet headers
leave at most 199.94 MB/s of data (known issue B9). One stimulus, one host seed and R = 8
only were run (known issue F37).
