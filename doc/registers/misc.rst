Housekeeping, converter SPI and stage CRCs
==========================================

Housekeeping
------------

Housekeeping holds the design identity, the status of the clocks and slices, the software
resets, the timestamp preset, the tick period and the LEDs. A software reset request
starts 8 clocks after its write, so the write is acknowledged first, and is held for 16
clocks. A request for the DSP domain also resets housekeeping, so it ends as soon as the
DSP reset arrives. That write gets a write reply (0x81) with status 1, an error at
word 0, because the reset cuts its reply short.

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
     - Bit 0 ULC PLL locked, bit 1 URC PLL locked (both through a two-flop
       synchronizer), bits 7:4 slice aligned, bits 11:8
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

A write of 1 to CONTROL bit 0 arms all five stages. Each stage then takes CRC_START,
CRC_PERIOD and its LENGTH into its own registers and clears its window count, so writes
to those registers never change the windows of the current arm. The windows follow the
rule of the data path chapter (Stage CRCs). A full-rate stage compares the timestamp of
lane 0 of each clock with the next start and opens the window in the start's lane, or in
lane 0 when the start lies in an earlier clock. The cascade stage compares j·R of each
output, and the memory stage j·R of each word's first output, with the next start, where
R is taken from ``ratio_log2`` as it arrives with the sample, and a change of R is handled
as the data path chapter states. A write of 2 disarms all
stages. An arm or a disarm drops a window that is still open. The result of a window whose
last sample arrived before a disarm still lands, while an arm drops it.

The acknowledge comes two clocks after rb_sel. A register write lands, and an arm or a
disarm reaches the stages, in the clock of the acknowledge. A stage decides on a window
two clocks after the arm at the earliest, so a window that opens right after an arm uses
the new settings.

In production test the host compares the signature of every window with that of a good
board, so each window must see the same samples. The settings for that are:

* CRC_PERIOD is a multiple of the tick period in full-rate samples (16,000 for the
  20 µs tick of the testbench). The capture signature covers the marker bit, and the
  markers of tick and check launches fall at the same places in each tick period only
  while the tick is steady.
* CRC_PERIOD is a multiple of the test pattern's period.
* CRC_PERIOD is a multiple of R, and of 2·R when the SDRAM stream is compared, because
  each of its words holds two outputs.
* Every window ends, and its stage is free again, before the next start. At the
  cascade a window spans CRC_LENGTH·R full-rate samples.
* The stages are armed before CRC_START. A start that has passed at the arm opens its
  window on the next sample, at whatever phase the stream has.

For a signature that also agrees between boards, CRC_START is a common multiple of R and
the pattern's period, with the pattern's phase referred to the marker. Where the check
launches fall can depend on D, so the capture signature agrees between boards only where
D is the same.

A full-rate stage clears the lanes ahead of the window's first sample in its opening
clock. Its first value is the all-ones preset moved back over the cleared lanes, one of
eight constants. It also clears the lanes after the window's last sample in the closing
clock, and feeds them in as zeros. Those zeros are then taken back out of the signature,
one lane a clock, by the inverse of the CRC step over one lane of zero bits. This takes
up to seven clocks and is the reason that a full-rate stage waits eight clocks after a
window before it opens the next. RESULT and the window count change 8 to 15 clocks
after the clock in which the window's last sample is at the unit's input, and 6 clocks
after it at the cascade and memory stages.

The inputs are registered at the unit's boundary, and the settings write decode with
them, because the settings registers are placed near the stages that read them. The stages compare the starts a clock
ahead of the window decision. A full-rate stage registers the terms of its lane clear
(an opening in the start's clock, the window's end and the two lane masks) next to the
decision, and forms the clear flags from them a clock later in one LUT level, because the
flags sit with the message register across much of the die. The data and the window flags
are delayed with them. To keep the RESULT timing above, the undo register loads the
engine's next value in the clock that writes it. The CRC engine of every stage registers
the data part of its XOR tree (in 4 slices of the data word at the full-rate stages, in 1
at the others) and adds it to the state part a clock later, which keeps the data tree out
of the state feedback. The cascade and memory stages keep the start after the next one as well, so
that a window can open on the sample right after the previous window's last.

``make build/units/ooc/stage_crcs.txt`` places the unit (``stage_crcs``) out of context at
133 MHz, seed 1. The table gives it with the same nextpnr command on seeds 2 to 4. Seeds
1 to 3 of commit 1f63b0e repeat the figures of commit 98d8279. With the last-lane fix of
commit 7402b26 alone, every seed was limited by the settings write decode. At commit
41cbb75, with the lane clear decision registered, seeds 1 and 2 end in the read-back
multiplexer, seed 3 in the correction stage's start compare and seed 4 in the capture
stage's length register, none of them in a lane clear and none changed by that commit.
Commit afb39fc takes all four lookup valid bits into the lookup stage (an AND between the
unit's input register and the stage's own valid register). Its seed 2 ends in the lookup
stage's window decision into the enable of its trailing register, from the stage's valid
register on, and seed 4 in the capture stage's start compare. The whole image has not
been placed with these commits.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - afb39fc
     - 164.26 MHz
     - 153.42 MHz
     - 163.13 MHz
     - 151.29 MHz
   * - 41cbb75
     - 164.61 MHz
     - 158.73 MHz
     - 156.05 MHz
     - 160.44 MHz
   * - 1f63b0e
     - 159.74 MHz
     - 156.01 MHz
     - 166.92 MHz
     - 160.59 MHz
   * - 7402b26
     - 141.88 MHz
     - 158.20 MHz
     - 159.54 MHz
     - 153.26 MHz
   * - e6630d0
     - 157.88 MHz
     - 160.13 MHz
     - 163.75 MHz
     - 169.64 MHz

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
