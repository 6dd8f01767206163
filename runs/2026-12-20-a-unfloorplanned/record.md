# Whole image without a floorplan, stopped during routing

Two place-and-route attempts of the whole image, before the DSP block had a floorplan.
Neither finished routing, so no routed figures, placement picture or bitstream exist for
them. They are kept because they decided the next steps.

| | first attempt | second attempt |
|---|---|---|
| netlist | working tree at 15:20 (capture, DSP, lookup, triggers, CRCs, host, first acquisition RTL) | working tree at 16:50 (CRC engine as XOR trees, CRC start rule) |
| logic cells (TRELLIS_COMB) | not recorded | 50,044 of 83,640 (59%) |
| flip-flops | not recorded | 32,573 |
| block RAMs, multipliers | 104, 113 | 106, 97 |
| placer | static, seed 1 | static, seed 1 |
| router | router1, stopped after 65 min | router2 with 4 threads, stopped at iteration 4 (25,855 wires overused) |

Placer estimates before routing (MHz):

| clock | target | first attempt | second attempt |
|---|---|---|---|
| clk_dsp | 100 | 31.0 | 43.5 |
| clk_mem | 125 | 46.8 | 93.9 |
| clk_usb | 100 | 81.3 | 65.4 |
| slice clocks | 100 | 100.1 to 116.3 | 102.2 to 115.3 |

## Cause

The DSP-clock estimate was set by the stage-CRC window control: out of context that unit
reached 36 MHz at first and 49.9 MHz after the CRC engine was rewritten, against 33 MHz
of margin needed. The memory-clock figure of the first attempt came from the first
acquisition RTL (90 MHz out of context at the time). Routing congestion came mostly from
the DSP block: out of context, the same block did not route in 53 minutes with the
static placer and no floorplan, and routed with one.

## Fix that followed

- The stage-CRC window control decides window starts a clock ahead (lane stages 72.6
  MHz out of context, the serial stages still limit it).
- The DSP block gets a pre-place floorplan (flow/ooc_dsp_floorplan.py): slice filters on
  the outer multiplier rows, the cascade on the middle row.
- The acquisition manager's memory and record paths are being pipelined.

Not checked in these attempts: hold, crossing bounds, I/O timing.
