Correction and cascade
======================

The DSP block takes the four looked-up slice streams, merges them into eight samples a
clock, corrects each slice with its own 7-tap FIR and decimates the corrected stream by
R = 2^L (L = 3 to 12). It runs entirely on the DSP clock. The arithmetic is the one given
in the data path chapter, and the RTL matches the model sample for sample.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 46

   * - Unit
     - Multipliers
     - Block RAMs
     - Function
   * - Merge
     - 0
     - 0
     - Two register stages on every lane from the capture side, then
       x = corr - 32768 - OFFSET_s.
   * - Slice correction FIR, four
     - 14 each
     - 0
     - Lanes s and s+4 of each clock, seven taps over x[n-3] to x[n+3].
   * - Stage 1 (HBA)
     - 12
     - 0
     - Eight inputs to four outputs a clock.
   * - Stage 2 (HBB)
     - 10
     - 0
     - Four inputs to two outputs a clock.
   * - Stage 3 (HBB)
     - 5
     - 0
     - Two inputs to one output a clock, used when R is 16 or more.
   * - Half-band engine
     - 14
     - 20
     - Stage 3 (HBC) when R is 8, otherwise stages 4 to L.

Every multiplier is a MULT18X18D with its input, pipeline and output registers in use, so
a product appears three clocks after its operands. The symmetric pre-adds are 18-bit fabric
adders ahead of the multipliers, every adder tree level is registered, and the rounding
constant enters the tree as one more term. The block uses 97 multipliers and 20 block
RAMs in all.

The engine holds one window per stage, the 2N newest odd and the N newest even input
samples of that stage with N = 14, packed into one 714-bit word. Stage 4 (or stage 3 at
R = 8) keeps its window in the fabric. Stages 5 to 12 keep theirs in a 714-bit wide block
RAM of eight words, which is read, shifted by one input pair and written back on each of
the stage's turns. Stage s has a turn every 2^(s-3) clocks, so a stage's write-back
always lands before its next read. A stage's input pairs wait in a queue of four samples.
An inner stage (HBB) uses five of the fourteen multipliers, and the last stage (HBC) all of
them.

Ports
-----

The block (``dsp_block``) runs on clk_dsp and is reset by rst_dsp.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Bits
     - Meaning
   * - lut_code
     - in
     - 128
     - Corrected codes of slice s at bits 32s+31:32s, word1 above word0.
   * - lut_valid
     - in
     - 4
     - One bit a slice. A merged clock is valid when all four are set.
   * - lut_ts
     - in
     - 64
     - Timestamp of lane 0 of the lut_code clock.
   * - fault
     - in
     - 4
     - Slice faults from capture, one bit a slice. Any bit holds the cascade in flush.
   * - realign
     - in
     - 1
     - One-clock pulse from capture when a REALIGN ends the numbering.
   * - y_data, y_valid, y_ts
     - out
     - 136, 1, 64
     - Corrected stream, lane i at bits 17i+16:17i, for the triggers and the stage CRC.
   * - flush
     - out
     - 1
     - Asserted on every clock of a flush.
   * - segment_open, segment_ts
     - out
     - 1, 64
     - The current segment and its first timestamp.
   * - run_start, run_ts
     - out
     - 1, 64
     - Pulse on the first valid merged clock after a flush or after an invalid clock, with
       that clock's timestamp, for the record engine.
   * - out_valid, out_data, out_index
     - out
     - 1, 16, 64
     - Valid cascade outputs, with j of timestamp j·R.
   * - correction_rb_*, cascade_rb_*
     - both
     - 
     - The two register ports.

Segments and flush
------------------

A segment is the stretch of stream between two flushes. It opens at the first valid
merged clock after a flush, and its first timestamp is kept in SEGMENT_TS. Every DSP clock
after that is a stream position, valid or not, and its timestamp is 8 above the one
before. A flush discards every sample in the block, including those in flight, so no
sample from before the flush is used after it.

