# Commit 7491408, release run: every check met on seeds 1, 2 and 3

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit 7491408 from a clean build folder
(25 minutes). Against commit be31e2b (`runs/2026-12-22-e-probe-gap-release`) the netlist
differs only in the readout FIFO's own copy of the memory reset. `placement.png` is seed 1
(colours as in `runs/2026-12-22-b-release`).

```
committed seed met: yes, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 53,198 | 83,640 (64 %) |
| flip-flops | 51,979 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 101.82 | 103.22 | 101.62 | **95.32** |
| clk_mem | 125 | 145.67 | 141.80 | 134.37 | 142.41 |
| clk_usb | 100 | 134.83 | 142.19 | 140.21 | 133.99 |
| clk_slice[0..3] | 100 | 139.37 to 176.83 | 161.60 to 175.93 | 161.50 to 173.91 | 162.44 to 178.09 |
| router1 time, s | | 658 | 592 | 640 | 639 |

On seeds 1, 2 and 3 all nine checks of the summary are met: nextpnr reported no hold
violation, every crossing is within its bound (worst 6.82, 7.10 and 6.12 ns against 8 ns),
the usb_clk toggle into `clk_usb` routed in 1.06, 0.91 and 1.08 ns against 8 ns, the bridge
clock phase lies in -1.24 to -0.75, -1.26 to -0.76 and -1.25 to -0.75 ns against -1.70 to
-0.30 ns with 38, 34 and 36 registers in I/O cells, and the bitstreams pack. Seed 4 missed
clk_dsp, so nextpnr exited with an error and it has no summary.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 9.82 | 1.51 / 8.31 | 5 | `fabric` decoded unit index | enable in `fabric.acknowledged` |
| 2 | clk_dsp | 9.69 | 1.30 / 8.40 | 4 | `capture.fault_slices` | `dsp.correction.swap_load` |
| 3 | clk_dsp | 9.84 | 1.30 / 8.55 | 4 | `capture.fault_slices` | `dsp.correction.swap_load` |
| 4 | clk_dsp | 10.49 | 1.92 / 8.57 | 8 | `acquisition.stream_jump` | `record` trigger acceptance, through `take_output` and `emit` |
| 1 | clk_mem | 6.86 | 1.72 / 5.16 | 6 | `memory.sdram` write plan | enable of the read request |
| 3 | clk_mem | 7.44 | 1.51 / 5.95 | 5 | `memory.reader` word count | enable in `reader.next_words` |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 101.82 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 145.67 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 134.83 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 95.32 MHz (FAIL at 100.00 MHz)   (seed 4)
```

## Cause

The memory reset no longer limits clk_mem: with the readout FIFO's own copy, seed 1 rises
from 119.80 to 145.67 MHz, and clk_mem lies at 134.37 to 145.67 MHz on all four seeds. The
reset copy changes no logic, and the other seeds moved as a new placement moves them. clk_dsp
keeps a margin of 1.6 to 3.2 % on the passing seeds, set by the slice fault's path through
the cascade's flush decision into the coefficient swap and by the register-bus fabric's
acknowledge enable, nets of 8.3 to 8.6 ns of routing. Seed 4 misses by 0.49 ns in the record
engine, from the gap flag of the first output after a HOLD gap through the take and emit
decisions into the trigger acceptance, over cells up to 24 columns apart. The gap flag is
older than the repairs of this release. That path and the fault-to-swap path are the
next fixes (known issue T1).

## Not run

Seed 4 has no summary, placement picture or crossing table. The out-of-context runs of the
acquisition unit and capture were made on the commits of their repairs, not on this one
(known issues T4, T10).
