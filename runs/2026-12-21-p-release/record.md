# Commit ec1717c, release run: every clock met on all four seeds

`make -j4 pnr-seeds PNR_THREADS=3` was run on commit ec1717c from a clean build folder: the
release target, with no allow-fail option. It synthesized the image with `flow/synth.sh`,
placed and routed seeds 1 to 4 side by side with `flow/run_pnr.sh` (DSP regions only,
static placer, router1), and `scripts/pnr_release.py` then judged the four runs. The
netlist has the correction unit's local read copies, the record engine's index, parity
and down-flag copies, the emitted word chosen by the output branch alone, the stage CRC
first-window fix with the lane clear a clock later, the REALIGN flush, the suspect range
registers, the arming bound and the bridge writer that writes through stalls.
`placement.png` is seed 1: the DSP block red, capture green, acquisition yellow, stage
CRCs blue, triggers orange, host port purple, and the lookups in four light colours.

```
committed seed met: yes, other seeds met: 3 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 51,898 | 83,640 (62 %) |
| flip-flops | 51,036 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 104.29 | 100.22 | 100.68 | 110.44 |
| clk_mem | 125 | 146.95 | 147.65 | 149.12 | 142.55 |
| clk_usb | 100 | 115.65 | 114.60 | 116.06 | 120.12 |
| clk_slice[0..3] | 100 | 162.47 to 177.65 | 151.08 to 172.03 | 162.02 to 172.62 | 159.13 to 169.92 |
| router1 time, s | | 1,415 | 1,256 | 1,297 | 1,285 |

On every seed nextpnr reported no hold violation, every crossing is within its bound
(`scripts/cdc_bounds.py`, worst 5.92 to 7.15 ns), the usb_clk pin toggle into `clk_usb`
(X25) routed in 0.91 to 1.09 ns against 8 ns, the bridge clock phase lies in -1.25 to
-0.61 ns against the budget's -1.70 to -0.30 ns with 38, 34 and 36 I/O registers, and
the bitstreams pack.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 9.59 | 1.30 / 8.30 | 4 | `crcs.correction_stage.due` | enable of `trailing` |
| 2 | clk_dsp | 9.98 | 1.51 / 8.48 | 5 | `crcs.lookup_stage.due` | enable of `trailing` |
| 3 | clk_dsp | 9.93 | 1.51 / 8.45 | 5 | `crcs.capture_stage.due` | enable of `trailing` |
| 4 | clk_dsp | 9.06 | 1.51 / 7.55 | 5 | `crcs.bus_addr` | `crcs.rb_rdata` |
| 2 | clk_usb | 8.73 | 1.82 / 6.93 | 6 | `host.bridge.send_pointer` | bridge data release (I/O) |
| 4 | clk_mem | 7.01 | 1.51 / 5.51 | 5 | `acquisition.answer_crossing.dst_data` | enable in `acquisition.memory.reader` |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 104.29 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 146.95 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 115.65 MHz (PASS at 100.00 MHz)
```

## Cause

The record engine is off the worst paths: its emitted word no longer waits for the ring's
down flag, and the flag is registered beside the engine. clk_dsp is now set on seeds 1
to 3 by the full-rate stage CRCs' window decision into the enable of the `trailing`
register, which the lane clear change left on the decision clock, with 0.02 to 0.41 ns of
slack, and on seed 4 by the stage CRCs' register read pick (0.94 ns). clk_mem keeps 12 to 16 % of margin and clk_usb 13 to 17 %.

## Not run

The OOC runs of the units on this commit other than the acquisition manager (known
issues T4), and the rate runs (`make tb-rates`), whose last figures are from the bridge
writer's own branch (commit aa896a9, `runs/2026-12-21-m-bridge-writer`). The next fix,
should margin be wanted, is to register the `trailing` enable from the same decision
terms as the lane clear.
