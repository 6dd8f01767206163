# Commit ab63704, rate runs: live readout at R = 8 holds 123.7 MB/s, readout after the stop misses 200 MB/s

`make tb-rates TB_JOBS=2` was run on commit ab63704 (Verilator 5.046, two simulations at
once). It simulates the four rate cases against the real top level with the SDRAM model
at scale 1, so refresh runs at the controller's own interval and is checked against
8,192 rows in 64 ms. Every figure below is measured by `tests/tb/rates.py` from the
bridge model's acceptance log and the SDRAM model's command log, and is copied from the
case's `rates.txt`. The run took 2,998 s of wall time, the simulations ran at 5.9 to
6.5 µs of simulated time a second, and the runner ended with

```
MISS readout_half_open: ... (1680 s)
    readout 198.79 MB/s, at least 200 MB/s needed
wall time 2998 s, 2 jobs
expected misses: 3
unexpected results: 0
1 passed, 3 failed
```

| case | host or bridge | figure | limit | result |
|---|---|---|---|---|
| live_readout_r8 | TXE_N open 320 of 1,024 clocks (125 MB/s) | 123.74 MB/s over 2.79 ms | 120 MB/s, 2 ms | pass |
| live_readout_r8_short_bursts | TXE_N open 5 of 16 clocks (125 MB/s) | 74.84 MB/s over 3.08 ms | 120 MB/s, 2 ms | miss |
| readout_after_stop | random stalls, TXE_N low on 64.5 % of clocks | 197.75 MB/s over 1,048,612 bytes | 200 MB/s, 1 MB | miss |
| readout_half_open | TXE_N open 512 of 1,024 clocks | 198.79 MB/s over 1,048,608 bytes | 200 MB/s, 1 MB | miss |

During the live window of `live_readout_r8` the SDRAM took writes at 200.10 MB/s and
reads at 124.43 MB/s, 324.5 MB/s together, with 423 refreshes and at most 7.568 µs
between two. ACQ_STATUS showed no ring full, staging overflow or unknown token,
LATE_TRIGGERS was 0, RECORDS_TAKEN 8, and all eight records equal the model's word for
word. The 1 MB record of each readout case also equals the model's, and no SDRAM write
fell in its readout span. From `live_readout_r8/rates.txt`:

```
window_ns 2790508.761, breaks 595, unused_open_clocks 881, data_words 86324,
readout_mb_s 123.739, offered_mb_s 125.316, sdram_write_mb_s 200.095,
sdram_read_mb_s 124.433, refreshes 423, longest_refresh_gap_ns 7568.000
```

## Cause of the misses

The SDRAM is not the limit. The readout cases read at the rate the bridge takes, and the
live case keeps its full rate once the host opens TXE_N in long blocks. The limit is the
host port's bridge writer. After a TXE_N stall it leaves up to two open clocks unused.
The host port chapter describes the writer: a refusal is seen a clock late through the
TXE_N input register, WR_N is held for a clock, and TXE_N is sampled again before the
next word. From `readout_after_stop/rates.txt`:

```
span_ns 5302800.916, breaks 41264, unused_open_clocks 80044, data_bytes 1048612,
readout_mb_s 197.747, open_share 0.645, words_per_open_clock 0.766
```

That is 1.94 unused open clocks a break. In `readout_half_open` the blocks are long,
so there are few breaks, but TXE_N is low on only half of the clocks:

```
span_ns 5275071.748, breaks 1095, unused_open_clocks 1610, data_bytes 1048608,
readout_mb_s 198.786, open_share 0.500, words_per_open_clock 0.994
```

The same two clocks cost 2 of every 5 open clocks in the short-burst case, which
therefore reaches three fifths of the 125 MB/s offered (19,238 breaks and 38,505 unused
open clocks in its window). With TXE_N low on exactly half of the clocks, no writer can
pass 200.006 MB/s at 100.003 MHz, and the clocks lost per block of 512 and the packet
framing leave 198.79 MB/s.

## Earlier runs

The first run of the live case (commit 09cec5a) used the host open 5 clocks in 16, the
setting now kept as `live_readout_r8_short_bursts`. It reached 74.85 MB/s over 3.08 ms.
A register reply at 748.6 µs took longer than the host's 200 µs wait, because a
4,096-word packet takes 218 µs at 3 words in 16 clocks, and the run then ended at its
6 ms time limit with 6 of 8 records received. The case now waits 400 µs
(`+usb_reply_timeout_ns`) and gives its records 6 ms to drain. In the same run
`readout_after_stop` stopped at once, because 2^21 stimulus words exceed the converter
model's 2^20, and it runs on 2^20 words since commit 5ee447b.

| run | commit | live readout | readout after the stop |
|---|---|---|---|
| first run, host 5 in 16 | 09cec5a | 74.85 MB/s, reply time-out | stimulus too long, not simulated |
| single cases, host 320 in 1,024 | 3c9c9c0, 5ee447b | 123.74 MB/s, pass | 197.75 MB/s, miss |
| `make tb-rates` | ab63704 | 123.74 MB/s, pass (host 5 in 16: 74.84 MB/s, miss) | 197.75 MB/s, miss (half open: 198.79 MB/s, miss) |

## Not checked

- Only R = 8, one stimulus (the two-tone input) and one host seed were run.
- The host patterns and the bridge model's random stalls (10 % a clock, 2 to 9 clocks
  long) are assumed and have not been compared with a data sheet.
- The write FIFO's peak level was not measured. No overflow rests on the status flags
  and on the records.
- At scale 1 the SDRAM model's 64 ms refresh window never closes in these runs, so
  refresh is checked as the longest gap between refreshes, from the first mode register
  set to the end of the window.
- The test of the checker (`tests/tb/test_rates.py`, in `make tb-selftest`) shows every
  limit failing on a synthetic log. No simulation with a planted slow bridge was run.
