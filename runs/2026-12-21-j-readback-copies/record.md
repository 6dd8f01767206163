# Commit 1f63b0e on four seeds: every clock met on seeds 1, 3 and 4

Commit 1f63b0e gives the correction unit's register reads their own copy of each slice's
next and active sets and a two-step pick (four-clock answer). It was synthesized with
`flow/synth.sh` and placed and routed with `flow/run_pnr.sh` as `make pnr-diagnostic`
runs it, seeds 1 to 4 side by side, three threads each, DSP regions only, router1.
`placement.png` is seed 1.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 51,148 | 83,640 (61 %) |
| flip-flops | 50,376 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 108.26 | 97.30 | 104.12 | 104.57 |
| clk_mem | 125 | 147.04 | 146.76 | 149.59 | 148.92 |
| clk_usb | 100 | 112.73 | 121.34 | 125.41 | 108.73 |
| clk_slice[0..3] | 100 | 160.28 to 172.38 | 153.09 to 165.92 | 157.63 to 170.97 | 157.55 to 165.86 |
| router1 time, s | | 1,724 | 1,779 | 1,742 | 1,994 |

On every seed nextpnr reported no hold violation, every crossing is within its bound
(`scripts/cdc_bounds.py`, worst 6.01 to 6.96 ns), the usb_clk pin toggle into `clk_usb`
(X25) routed in 1.05 to 1.09 ns against 8 ns, the bridge clock phase lies in -1.27 to
-0.40 ns against the budget's -1.70 to -0.30 ns with 38, 34 and 36 I/O registers, and the
bitstreams pack. The machine ran seven test jobs beside the four seeds, so the router
times are longer than in earlier records.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 9.24 | 1.51 / 7.74 | 5 | `crcs.correction_stage.due` | `crcs.correction_stage.lane_clear` |
| 2 | clk_dsp | 10.28 | 1.72 / 8.57 | 6 | `acquisition.port_index` | `acquisition.record.mark_pair` |
| 3 | clk_dsp | 9.60 | 1.30 / 8.31 | 4 | `acquisition.stream_index` | enable of the record's pending word |
| 4 | clk_dsp | 9.56 | 1.72 / 7.85 | 6 | `acquisition.port_index` | `acquisition.record.mark_pair` |
| 4 | clk_usb | 9.20 | 1.82 / 7.38 | 6 | `host.bridge.release_next` | bridge data release (I/O) |
| 2 | clk_mem | 6.81 | 1.72 / 5.11 | 6 | `acquisition.memory.sdram.block_held` | `acquisition.memory.sdram.row_hit` |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 108.26 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 147.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 112.73 MHz (PASS at 100.00 MHz)
```

## Cause

The correction read pick no longer appears among the worst paths. The committed seed and
two of the other three meet every clock. clk_dsp is now set by the record engine's reads
of the output index (seeds 2 to 4) and by a stage CRC's lane clear (seed 1). Both end on
one long net from a register in another part of the unit: `port_index[1]` into the
64-way overrange mark select (4.9 to 5.9 ns), `stream_index[0]` into the pairing enables
(5.6 ns), and the window decision of the correction stage CRC into its lane-clear flags,
which sit with the message register (5.0 ns).

## Fix that followed

The record engine takes local copies of the index parity and of the mark select from the
index one and two clocks ahead (commit 2bb5365), each equal to the bit it replaces on
every clock, which the acquisition unit test checks.
