# Second timing round, commit a90f60e: clk_mem met on one seed, clk_dsp 79.6 to 83.1 MHz

The netlist of commit a90f60e (capture outputs registered, CRC-32 tree split, engine
copies, acquisition look-ahead flags) was synthesized with `flow/synth.sh` and placed
and routed with `flow/run_pnr.sh` as `make pnr-diagnostic` runs it (static placer, DSP
pre-place regions, router1, `--timing-allow-fail`), seeds 1 and 3, two threads each.
Routing took 1,692 s and 2,427 s. Both bitstreams pack with ecppack. `placement.png` is
seed 3.

## Figures

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 56,834 | 83,640 (68 %) |
| flip-flops | 49,075 | 83,640 (59 %) |
| block RAMs, multipliers | 106, 97 | 208, 156 |
| IOLOGIC and SIOLOGIC | 65 and 68 | 224 and 141 |

| clock | target MHz | seed 1 | seed 3 | commit 61535a4, seeds 1 and 3 |
|---|---|---|---|---|
| clk_dsp | 100 | 79.64 | 83.13 | 79.69, 75.47 |
| clk_mem | 125 | 123.87 | 126.49 (met) | 117.72, 110.17 |
| clk_usb | 100 | 102.35 (met) | 93.36 | 100.70, 88.57 |
| clk_slice[0..3] | 100 | 133.6 to 175.0 | 144.5 to 178.1 | 138.8 to 163.1 |

Worst path of each missed clock:

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 12.56 | 2.47 / 10.08 | 13 | capture slice 0 FIFO level | slice 0 reader enables |
| 1 | clk_mem | 8.07 | 1.51 / 6.57 | 5 | acquisition answer crossing | SDRAM reader |
| 3 | clk_dsp | 12.03 | 2.41 / 9.63 | 12 | capture slice 0 FIFO level | slice 0 reader enables |
| 3 | clk_usb | 10.71 | 1.60 / 9.13 | 4 | readout FIFO read-side reset | readout FIFO block RAM `CEB` |

Every clock crossing is within its bound on both seeds (largest 6.97 ns, clk_dsp to
clk_mem, against 8 ns). nextpnr reported no hold violation.

## Cause

The second round gained 4 to 8 MHz on clk_dsp, 6 to 16 MHz on clk_mem and 2 to 5 MHz on
clk_usb over commit 61535a4, seed for seed. clk_dsp is now set on both seeds by the
capture slice reader: the FIFO level compare in the FILL state and the hold decision drive
the FIFO read enable, which fans out to the head registers (3 ns of one net). The clk_usb
miss on seed 3 is the readout FIFO's read-side reset bridge reaching the block RAM enable
through the both-sides-up flag, as on commit 61535a4.

## What the next run must fix

- The capture reader: decide the FIFO read a clock ahead (the FILL compare and the hold
  condition registered), and give the head registers their own copy of the read enable.
- The dual-clock FIFO flags, registered next to their users in commit 10c9c73, which was
  not yet routed when this record was written.
- The acquisition answer crossing into the SDRAM reader on clk_mem.

Not checked: I/O timing against the interface budgets, the bridge PLL phase, release runs
without `--timing-allow-fail`.
