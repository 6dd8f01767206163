# Whole image with the DSP floorplan, commit 935176b: routing did not converge

Commit 935176b synthesized with `flow/synth.sh` (Yosys `synth_ecp5 -nowidelut`) and
placed and routed with `flow/run_pnr.sh`: nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed
grade 7, static placer, the DSP pre-place regions of `flow/ooc_dsp_floorplan.py`, router2
on four threads, seeds 1 and 2 side by side. Both runs were stopped after about 90 minutes
of routing, because the overused-wire count had stopped falling and was rising again. No routed figures,
worst-path report or bitstream exist for this run. `placement.png` is the seed-1
placement from a separate `--no-route` run with the same netlist, seed and script.

## Figures

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 49,998 | 83,640 (59 %) |
| flip-flops | 36,411 | 83,640 |
| synthesis LUT4 and CCU2C | 29,820 and 8,191 | |
| block RAMs (DP16KD) | 106 | 208 |
| multipliers (MULT18X18D) | 97 | 156 |
| IOLOGIC and SIOLOGIC | 40 and 36 | 224 and 141 |

Placer estimates before routing (MHz; the routed figures do not exist):

| clock | target | seed 1 | seed 2 |
|---|---|---|---|
| clk_dsp | 100 | 39.40 | 43.42 |
| clk_mem | 125 | 89.19 | 103.41 |
| clk_usb | 100 | 62.51 | 63.07 |
| clk_slice[0..3] | 100 | 99.15 to 123.33 | 106.09 to 127.81 |
| usb_clk pin clock | 100 | 477.78 | 447.23 |

Router2 progress (overused wires):

| iteration | seed 1 | seed 2 |
|---|---|---|
| 2 | 46,067 | 45,629 |
| 7 | 13,760 | 12,439 |
| 12 | 11,689 | 9,130 |
| 17 | 15,184 | 11,064 |
| last (20, 23) | 18,962 | 19,060 |

Placed cells by unit (seed 1): dsp 20,828, crcs 14,089, capture 13,632, acquisition
13,466, triggers 8,019, top 5,115, host 2,671, lookups 1,616 to 1,972 each.

## Cause

The estimates point at logic that crosses the die rather than at the DSP block, which
reaches 150.9 to 160.5 MHz out of context with the same floorplan. In the picture the
stage CRCs (green) sit left of centre, between the capture units (yellow, bottom) and
the cascade (red, middle band), and they tap three 128- to 136-bit full-rate buses. Their
window control also missed timing out of context in this netlist (72.6 MHz). The clk_usb
estimate of 63 MHz against 102.6 MHz out of context suggests the readout path between
the acquisition manager (blue, top left) and the host port (cyan, top right). Congestion
grows once router2 starts ripping up around the floorplan regions. No path report could
be made, because nextpnr writes critical paths only after routing.

## What the next run must fix

- Take the stage CRC full-rate taps off the shared buses (register each tap next to its
  source and run the CRC engines there), and close the lane window control out of context
  at 133 MHz (99.9 MHz at commit f0a8882).
- Register the readout stream between the acquisition manager and the host port at both
  ends, and close the acquisition manager's memory clock (99 MHz out of context).
- Give the run a router2 congestion heat map (`--router2-heatmap`) and a placed-design
  timing report, so that the next decision rests on paths instead of estimates.
- Then run seeds 1 to 4 (`make pnr-seeds`) and record hold, crossing bounds
  (`scripts/cdc_bounds.py`) and the routed frequencies.

Not checked in this run: hold, crossing bounds, I/O timing, bitstream packing.
