# Whole image routed, commit 61535a4: clk_dsp 75.5 to 79.7, clk_mem 110.2 to 117.7 MHz

The netlist of commit 61535a4 was synthesized with `flow/synth.sh` (hierarchy kept,
`synth_ecp5 -nowidelut -noflatten`) and placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F, CABGA554, speed grade 7: static placer, the DSP pre-place regions of
`flow/ooc_dsp_floorplan.py`, router1, `--timing-allow-fail`, seeds 3 and 1. Seed 1 ran
`flow/run_pnr.sh` as `make pnr-diagnostic` does, with two threads where make gives four;
seed 3 ran the same nextpnr options by hand without a thread option. Placement took about
25 minutes and routing 2,646 s (seed 3) and 1,937 s (seed 1). Both bitstreams pack with
ecppack. These are diagnostic runs, not release runs, because clocks are missed.

## Figures

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 57,049 | 83,640 (68 %) |
| flip-flops | 47,320 | 83,640 (57 %) |
| LUT4 (logic, carry, RAM) | 33,483, 19,470, 204 | |
| block RAMs (DP16KD) | 106 | 208 |
| multipliers (MULT18X18D) | 97 | 156 |
| IOLOGIC and SIOLOGIC | 65 and 68 | 224 and 141 |
| global clocks (DCCA) | 9 | 56 |

Resources are those of seed 3; seed 1 uses the same cells.

| clock | target MHz | seed 3 estimate | seed 3 routed | seed 1 estimate | seed 1 routed |
|---|---|---|---|---|---|
| clk_dsp | 100 | 55.48 | 75.47 | 62.07 | 79.69 |
| clk_mem | 125 | 84.40 | 110.17 | 84.90 | 117.72 |
| clk_usb | 100 | 60.09 | 88.57 | 69.59 | 100.70 |
| clk_slice[0..3] | 100 | 115.3 to 142.0 | 138.8 to 163.1 | 116.2 to 132.6 | 140.0 to 158.8 |
| usb_clk pin clock | 100 | 914.1 | 588.9 | 725.7 | 663.6 |

clk_dsp and clk_mem are missed on both seeds, clk_usb on seed 3 only. Worst path of each
missed clock on seed 3 (from `scripts/pnr_summary.py`):

| clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|
| clk_dsp | 13.25 | 2.41 / 10.84 | 12 | capture slice 0 FIFO `rd_level` | slice 0 reader enable |
| clk_usb | 11.29 | 1.60 / 9.69 | 4 | readout FIFO read-side reset | readout FIFO block RAM `CEB` |
| clk_mem | 9.08 | 1.93 / 7.16 | 7 | readout FIFO write-side reset | SDRAM reader request |

On seed 1 the clk_dsp worst path runs from the correction unit's register-bus stage into
the unit's error flag (12.55 ns, 8 levels), the clk_usb one from the readout FIFO level
to its block RAM enable (9.93 ns) and the clk_mem one again from the readout FIFO
write-side reset (8.49 ns). On both seeds every clock crossing is within its bound
(`scripts/cdc_bounds.py`, 16 crossings, largest 7.99 ns from slice clock 3 to clk_dsp
against 10 ns), and nextpnr reported no hold violation.
Every promoted clock except the bridge PLL feedback is on a global, clk_dsp on global 7.

## Cause

This is the first routed run. Three changes made it possible. clk_dsp now has a global
(the bridge pin clock no longer takes the last fabric-driving global). The hierarchy is kept
in synthesis, so registers of different units are no longer merged. Router1 replaced
router2: on the same netlist router2 seeds 1 and 2 reached 5,104 and 2,695 overused wires
(iterations 17 and 20) and then rose again to 6,231 and 6,042, with the same figures
under relaxed clock targets as far as that trial ran.

Routing is 75 to 85 % of every worst path, and most units are spread over the die (the
stage CRCs in yellow, the acquisition record engine and the cascade in the picture). The
placer estimates are pessimistic for long nets: a 46-tile net that the placer costs at
about 4.8 ns routed in 2.7 ns.

## What the next run must fix

- The capture reader and FIFO level logic (12 levels): slice outputs registered and the
  reader's level compares formed a clock ahead; out of context capture clk_dsp went from
  102.7 to 114.4 MHz after this run's netlist.
- Resets of the readout FIFO driving block RAM enables across the die, in clk_usb and
  clk_mem: register or locally replicate the FIFO-side resets.
- Unit regions for the whole image, the stage-CRC stages next to their streams, and a
  second register-bus stage toward far units.
- Then a release run of four seeds without `--timing-allow-fail`.

Not checked in this run: I/O timing against the interface budgets, the bridge PLL phase
(its feedback is on general routing), gate-level simulation of the netlist.
