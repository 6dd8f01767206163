Housekeeping, converter SPI and stage CRCs
==========================================

Housekeeping
------------

Housekeeping holds the design identity, the status of the clocks and slices, the software
resets, the timestamp preset, the tick period and the LEDs. A software reset request
starts 8 clocks after its write, so the write is acknowledged first, and is held for 16
clocks. A request for the DSP domain also resets housekeeping, so it ends as soon as the
DSP reset arrives. The host should expect no reply to that write.

The tick period is measured in DSP clocks between the last two ticks seen through the
tick synchronizer. The SYNC enable is in the capture registers.

Word address 0x000000 + offset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - r
     - 0xE11E5DEC
     - Design identity.
   * - 0x01
     - VERSION
     - r
     - 0x00010000
     - Major version in bits 31:16, minor in bits 15:0.
   * - 0x02
     - STATUS
     - r
     - (inputs)
     - Bit 0 ULC PLL locked, bit 1 URC PLL locked, bits 7:4 slice aligned, bits 11:8
       slice faulted (both a clock behind the capture unit), bit 12 memory domain ready,
       bit 13 USB domain ready.
   * - 0x03
     - RESET
     - rw
     - 0
     - Write 1 to request a reset: bits 3:0 slice 0 to 3, bit 4 memory, bit 5 USB,
       bit 6 DSP. Reads the requests still held. The bits clear themselves.
   * - 0x04
     - TS_PRESET_LOW
     - rw
     - 0
     - Bits 31:12 of TS_PRESET. Bits 11:0 read as zero.
   * - 0x05
     - TS_PRESET_HIGH
     - rw
     - 0
     - Bits 63:32 of TS_PRESET, the timestamp given to the first aligned marker after a
       DSP reset.
   * - 0x06
     - TICK_PERIOD
     - r
     - 0
     - DSP clocks between the last two ticks.
   * - 0x07
     - TICK_COUNT
     - r
     - 0
     - Ticks seen since reset, wrapping.
   * - 0x08
     - LED
     - rw
     - 0
     - Bits 3:0 drive led[3:0].
   * - 0x09
     - SCRATCH
     - rw
     - 0
     - Free for host use.

Converter SPI
-------------

Each side has its own 4-wire master for its two converters, so both sides can run at
once. A frame is 24 bits, sent most significant bit first: a read flag, a 15-bit
register address and 8 data bits. The master drives MOSI and the selects on the falling
edge of the serial clock and the converter samples on the rising edge (clock idle low).
MISO is sampled at the end of each high half, and a read returns the register in the
last 8 bits of the frame.

The serial clock is clk_dsp / (2·(DIVIDER + 1)), 10 MHz with the reset value. The select
falls one half period ahead of the first rising edge and rises one half period after the
last falling edge, and one more half period passes before the side is free again. Every
SPI pin is driven straight from a flop on the DSP clock, so the pins change only on the
edges of the divided clock.

Word address 0x000100 + offset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - DIVIDER
     - rw
     - 4
     - Half period of the serial clock minus one, in DSP clocks, bits 7:0. A write of 0
       sets 1.
   * - 0x01
     - STATUS
     - r
     - 0
     - Bit 0 side 0 busy, bit 1 side 1 busy.
   * - 0x02
     - TRANSFER
     - rw
     - 0
     - Write starts a transfer: bits 23:0 the frame, bits 25:24 the converter (0 and 1
       on side 0, 2 and 3 on side 1). A write while that side is busy completes with an
       error and is not queued. Reads the last frame started.
   * - 0x04
     - READ0
     - r
     - 0
     - Bits 23:0 the MISO bits of the last frame on side 0, register data in bits 7:0.
   * - 0x05
     - READ1
     - r
     - 0
     - As READ0, for side 1.

Stage CRCs
----------

Five signatures are kept: the capture output, the lookup output, the correction output,
the cascade output and the SDRAM write stream. Each is the CRC-32 defined in the data
path chapter, taken over one window of its stage's samples in time order, each sample
least significant bit first. The full-rate stages take the eight lanes of a clock in lane order
(slice s gives lanes s and s + 4), with 16-bit samples at capture and lookup and 17-bit
samples at the correction output. The cascade stage takes 16-bit outputs and the memory
stage 32-bit words.

