# Commit be31e2b, release run: seeds 2 and 4 met, the committed seed 1 missed clk_mem

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit be31e2b from a clean build folder
(37 minutes). The netlist has the SYNC probe request masked by its answer, the cascade's
output tick and the overrange marks cleared at every output instant, and the overrange tags
counted only with all four slices valid. `placement.png` is seed 4 (colours as in
`runs/2026-12-22-b-release`).

```
committed seed met: no, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 53,168 | 83,640 (64 %) |
| flip-flops | 51,978 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 101.71 | 103.50 | **99.57** | 109.47 |
| clk_mem | 125 | **119.80** | 150.85 | 139.28 | 135.15 |
| clk_usb | 100 | 123.66 | 137.23 | 132.38 | 126.73 |
| clk_slice[0..3] | 100 | 146.26 to 170.97 | 149.45 to 175.13 | 164.53 to 176.12 | 146.89 to 174.19 |
| router1 time, s | | 725 | 1,453 | 566 | 697 |

On seeds 2 and 4 all nine checks of the summary are met: no hold violation, every crossing
within its bound (worst 6.72 and 7.14 ns against 8 ns), the usb_clk toggle in 1.06 and
1.05 ns against 8 ns, and the bridge clock phase in -1.25 to -0.75 and -1.24 to -0.75 ns
against -1.70 to -0.30 ns with 38, 34 and 36 registers in I/O cells. Seeds 1 and 3 have no
summary, because nextpnr exits with an error on a missed clock.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_mem | 8.35 | 1.02 / 7.32 | 1 | `rst_mem_acquisition` | reset of `readout_fifo.wr_reset.stage` |
| 3 | clk_dsp | 10.04 | 1.50 / 8.54 | 5 | `fabric` decoded unit index | enable of `fabric.bus_rdata` |
| 2 | clk_dsp | 9.66 | 1.30 / 8.37 | 4 | `capture.fault_slices` | `dsp.correction.swap_load` |
| 4 | clk_dsp | 9.14 | 1.93 / 7.21 | 7 | `housekeeping_bus.rb_addr` | enable of `housekeeping.reset_timer` |
| 4 | clk_mem | 7.40 | 1.51 / 5.89 | 5 | `memory.reader` word count | enable in `reader.next_words` |

```
ERROR: Max frequency for clock              '$glbnet$clk_mem': 119.80 MHz (FAIL at 125.00 MHz)   (seed 1)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 99.57 MHz (FAIL at 100.00 MHz)    (seed 3)
Info: Max frequency for clock              '$glbnet$clk_dsp': 109.47 MHz (PASS at 100.00 MHz)    (seed 4)
```

## Cause and fix

Seed 1 is limited by the memory reset, not by logic. `rst_mem_acquisition`, placed beside
the record engine at (98,40), drives the readout FIFO's write-side reset bridge at (9,13)
through the OR with the USB reset, a net of 4.70 ns and one of 2.62 ns. The bridge's first
stage is set asynchronously, but nextpnr times its set input as a path of clk_mem. The
readout FIFO's write side now takes its own copy of the memory reset from the top level,
set and released with the other copies (commit 7491408), which the next run lays out.

Seed 3 misses by 0.04 ns on the register-bus fabric, from its decoded unit index through
the unit-down select to the enable of the read data, over cells placed up to 34 rows apart.
The record engine and the capture changes of this commit are not on any failing path. The
margin of clk_dsp stays thin (known issue T1).

## Not run

Seeds 1 and 3 have no summary, placement picture or crossing table. The sign-off cases
were run on this commit (short set 20 passed, long set 45 passed, rate cases 4 passed and
`readout_half_open` a listed miss, coverage 94.0 %), and again on commit 7491408, whose
figures the README gives.
