# Commit b432e10, first whole-image run of the segment rule: seeds 2 and 4 met

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit b432e10 from a clean build folder. The
commit is the first form of the record engine's segment rule (acquisition chapter, Record
engine): one segment start kept ahead of the output stream, the trigger pipeline no longer
emptied by the first output after a gap, and a close at a gap that re-arms 32 outputs
later. `placement.png` is seed 2 (colours as in `runs/2026-12-22-b-release`).

```
committed seed met: no, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 54,105 | 83,640 (65 %) |
| flip-flops | 52,669 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | **99.02** | 102.97 | **99.70** | 103.83 |
| clk_mem | 125 | 147.69 | 142.25 | 145.05 | 141.38 |
| clk_usb | 100 | 139.35 | 135.10 | 142.03 | 138.79 |
| router1 time, s | | 838 | 854 | 678 | 989 |

On seeds 2 and 4 every check of the summary is met. Seeds 1 and 3 missed clk_dsp, so
nextpnr exited with an error and they have no summary.

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 10.10 | 1.92 / 8.18 | `acquisition.stream_index` | `record.rearm_output`, through the index sum and the close decision in POST |
| 2 | clk_dsp | 9.71 | 1.92 / 7.80 | `acquisition.stream_index` | the same path |
| 3 | clk_dsp | 10.03 | 1.50 / 8.53 | `fabric` decoded unit index | enable of `fabric.bus_request` |
| 4 | clk_dsp | 9.63 | 3.51 / 6.12 | `triggers.combiner.a_event_ts` | `combiner.candidate_valid` |

```
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 99.02 MHz (FAIL at 100.00 MHz)   (seed 1)
Info: Max frequency for clock              '$glbnet$clk_dsp': 102.97 MHz (PASS at 100.00 MHz)   (seed 2)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 99.70 MHz (FAIL at 100.00 MHz)   (seed 3)
Info: Max frequency for clock              '$glbnet$clk_dsp': 103.83 MHz (PASS at 100.00 MHz)   (seed 4)
```

## Cause and fix

The close at a gap loaded the re-arm point from the output index plus 32 inside the POST
priority chain, behind the 64-bit comparison of the output index with the record's last
output, so the index port register reached `rearm_output` through a carry chain and five
levels of decision. The re-arm point is now summed a clock ahead from the index of the next
output, and the close at a gap is decided apart from the end-of-record test, which it can
never meet on the same clock. The path of the last release's seed 4, from the gap flag into
the trigger acceptance, no longer appears: the first output after a gap is out of the
acceptance's priority chain. Seed 3's path through the register-bus fabric is older than
this change (known issue T1).

## Not run

Seeds 1 and 3 have no summary, placement picture or crossing table. The commit was not
signed off, because the mend changed again after this run (two kept segment starts, the
64-clock external trigger line).