A write of 1 to CONTROL bit 0 arms all five stages with CRC_START. A full-rate stage's
window opens at its first valid sample with timestamp CRC_START or later. The cascade
stage's window opens at the first output j with j·R at or after CRC_START, and the memory
stage's at the first word whose first output index j has j·R at or after CRC_START. These
two stages take R when they are armed and again when each window opens. An R taken
when a window opens applies to samples from the third clock after the window's first
sample on. Each window then
takes its stage's LENGTH valid samples (or words) and closes. Clocks without valid
samples are skipped. LENGTH values below 2 run over 2 samples at the full-rate stages,
and values below 1 over 1 sample at the other two. With CRC_PERIOD zero the stage then
stops.

With a nonzero CRC_PERIOD the starts are CRC_START + k·CRC_PERIOD. A window takes in
every start up to and including its first sample, and the next window opens at the first
valid sample at or after the next start. A start that falls inside a window is not lost.
At the cascade and memory stages it opens the next window at the first sample after the
window. A full-rate stage is busy until the end of the clock after the one that holds the
window's last sample, and a start that falls before that opens the next window at the
first valid sample after it. For example, a full-rate window over samples 100 to 119
followed by a start at 110 gives a next window that opens at sample 128.

The starts are followed at one period a clock, which keeps up with the stream for periods
of 8 full-rate samples or more. Shorter periods always leave a start waiting when a stage
comes free, so they give back-to-back windows. The stage must be armed before CRC_START
is reached, because the samples that went before the arm are never seen.

The result of a full-rate stage is ready 6 clocks after the clock that holds the last
sample of its window, and that of the other two stages 5 clocks after it. The inputs are
registered twice, once at the unit's boundary and once in the stage, so that the start
comparisons are made a clock ahead, and the full-rate stages take one more clock to move
the window's lanes. The CRC engine (``crc32_parallel``) adds one more clock in every
stage. With its DATA_PARTS parameter at n of 1 or more, the data part of the XOR tree is
registered in n slices of the data word and added to the state part a clock later, which
keeps the data tree out of the state feedback. The full-rate stages use 4 slices, the
cascade and memory stages 1. With DATA_PARTS at 0, as in the acquisition reader, the
engine has no such register. The window
count increments when the result is ready. A result is computed for each window, even
when windows close on every other clock, and RESULT holds the last one.

An arm, a disarm or a reset that reaches a full-rate stage in the clock in which a window
ends there, or in any of the three clocks after it, drops that window's result, which is
then neither counted nor kept in RESULT.

Each stage keeps its own copy of the reset, of the arm and disarm strobes and of
CRC_START, CRC_PERIOD and its LENGTH, all decoded from its own registered copy of the bus.
The acknowledge comes two clocks after rb_sel, and an arm or a disarm reaches the stages
with it. A write of CRC_START, CRC_PERIOD or LENGTH is decoded into a strobe first and
takes effect a clock after the acknowledge, before the next access can reach the unit. A
full-rate stage uses a new LENGTH from the clock after that. A read of
CRC_START or CRC_PERIOD returns the capture stage's copy, which always equals the others.
``make build/units/ooc/stage_crcs.txt`` places the unit (``stage_crcs``) out of context
at 133 MHz, seed 1, and reached 133.33 MHz. The same nextpnr command reached 143.27 MHz
with seed 2 and 140.96 MHz with seed 3.

Word address 0x000200 + offset. Stage n is 0 capture, 1 lookup, 2 correction, 3 cascade,
4 memory stream.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - w
     - 0
     - Bit 0 arm all stages (clears their window counts), bit 1 disarm all stages.
   * - 0x01, 0x02
     - CRC_START
     - rw
     - 0
     - Start timestamp in full-rate samples, low word first.
   * - 0x03
     - CRC_PERIOD
     - rw
     - 0
     - Re-arm period in full-rate samples, 0 for a single window.
   * - 0x08 + n
     - LENGTH
     - rw
     - 1024
     - Window length of stage n, in that stage's samples (memory stream: words).
   * - 0x10 + n
     - RESULT
     - r
     - 0
     - Signature of the last closed window of stage n.
   * - 0x18 + n
     - STATUS
     - r
     - 0
     - Bits 15:0 windows closed since arming, bit 16 armed, bit 17 window open.
