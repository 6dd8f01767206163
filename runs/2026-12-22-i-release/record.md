# Commit 344cf13, release run: every check met on seeds 1, 2 and 3

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit 344cf13 from a clean build folder
(32 minutes). Against commit b432e10 (`runs/2026-12-22-h-segment-rule`) the record engine
keeps two segment starts, forms the re-arm point of a close at a gap a clock ahead and
decides that close apart from the end-of-record test, and the external trigger passes a
64-clock line. `placement.png` is seed 1 (colours as in `runs/2026-12-22-b-release`).

```
committed seed met: yes, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 54,185 | 83,640 (65 %) |
| flip-flops | 52,797 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 102.47 | 101.68 | 103.87 | **94.02** |
| clk_mem | 125 | 132.94 | 149.14 | 143.04 | 142.63 |
| clk_usb | 100 | 134.95 | 141.08 | 138.73 | 138.05 |
| clk_slice[0..3] | 100 | 159.46 to 176.74 | 154.08 to 170.30 | 149.01 to 168.95 | 150.90 to 174.03 |
| router1 time, s | | 1,074 | 1,020 | 1,092 | 1,002 |

On seeds 1, 2 and 3 all nine checks of the summary are met: nextpnr reported no hold
violation, every crossing is within its bound (worst 6.94, 7.32 and 6.17 ns against 8 ns),
the usb_clk toggle into `clk_usb` routed in 1.05, 1.06 and 1.06 ns against 8 ns, the bridge
clock phase lies in -1.30 to -0.78, -1.25 to -0.75 and -0.90 to -0.54 ns against -1.70 to
-0.30 ns with 38, 34 and 36 registers in I/O cells, and the bitstreams pack. Seed 4 missed
clk_dsp, so nextpnr exited with an error and it has no summary.

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 9.76 | 1.92 / 7.84 | `acquisition.stream_jump` | write offset of `record`, through `jump_rebases`, `take_output` and `emit` |
| 2 | clk_dsp | 9.84 | 1.92 / 7.92 | `acquisition.stream_index` | stop and length enables of `record` |
| 3 | clk_dsp | 9.63 | 1.92 / 7.71 | `acquisition.stream_index` | `record` |
| 4 | clk_dsp | 10.64 | 1.73 / 8.91 | `record` suspect walk state | address of the directory block RAM |
| 1 | clk_mem | 7.52 | 1.92 / 5.61 | `memory.reader` read request | `request_crossing` |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 102.47 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 132.94 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 134.95 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 94.02 MHz (FAIL at 100.00 MHz)   (seed 4)
```

## Cause

The re-arm sum of a close at a gap no longer limits any seed, and the path of the last
release's seed 4 from the gap flag into the trigger acceptance is gone, because the first
output after a gap left the acceptance's priority chain. The record engine still sets
clk_dsp on three seeds with a margin of 1.7 to 3.9 %, now from the output index and the gap
flag into the take and emit decisions and the region bookkeeping, with 7.7 to 7.9 ns of
routing. Seed 4 misses by 0.64 ns on the suspect walk's directory address, a path older
than this change that no run had shown before. Those two paths are the next fixes (known
issue T1). The mend adds about 1,000 logic cells and 800 flip-flops to the last release.

## Not run

Seed 4 has no summary, placement picture or crossing table. No out-of-context run of the
acquisition unit was made on this commit; the two made during the change (seeds 1 and 2 of
an earlier form) are not recorded as results.
