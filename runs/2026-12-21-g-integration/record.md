# First round after the unit restructuring: DSP regions against a region per unit

The netlist joins, on commit 366c747, the acquisition timing work up to commit 4ea895f
(registered FIFO pops beside the block RAM enables), the capture reader of commit c2cf9ef
(read enable decided a clock ahead, slice and middle registered at both ends), the stage
CRCs of commit a8ef8f3 (no lane shifter) and the bridge of commit 01dc74b (enables in I/O
registers, PLL fed back from the `clk_usb` global). It was synthesized with
`flow/synth.sh` and placed and routed with `flow/run_pnr.sh` as a diagnostic run
(`--timing-allow-fail`), static placer, router1, three threads, in two floorplans: the
DSP block's regions only (`flow/ooc_dsp_floorplan.py`, seed 3) and a region per unit
(`flow/image_floorplan.py` with each correction filter on its own multiplier sites, seed
2). A third run, seed 1 with the first region-per-unit plan, was stopped during routing.
`placement.png` is seed 3.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 49,583 | 83,640 (59 %) |
| flip-flops | 48,610 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |
| synthesis LUT4 and CCU2C | 30,785 and 7,779 | |

| plan | seed | wire length after placement | router1 |
|---|---|---|---|
| DSP regions only | 3 | 488,359 | finished in 2,286 s |
| region per unit, filters apart | 2 | 535,921 | 19,869 arcs left after 4,258 s, stopped |
| region per unit, first form | 1 | 578,040 | 139,668 arcs left after 2,811 s, stopped |

Routed figures of seed 3 (MHz), against the last round (commit 10c9c73, seeds 1 and 3):

| clock | target | seed 3 | commit 10c9c73 |
|---|---|---|---|
| clk_dsp | 100 | 95.59 | 77.75, 79.67 |
| clk_mem | 125 | 128.35 (met) | 123.81, 125.63 |
| clk_usb | 100 | 116.70 (met) | 94.76, 95.63 |
| clk_slice[0..3] | 100 | 168.95 to 188.32 | 129.6 to 173.9 |

The usb_clk pin toggle into `clk_usb` (crossing X25) routed in 1.06 ns against 8 ns. The
bridge clock phase at the I/O registers is -1.08 to -0.65 ns over the corners, inside the
-1.70 to -0.30 ns that the bridge budget allows, with 38 input, 34 output and 36 release
registers in I/O cells. nextpnr reported no hold violation, every crossing is within its
bound (`scripts/cdc_bounds.py`, worst 6.48 ns against 8 ns), and the bitstream packs.

```
Info: Max frequency for clock                      'clk_usb': 116.70 MHz (PASS at 100.00 MHz)
Warning: Max frequency for clock              '$glbnet$clk_dsp': 95.59 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 128.35 MHz (PASS at 125.00 MHz)
```

| clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|
| clk_dsp | 10.46 | 2.29 / 8.19 | 7 | `correction_bus.rb_addr` | `dsp.correction.rb_err` (LSR) |
| clk_mem | 7.79 | 0.56 / 7.23 | 0 | `rst_mem_pins` | SDRAM data I/O register LSR |
| clk_usb | 8.57 | 1.82 / 6.76 | 6 | `host.bridge.send_pointer` | bridge data release (I/O) |

## Cause

The capture reader, the FIFO pops and the smaller stage CRC unit took the paths of the last
round out of the worst list: clk_mem and clk_usb now meet their targets, and clk_dsp rose
by 16 MHz. clk_dsp is now set by the correction unit's register read answer, a compare of
36 offsets feeding the error and read data registers, which the placer spreads towards the
four filters. The region-per-unit plan did worse on the same netlist: its wire length was
10 % higher, router1 was still ripping up arcs at twice the DSP-only run's time, and its
placer estimate of clk_dsp was 56.8 MHz against 77.4 MHz.

## Fix that followed

- The correction unit answers reads in three registered steps (commit d0027d1).
- `flow/run_pnr.sh` keeps the DSP regions only, and the region-per-unit plan stays
  available through `PNR_FLOORPLAN` (commit 77d0e2b).
- Release runs of four seeds on that commit.

Not checked in this round: the seed-to-seed spread of the DSP-only plan, and I/O timing
beyond the bridge phase.
