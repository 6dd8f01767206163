# Commit aa896a9, rate runs: the bridge writer through a stall, readout after the stop passes

The four rate cases were run one at a time on commit aa896a9 (Verilator 5.046), with
`run_cases.py --case` on a `tb_top` built from that commit. Later commits up to cb162db change only the host port's
unit testbenches and the documents. Every figure is measured by `tests/tb/rates.py` from
the bridge model's acceptance log and the SDRAM model's command log, and is copied from
the case's `rates.txt`.

```
PASS readout_after_stop (1765 s)
listed miss now passes: readout_after_stop
MISS readout_half_open: ... (1591 s)
    readout 199.56 MB/s, at least 200 MB/s needed
PASS live_readout_r8_short_bursts (794 s)
listed miss now passes: live_readout_r8_short_bursts
PASS live_readout_r8 (662 s)
```

| case | host or bridge | commit ab63704 | commit aa896a9 | limit |
|---|---|---|---|---|
| readout_after_stop | random stalls, TXE_N low on 64.5 % (now 67.0 %) of clocks | 197.75 MB/s, miss | 242.72 MB/s, pass | 200 MB/s, 1 MB |
| readout_half_open | TXE_N open 512 of 1,024 clocks | 198.79 MB/s, miss | 199.56 MB/s, miss | 200 MB/s, 1 MB |
| live_readout_r8 | TXE_N open 320 of 1,024 clocks (125 MB/s) | 123.74 MB/s, pass | 124.54 MB/s over 2.78 ms, pass | 120 MB/s, 2 ms |
| live_readout_r8_short_bursts | TXE_N open 5 of 16 clocks (125 MB/s) | 74.84 MB/s, miss | 124.74 MB/s over 2.77 ms, pass | 120 MB/s, 2 ms |

## Cause and fix

On commit ab63704 the writer dropped WR_N while TXE_N was high and sampled TXE_N again
through its I/O register before it presented the next word, so the first two open clocks
after every stall went unused (1.94 on average over 41,264 breaks). From commit 58940d5
the writer keeps WR_N asserted through a stall and alternates the refused word with the
word held back behind it by the existing fabric gate, and it shifts that pattern by a
clock when the stall before was odd and longer than one clock (host port chapter, Bridge
cycles). Commit aa896a9 reads the replayed word from a copy of the transmit buffer, which
took the acceptance check out of the RAM address on the path to the data pins.

```
readout_after_stop: span_ns 4320340.390, breaks 40190, unused_open_clocks 27174,
  data_bytes 1048612, readout_mb_s 242.715, open_share 0.670, words_per_open_clock 0.906
readout_half_open:  span_ns 5254522.365, breaks 1091, unused_open_clocks 578,
  data_bytes 1048612, readout_mb_s 199.564, open_share 0.500, words_per_open_clock 0.998
live_readout_r8_short_bursts: window_ns 2772039.325, breaks 17322, unused_open_clocks 33,
  data_words 86444, readout_mb_s 124.737, offered_mb_s 125.008, sdram_write_mb_s 199.997,
  sdram_read_mb_s 125.759, refreshes 414, longest_refresh_gap_ns 7568.000
```

In the short-burst case every stall lasts 11 clocks, so after the first one the writer
expects an odd stall and writes the refused word on the first open clock. All eight records
equal the model's and ACQ_STATUS showed no fault.

The model raises TXE_N with a chance for each word taken, so the share of clocks with
TXE_N low rises with the rate, from 64.5 % to 67.0 %. In `readout_after_stop` a break now
costs 0.68 open clocks. `readout_half_open` cannot pass with any writer. From its first
record header to its last data word 262,235 words were accepted, 82 of them packet
framing, and at 100.003 MHz with TXE_N low on half of the clocks that leaves at most
199.94 MB/s of data (known issue B9).

## Out of context and unit tests

`make host-ooc` places the host port alone with both clocks at 133 MHz. Seeds 2 and 3 were
run with the same nextpnr command on the same netlist.

| clock | commit 1f63b0e, seeds 1, 2, 3 | commit aa896a9, seeds 1, 2, 3 |
|---|---|---|
| clk_usb | 134.75, 128.83, 133.73 MHz | 140.98, 137.12, 143.43 MHz |
| clk_dsp | 142.65, 144.07, 144.40 MHz | 139.37, 145.69, 144.45 MHz |

On commit aa896a9 the `clk_usb` path of seeds 1 and 2 runs from the reply FIFO's block RAM
output to its holding register, outside the writer. Commit 58940d5 without the buffer
copy gave 125.27 MHz on seed 1, on the path from the stall flag through the acceptance
check and the shared RAM address to a data pin. A transmit buffer of 16 entries, tried
without a commit, gave 132.82 MHz on seed 1 and was dropped (known issue F35).

`make host-test` (both testbenches), `make host-mutants` (14 planted faults, each
caught), `make host-lint`, `make rtl-lint` and `make tb-selftest` pass on commit cb162db,
and the 19 short top-level cases pass on the `tb_top` of commit aa896a9 (`run_cases.py
--set short -j 1`, 1,258 s).

## Not checked

- Only R = 8, one stimulus and one host seed were run.
- The host patterns and the bridge model's stalls are assumed, not taken from a data sheet.
- The whole image has not been placed and routed with this writer.