A flush is caused by a reset of the DSP domain, a write of a new ratio, a write of 1 to
CONTROL bit 0, any slice fault, and a REALIGN that ends the numbering. A flush written
over the register bus takes effect two clocks after the write is acknowledged. The
cascade stays in flush for as long as a fault input is asserted, and for 16 clocks from
the clock after a realign pulse. The last samples of the old numbering reach the block
through the lookup up to 3 clocks after the pulse, and the new numbering starts more
than 500 clocks after it, because D is measured again first. A segment therefore never
holds samples of two numberings. The ratio in effect changes only at a flush, so the
engine's RAM addressing never changes under a live stream.

Each stage input queue starts on the first valid sample of the segment at that stage. A
sample of odd index is paired with an invalid even sample, so every stage keeps the
decimation phase given by the timestamp, and output j always has timestamp j·R. An
output is marked valid when every sample under its impulse response is valid. Outputs
that are not valid are never presented, so out_index can advance by more than one between
two valid outputs. Downstream of the block such a gap ends the segment as a flush does
(data path chapter, Validity and flush).

Each sample carries the low 20 bits of its timestamp through the block. The output index
is rebuilt from them and from the 64-bit timestamp of the y clock entering the cascade,
which is never more than 2^20 samples ahead of any output at any ratio.

Coefficient and offset swap
---------------------------

OFFSET and COEFFICIENT are the next set. Writes never change the active set, which the
merge and the FIR use. A write of 1 to SWAP bit 0 copies the next set of that slice
into the active set, and every sample of a segment is corrected with one set. The offset
and the coefficients of a slice are swapped together.

The clock of a write is the clock on which rb_sel and rb_we are sampled, one clock before
its acknowledge. A swap written no later than the clock on which the first valid input of
a segment (all four lut_valid bits set) is sampled applies to the whole of that segment.
The copy is made on the clock after the write, or one clock later when a flush has just
discarded a valid input, and in both cases before the segment's first input is merged.
A swap written later, or while a segment is open, is held, read back as SWAP bit 0, and
made at the next flush, so the segment keeps the old set. Because the segment opens only
when its first input reaches the merge output three clocks later, a swap written one or
two clocks after that input is held although no segment is open yet.

Latency
-------

The merge takes 3 clocks from lut_code to x and the correction FIR 9 clocks from x to
y. Output j needs y up to timestamp j·R + D_R, where D_R is the half-width of its
support given in the data path chapter. The table gives the clocks from the y clock
holding that sample to out_valid, as measured by the unit testbench. From stage 4 on
each stage waits for its turn, so at R of 16 and above the figure can differ between
segments by up to 2^(L-2) clocks. Where the testbench saw more than one value, the range
is given.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - R
     - Clocks
     - R
     - Clocks
   * - 8
     - 31
     - 256
     - 124 to 135
   * - 16
     - 45
     - 512
     - 137
   * - 32
     - 60
     - 1,024
     - 243
   * - 64
     - 73 to 75
     - 2,048
     - 474
   * - 128
     - 97
     - 4,096
     - 789

Placement
---------

The 85F has three rows of 52 multipliers (y = 10, 34 and 58). The block uses 97 of the
156, and without guidance the placer crowds them into one row and routing congests. The
floorplan in ``flow/ooc_dsp_floorplan.py`` puts slices 0 and 1 on the left halves of rows
10 and 58, slices 2 and 3 on the right halves, stages 1 to 3 on the left of row 34 and the
engine on the right of row 34 between the block RAM rows at y = 22 and 46. The slice
outputs cross to row 34 from one register to the next.

