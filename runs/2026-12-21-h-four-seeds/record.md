# Commit 77d0e2b on four seeds: clk_mem and clk_usb met on every seed, clk_dsp 91 to 97 MHz

Commit 77d0e2b (the correction unit's reads in three steps, DSP regions only) was
synthesized with `flow/synth.sh` and placed and routed with `flow/run_pnr.sh` for seeds 1
to 4 side by side, three threads each, static placer, router1, as `make pnr-diagnostic`
runs them (`--timing-allow-fail`, so that every seed writes its figures). `make pnr-seeds`
runs the same commands without that option and stops on the missed clock, so it was not
run separately. The netlist has the capture unit of commit 4ebbac1, the acquisition unit of
commit 4ea895f and the stage CRCs of commit 98d8279, but not yet the memory reset work or
the capture check launches. `placement.png` is seed 1.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 49,085 | 83,640 (59 %) |
| flip-flops | 48,813 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 92.67 | 91.35 | 94.30 | 96.81 |
| clk_mem | 125 | 143.68 | 140.41 | 144.07 | 145.58 |
| clk_usb | 100 | 110.31 | 112.79 | 115.69 | 122.74 |
| clk_slice[0..3] | 100 | 156.08 to 174.03 | 160.80 to 174.64 | 155.57 to 173.07 | 153.82 to 175.87 |
| router1 time, s | | 1,149 | 1,320 | 1,368 | 1,329 |

On every seed nextpnr reported no hold violation, every crossing is within its bound
(`scripts/cdc_bounds.py`, worst 5.53 to 6.38 ns against 8 ns), the usb_clk pin toggle
into `clk_usb` (X25) routed in 1.05 to 1.08 ns against 8 ns, the bridge clock phase at
the I/O registers lies in -1.30 to -0.65 ns against the budget's -1.70 to -0.30 ns, with
38 input, 34 output and 36 release registers in I/O cells, and the bitstream packs.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 10.79 | 2.14 / 8.66 | 8 | `dsp.correction.read_field` | `dsp.correction.pick_word[2]` |
| 4 | clk_dsp | 10.33 | 2.14 / 8.21 | 8 | `dsp.correction.read_field` | `dsp.correction.pick_word[2]` |
| 1 | clk_usb | 9.06 | 1.93 / 7.16 | 7 | `host.bridge.choice` | `host.bridge.chosen` |
| 1 | clk_mem | 6.96 | 1.72 / 5.25 | 6 | `acquisition.memory.sdram.token_level` | `acquisition.memory.sdram.command` |

```
Warning: Max frequency for clock              '$glbnet$clk_dsp': 92.67 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 143.68 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 110.31 MHz (PASS at 100.00 MHz)
```

## Cause

clk_mem now has 12 to 16 % of margin and clk_usb 10 to 23 %. clk_dsp is still set on all
four seeds by the correction unit's read answer. The three steps moved the worst path from
the address compare to the pick of the slice's word: one `read_field` register fed the
four slices' 17-way pick, which synthesis built as a priority chain of 8 levels, and the
registers it picks from sit at the filters, 8.2 to 8.8 ns of routing away.

## Fix that followed

Each slice gets its own kept copy of the field and a parallel pick (commit e5ba1fd), and
the four seeds are run again on that commit.
