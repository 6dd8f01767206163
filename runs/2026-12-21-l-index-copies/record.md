# Commit 7659f3d on four seeds: the index copies helped, the ring's down flag now limits

Commit 7659f3d adds the record engine's local copies of the index parity and of the
overrange mark select (commit 2bb5365) and the stage CRC first-window fix with its
registered write decode (commits 7402b26 and e6630d0) to commit 1f63b0e. It was
synthesized with `flow/synth.sh` and placed and routed with `flow/run_pnr.sh` as `make
pnr-diagnostic` runs it, seeds 1 to 4 side by side, three threads each, DSP regions
only, router1. `placement.png` is seed 1.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 51,208 | 83,640 (61 %) |
| flip-flops | 50,395 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 91.26 | 108.04 | 90.28 | 102.64 |
| clk_mem | 125 | 151.54 | 140.41 | 138.77 | 151.10 |
| clk_usb | 100 | 110.53 | 108.15 | 111.56 | 120.54 |
| clk_slice[0..3] | 100 | 160.95 to 172.24 | 159.67 to 172.62 | 158.93 to 164.26 | 153.75 to 171.67 |
| router1 time, s | | 1,506 | 1,317 | 1,726 | 1,612 |

On every seed nextpnr reported no hold violation, every crossing is within its bound
(`scripts/cdc_bounds.py`, worst 6.37 to 7.03 ns), the usb_clk pin toggle into `clk_usb`
(X25) routed in 1.05 to 1.08 ns against 8 ns, the bridge clock phase lies in -1.25 to
-0.61 ns against the budget's -1.70 to -0.30 ns, and the bitstreams pack.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 10.96 | 1.72 / 9.25 | 6 | `acquisition.ring` down flag | `acquisition.record.crc_mem_word` |
| 2 | clk_dsp | 9.26 | 1.51 / 7.76 | 5 | `crcs.correction_stage.due` | `crcs.correction_stage.lane_clear` |
| 3 | clk_dsp | 11.08 | 1.72 / 9.37 | 6 | `acquisition.ring` down flag | `acquisition.record.crc_mem_word` |
| 4 | clk_dsp | 9.74 | 1.72 / 8.04 | 6 | `acquisition.ring` down flag | `acquisition.record.crc_mem_word` |
| 2 | clk_usb | 9.25 | 1.82 / 7.43 | 6 | `host.bridge.release_next` | bridge data release (I/O) |

## Cause

The index reads of the record engine are gone from the worst paths, but the committed
seed now misses. On three seeds clk_dsp ends in the record engine's emitted word, from
the ring's down flag through its inverter and 2.55 ns across 30 rows to the emit
decision, which then crosses the unit twice more (1.71 and 2.94 ns) before the word's
register. The ring sits near the SDRAM banks and the record engine in the middle. Seed 2
is limited by the correction stage CRC's lane clear, as seed 1 was in the run before.

## Fix that followed

The ring keeps a second down flag with the same set and clear, which alone drives the
record engine (commit 666272d), and the stage CRC lane clear
is formed a clock later from registered decision terms (commit 41cbb75).
