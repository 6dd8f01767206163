# Commit 7be9fe7: a REALIGN that restarts the numbering flushes the cascade

A REALIGN given a tick after the numbering began left the cascade segment of the old
numbering open, so at R = 16 the cascade stage CRC of the new numbering never closed a
window. The new short case `late_realign` shows it. It waits until all four slices are
aligned, waits one tick (20 µs), reads FLUSH_COUNT, writes REALIGN, arms the stage CRCs
at TS_PRESET + 8,192, reads FLUSH_COUNT again once the slices are aligned, and compares
the capture, lookup, correction and cascade signatures with the model. Each run is
`run_cases.py --case late_realign` on a Verilator build of the named RTL.

| RTL | FLUSH_COUNT before, after | cascade stage CRC STATUS, RESULT | result |
|---|---|---|---|
| commit 1f63b0e | 1, 1 | 0x00010000 (armed, no window closed), 0x00000000 | fail |
| commit 7be9fe7 | 1, 2 | 0x00000001 (one window), 0xc5c1fa68 | pass |

The capture, lookup and correction signatures were the same in both runs and equal to
the model's.

## Cause and fix

The cascade flushed on a reset, a ratio write, the flush command and a slice fault.
After a REALIGN the capture unit stops the stream without a fault, so nothing flushed,
and the samples of the new numbering entered a segment whose timestamps belonged to the
old one. The capture unit now registers a one-clock `realign` pulse beside the last
valid clock of the old numbering. The cascade takes it into a flop and holds the flush
for 16 clocks, which covers the samples still in the lookup (3 clocks). The next
numbering starts more than 500 clocks later.

## Other runs on commit 7be9fe7

- `make tb-sim` (TB_JOBS=2): 20 passed, 0 failed, 711 s.
- `run_cases.py --case crc_repeat`: passes.
- `make dsp-test`, `make dsp-mutants` (nine mutants, the new one drops the realign from
  the flush), `make capture-unit-test capture-unit-mutant`, `make rtl-lint`,
  `make dsp-lint`: pass.
- `make rtl-synth rtl-pack`: packs, 51,191 TRELLIS_COMB and 50,382 TRELLIS_FF.
- `dsp_block` out of context (`block_heap.log` of `make dsp-ooc`, heap placer, seed 1,
  133 MHz): 153.96 MHz. The worst path runs from a slice's coefficient load strobe to the
  clock enable of its readback copy (0.67 ns logic, 5.83 ns routing) and touches neither
  the realign nor the flush.

Not run: the other `dsp-ooc` parts and seeds, and whole-image place and route. The path
from the capture unit's `realign` register to the cascade is therefore not timed.
`make dsp-test-icarus` fails with four copy errors at 5 µs ("merge offsets differ from
the active set"), on commit 1f63b0e as well.
