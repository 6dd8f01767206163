# Commit a8d9e38, release run: clk_dsp missed on every seed

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit a8d9e38 from a clean build folder,
beside the sign-off simulations and the out-of-context runs of the acquisition unit, so
the router took about twice its usual time. Against the release of commit 4dc46bd
(`runs/2026-12-23-b-release`) the record engine keeps the segment before the latest end,
judges the triggers of it that come later against it, places the next segment's words
after the words before an end, withdraws records of triggers that lie beyond an end, and
the external trigger keeps the numbering of each edge. `placement.png` is seed 3, made
with `scripts/placement_png.py` from its routed netlist (acquisition red, DSP green,
capture yellow, stage CRCs blue, triggers orange, host purple).

```
committed seed met: no, other seeds met: 0 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 58,309 | 83,640 (69 %) |
| flip-flops | 55,290 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | **83.16** | **81.67** | **78.33** | **84.70** |
| clk_mem | 125 | 136.05 | 138.05 | 142.33 | 146.31 |
| clk_usb | 100 | 135.35 | 144.47 | 138.54 | 150.51 |
| clk_slice[0..3] | 100 | 128.16 to 171.59 | 132.15 to 182.12 | 129.99 to 173.76 | 125.11 to 166.22 |
| router1 time, s | | 4,099 | 2,824 | 1,977 | 3,689 |

```
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 78.33 MHz (FAIL at 100.00 MHz)   (seed 3)
Info: Max frequency for clock              '$glbnet$clk_mem': 142.33 MHz (PASS at 125.00 MHz)   (seed 3)
Info: Max frequency for clock                      'clk_usb': 138.54 MHz (PASS at 100.00 MHz)   (seed 3)
```

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 12.03 | 1.92 / 10.11 | `record.ring_up` | the same endpoint group |
| 2 | clk_dsp | 12.25 | 1.92 / 10.33 | `record.ring_up` | the same endpoint group |
| 3 | clk_dsp | 12.77 | 2.01 / 10.76 | `record.ring_up` (4.49 ns of routing) | through the state, the withdrawal test and the end test of the output stream into the enable of the segment's first output, `segment_first` |
| 4 | clk_dsp | 11.81 | 1.92 / 9.89 | `record.ring_up` | the same endpoint group |

## Cause

The change adds about 3,800 logic cells and 2,300 flip-flops to the release of commit
4dc46bd, most of them in the record engine, and its decisions now hang on the ring's down
flag, the state and the handled flush in more places. Out of context the engine alone
reaches 110.45 to 121.83 MHz (121.74 to 130.06 MHz before the change), and the whole image
loses much more than the usual margin of a third on the paths that start at the down flag,
whose register sits far from the engine. The worst path of seed 3 is a decision of that
kind, and clk_dsp misses by about 22 % (known issue T1). A copy of the down flag beside each
group of its loads, and the decisions that still use it and the state in the same clock
as the end of a segment, are the next things to change.

## Not run

No seed met clk_dsp, so nextpnr exited with an error on every seed and none has a
summary, crossing table or bitstream; the other clocks' figures above are nextpnr's own.
Hold and crossings were not checked by the summary for this run. The placement picture
was made by hand from seed 3's routed netlist with the script that the summary step runs.