Registers that would otherwise reach several of these regions are replicated, so that
each region has its own copy. Every slice FIR keeps its own reset, its own active
coefficient set and the history samples that its taps use (19 - s samples for slice s).
The merge keeps its own active offsets, and a separate copy of the active set serves the
register readback. The swap strobe is registered one clock ahead from the cascade's next
flush and segment state and from a register that marks a valid clock in either input
register of the merge. Every copy loads on it, so a swap takes effect on the same samples
as described above. Each cascade stage and the engine keep their own flush
register. The cascade engine keeps its push registers and its queue flush and pop
registers once for each queue, and its window controls once for each block RAM. Each pair
queue keeps one read-pair bit for each consumer. Correction OFFSET and COEFFICIENT writes
go through a registered strobe, one for each register, with a copy of the write data for
each slice, and land in the next set a clock after the acknowledge. Their reads, errors
and acknowledge delay of 4 are those of the other correction registers.
``make dsp-ooc`` fails when synthesis has merged or dropped one of the block's
replicated registers.

``make dsp-ooc`` places each part out of context at 133 MHz, seed 1, with both nextpnr
placers, the whole block with the floorplan above. The table gives the routed figures of
commit cbe4fdc and of commit eb03369, which holds a swap on the merge valid flag. The seed 2
runs use the same netlist and command with ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Run
     - cbe4fdc
     - eb03369
   * - heap, seed 1
     - 156.2 MHz
     - 146.4 MHz
   * - static, seed 1
     - 151.8 MHz
     - 156.6 MHz
   * - heap, seed 2
     - 153.2 MHz
     - 159.8 MHz

The worst paths of all six runs end in the cascade engine, and none touches the correction
unit. The two heap runs of seed 1 end on the same engine queue path with 1.51 ns of logic,
and only its routing differs (4.90 and 5.33 ns).

Register bus ports
------------------

The block has two register ports. The correction port serves word addresses 0x002000 to
0x0023FF, and its rb_addr is the offset from 0x002000, so bits 9:8 select the slice. The
cascade port serves 0x003000 to 0x0030FF. Their acknowledge delays are listed with the
register-bus fabric in the host port section. Unmapped offsets complete with rb_err, and
writes to read-only registers are ignored.

Correction registers
--------------------

Word address 0x002000 + 0x100·s + offset, for slice s = 0 to 3. Fields are right-aligned
and unused bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - OFFSET
     - RW
     - 0
     - Next OFFSET_s, signed, bits 15:0.
   * - 0x01 to 0x07
     - COEFFICIENT[k]
     - RW
     - 0x10000 at 0x04, otherwise 0
     - Next C_s[k] for k = -3 to 3 at offsets 0x01 to 0x07, signed, bits 17:0.
   * - 0x08
     - SWAP
     - RW
     - 0
     - Write 1 to bit 0 to copy the next set into the active set. Bit 0 reads 1 while a
       swap waits for a flush.
   * - 0x10
     - ACTIVE_OFFSET
     - R
     - 0
     - OFFSET_s in use, bits 15:0.
   * - 0x11 to 0x17
     - ACTIVE_COEFFICIENT[k]
     - R
     - 0x10000 at 0x14, otherwise 0
     - C_s[k] in use, bits 17:0.

Cascade registers
-----------------

Word address 0x003000 + offset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - RATIO_LOG2
     - RW
     - 3
     - L = log2(R), 3 to 12. A write of a value other than the ratio in effect flushes
       the cascade. A value outside 3 to 12 completes with rb_err and is ignored.
   * - 0x01
     - CONTROL
     - W
     - 0
     - Write 1 to bit 0 to flush. Reads as zero.
   * - 0x02
     - STATUS
     - R
     - 0x300
     - Bit 0 segment open, bit 1 a fault input asserted, bit 2 engine queue overrun
       since the last flush, bits 11:8 the L in effect.
   * - 0x03
     - SEGMENT_TS_LOW
     - R
     - 0
     - First timestamp of the current segment, bits 31:0.
   * - 0x04
     - SEGMENT_TS_HIGH
     - R
     - 0
     - First timestamp of the current segment, bits 63:32.
   * - 0x05
     - FLUSH_COUNT
     - R
     - 0
     - Flushes since the DSP reset. A fault held over many clocks counts once, and so
       does a realign.

The engine queue overrun bit must never be set. It is there for production test.
