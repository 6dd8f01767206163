# Commit 10c9c73, FIFO flags registered: clk_mem met on seed 3, clk_usb 94.8 to 95.6 MHz

The netlist of commit 10c9c73 (the dual-clock FIFO's both-sides-up flags registered next
to their users, otherwise as commit a90f60e) was synthesized with `flow/synth.sh` and
placed and routed with `flow/run_pnr.sh` as `make pnr-diagnostic` runs it, seeds 1 and 3,
two threads each. Routing took 1,840 s and 2,206 s. Both bitstreams pack. `placement.png`
is seed 3.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 56,818 | 83,640 (68 %) |
| flip-flops | 49,091 | 83,640 (59 %) |
| block RAMs, multipliers | 106, 97 | 208, 156 |

| clock | target MHz | seed 1 | seed 3 | commit a90f60e, seeds 1 and 3 |
|---|---|---|---|---|
| clk_dsp | 100 | 77.75 | 79.67 | 79.64, 83.13 |
| clk_mem | 125 | 123.81 | 125.63 (met) | 123.87, 126.49 |
| clk_usb | 100 | 94.76 | 95.63 | 102.35, 93.36 |
| clk_slice[0..3] | 100 | 129.6 to 168.7 | 129.8 to 173.9 | 133.6 to 178.1 |

| seed | clock | ns | logic / routing ns | levels | from | to |
|---|---|---|---|---|---|---|
| 1 | clk_dsp | 12.86 | 2.41 / 10.46 | 12 | capture slice 0 FIFO level | slice 0 reader |
| 3 | clk_dsp | 12.55 | 1.72 / 10.84 | 6 | capture delay-valid flag | slice 0 reader enable |
| 3 | clk_usb | 10.46 | 1.60 / 8.87 | 4 | readout FIFO read level | readout FIFO block RAM `CEB` |
| 1 | clk_mem | 8.08 | 2.23 / 5.87 | 7 | SDRAM token-empty flag | write FIFO block RAM `CEB` |

Every clock crossing is within its bound on both seeds, and nextpnr reported no hold
violation.

## Cause

The FIFO reset bridges no longer appear in any worst path, but the figures moved within
the spread between seeds rather than up: the readout FIFO's read decision now sets
clk_usb (level, empty, the acquisition manager's pop, then the block RAM enable, 3.2 ns of
it on the pop net), and the write FIFO's enable does the same on clk_mem. clk_dsp is set by
the capture slice reader's FIFO read enable on both seeds, 10.5 to 10.8 ns of routing.

## What the next run must fix

- The FIFO read enables: register the consumer's pop decision (acquisition readout and
  write FIFOs, capture slice FIFOs) so the block RAM enable and the pointer logic see a
  local flop, with the FIFO's first-word latency taken up by its consumer.
- The capture slice reader as in the record of commit a90f60e.
- A region per unit, then release runs.
