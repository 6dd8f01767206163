# Commit e5ba1fd on four seeds: the read-field copies did not move clk_dsp

Commit e5ba1fd gives each slice of the correction unit its own kept copy of the read field
and a parallel pick. Its netlist is also the first with the capture check launches, the
capture FIFO reset during training, the memory reset work, the re-arm rule with the held
trigger, the exact overrange flag and the swap rule of the correction unit. It was
synthesized with `flow/synth.sh` and placed and routed with `flow/run_pnr.sh` as `make
pnr-diagnostic` runs it, seeds 1 to 4 side by side, three threads each, DSP regions only,
router1. `placement.png` is seed 2.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 51,442 | 83,640 (62 %) |
| flip-flops | 49,629 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 2 | seed 4 | commit 77d0e2b, seeds 1 to 4 |
|---|---|---|---|---|
| clk_dsp | 100 | 94.61 | 90.52 | 92.67, 91.35, 94.30, 96.81 |
| clk_mem | 125 | 149.57 | 127.62 | 140.41 to 145.58 |
| clk_usb | 100 | 124.19 | 111.82 | 110.31 to 122.74 |
| clk_slice[0..3] | 100 | 160.21 to 164.47 | 158.81 to 173.67 | 153.82 to 175.87 |
| router1 time, s | | 1,428 | 1,498 | 1,149 to 1,368 |

Seeds 1 and 3 had not finished routing when this record was written: after 1,842 s
seed 1 had 6,718 arcs left, and seed 3 had 62 arcs left after 1,809 s at about 200 s
for every thousand router iterations.

On seeds 2 and 4 nextpnr reported no hold violation, every crossing is within its bound
(`scripts/cdc_bounds.py`, worst 6.58 and 6.84 ns against 8 ns), the usb_clk pin toggle
into `clk_usb` (X25) routed in 1.06 ns against 8 ns, the bridge clock phase lies in -0.90
to -0.51 ns against the budget's -1.70 to -0.30 ns with 38, 34 and 36 I/O registers, and
the bitstreams pack.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 2 | clk_dsp | 10.57 | 2.14 / 8.45 | 8 | `dsp.correction.read_field[2]` | `dsp.correction.pick_word[1]` |
| 4 | clk_dsp | 11.05 | 2.35 / 8.73 | 9 | `dsp.correction.read_field[2]` | `dsp.correction.pick_word[2]` |
| 4 | clk_usb | 8.94 | 1.82 / 7.14 | 6 | `host.bridge.release_next` | bridge data release (I/O) |
| 4 | clk_mem | 7.84 | 1.72 / 6.13 | 6 | `acquisition.memory.sdram.row_hit` | `acquisition.memory.sdram.read_request` |

## Cause

The per-slice copies did not shorten the pick. The worst path still runs from a field
register through 8 or 9 LUT levels into a pick register, and on seed 2 it crosses slices
(the copy of slice 2 drives the pick of slice 1), so the copies were not kept apart in
synthesis. The 17-way pick is still a deep chain, with 8.5 to 8.7 ns of routing to the
coefficient registers at the filters. clk_mem and clk_usb keep their margin with the
larger netlist (51,442 logic cells against 49,085).

## Next fix

Keep the read path off the filters: a readback copy of each slice's next and active sets
placed with the read logic, loaded on the same write and swap strobes, so that the pick
reads only local registers, and one pick process per slice that synthesis cannot share.
Not run: the long top-level cases on this commit.
