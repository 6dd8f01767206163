# Commit 4dc46bd, release run: every check met on seeds 1, 2 and 4

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit 4dc46bd from a clean build folder
(40 minutes, beside simulations). Against the first run of the change
(`runs/2026-12-23-a-flush-end`, commit 7b4d06e) the record engine finds the end of a
record a clock ahead of the state decision and handles a flush 25 clocks late instead of
17. `placement.png` is seed 1 (colours as in `runs/2026-12-22-b-release`).

```
committed seed met: yes, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 54,477 | 83,640 (65 %) |
| flip-flops | 52,992 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 104.82 | 105.66 | **97.70** | 101.70 |
| clk_mem | 125 | 136.65 | 133.40 | 132.91 | 145.69 |
| clk_usb | 100 | 138.26 | 143.04 | 134.99 | 146.86 |
| clk_slice[0..3] | 100 | 142.73 to 183.65 | 144.57 to 173.28 | 140.73 to 178.03 | 148.61 to 169.32 |
| router1 time, s | | 884 | 1,075 | 1,107 | 831 |

On seeds 1, 2 and 4 all nine checks of the summary are met: nextpnr reported no hold
violation, every crossing is within its bound (closest 5.91, 6.39 and 6.34 ns against
8 ns, from clk_dsp to clk_mem), the usb_clk toggle into `clk_usb` routed in 1.06, 1.08 and
1.06 ns against 8 ns, the bridge clock phase lies in -1.33 to -0.80, -1.31 to -0.79 and
-1.07 to -0.64 ns against -1.70 to -0.30 ns with 38, 34 and 36 registers in I/O cells,
and the bitstreams pack. Seed 3 missed clk_dsp, so nextpnr exited with an error and it has
no summary.

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 9.55 | 1.93 / 7.62 | `record.ring_up` | the take and emit decision into the region bookkeeping |
| 2 | clk_dsp | 9.47 | 1.51 / 7.96 | `fabric.unit_index` | the register-bus fabric's acknowledge enable |
| 3 | clk_dsp | 10.25 | 1.72 / 8.53 | `record.ring_up` | the take and emit decision into the write offset's carry chain |
| 4 | clk_dsp | 9.83 | 1.30 / 8.53 | `crcs.bus_addr` | read data of the stage CRC registers |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 104.82 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 136.65 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 138.26 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 97.70 MHz (FAIL at 100.00 MHz)   (seed 3)
```

## Cause

The end-of-record compare that set seeds 1 and 3 of commit 7b4d06e is gone from every
seed's worst path. The record engine's take and emit decision into the region bookkeeping
remains the closest path on seeds 1 and 3, from the ring's down flag through the state,
with 7.6 to 8.5 ns of routing, and seed 3 misses on it by 0.25 ns (known issue T1). Seeds 2
and 4 are set by register-bus read paths. The change adds about 290 logic cells and 200
flip-flops to the release of commit 344cf13.

## Not run

Seed 3 has no summary, placement picture or crossing table. The acquisition unit's
out-of-context figures of the same RTL (commit 47f1b7f, seeds 1 to 3) are in known issue T4.
