# Commit 80acc04, release run: every check met on seeds 1, 2 and 4

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit 80acc04 from a clean build folder,
with the repaired release scripts: each seed's summary counts all nine checks (clock nets
on globals, each clock timed at its stated rate, the PLL outputs from their dividers,
routed clocks, hold, crossings, the usb_clk toggle X25, the bridge clock phase and the
bridge I/O registers) in its verdict, is written only when they pass, and carries the hash
of the routed result that `scripts/pnr_release.py` compares with that of the crossing
table. The netlist has every record engine, directory, capture, histogram, combiner, stage
CRC, USB reset and bridge writer repair, with the combiner's input registers and the stage
CRC start and trailing-lane registers of the run before. `placement.png` is seed 1 (see
`legend.md` of the run for colours: DSP block red, acquisition green, capture yellow, stage
CRCs blue, triggers orange, host port purple).

```
committed seed met: yes, other seeds met: 2 of 3
```

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 53,307 | 83,640 (64 %) |
| flip-flops | 51,968 | 83,640 |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | 103.87 | 104.62 | 100.56 | 100.21 |
| clk_mem | 125 | 133.83 | 137.48 | **120.22** | 132.89 |
| clk_usb | 100 | 132.61 | 131.86 | 126.29 | 137.12 |
| clk_slice[0..3] | 100 | 152.67 to 178.32 | 153.54 to 175.22 | 137.32 to 182.85 | 143.66 to 178.35 |
| router1 time, s | | 866 | 841 | 937 | 963 |

On seeds 1, 2 and 4 nextpnr reported no hold violation, every crossing is within its
bound (worst 6.45, 6.73 and 7.45 ns against 8 ns), the usb_clk toggle into `clk_usb`
routed in 0.99, 1.05 and 0.89 ns against 8 ns, the bridge clock phase lies in -1.27 to
-0.76, -1.27 to -0.76 and -0.85 to -0.51 ns against -1.70 to -0.30 ns with 38, 34 and 36
registers in I/O cells, and the bitstreams pack. Seed 3 missed clk_mem, so nextpnr exited
with an error and it has no summary.

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 9.63 | 2.14 / 7.50 | 8 | `acquisition.write_fifo.wr_level` | enable in `acquisition.record.token_data` |
| 2 | clk_dsp | 9.56 | 1.72 / 7.85 | 6 | `acquisition.record.close_words` | enable of `close_words` |
| 4 | clk_dsp | 9.98 | 1.51 / 8.48 | 5 | `capture.fault_slices` | `dsp.correction.swap_load` |
| 3 | clk_mem | 8.32 | 1.50 / 6.82 | 5 | `acquisition.memory.reader.record_any` | carry chain of `reader.next_words` |
| 1 | clk_usb | 7.54 | 1.93 / 5.62 | 7 | `host.bridge.write_sent` | `host.bridge.edge_missed` |

```
Info: Max frequency for clock              '$glbnet$clk_dsp': 103.87 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_mem': 133.83 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                      'clk_usb': 132.61 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_mem': 120.22 MHz (FAIL at 125.00 MHz)   (seed 3)
```

## Cause

clk_dsp is no longer limited by the combiner or the stage CRCs. Its margin is 0.2 to 4.6
%, set by the record engine's token and close-count enables and by a slice fault's path
through the cascade's flush decision into the correction unit's coefficient swap. clk_mem
lost about 10 MHz against the release run of commit ec1717c (142.55 to 149.12 MHz). On
seed 3 it is set by a path inside the reader, from its registered record flag through the
CRC start and output word selects into the carry chain of its burst count, over cells up
to 17 columns apart. The repairs added the suspect walk's flag to the reader's room flag
and grew the unit, and the reader is spread further than before. Splitting that path with
a register is the next fix. The logic grew by 1,409 cells to 53,307.

## Not run

Seed 3 has no summary, placement picture or crossing table, because nextpnr exits with an
error on a missed clock. The out-of-context runs of the host port and capture on this
commit (known issues T10, T12).
