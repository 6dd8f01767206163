Linearity lookup and code histogram
===================================

Each slice has its own lookup and histogram unit on the DSP clock, between the capture
aligner and the merge. The lookup maps the 14-bit code of each sample to a 16-bit
corrected code with two fractional bits. The histogram counts either the raw or the
corrected codes of the slice, every sample of both lanes.

Lookup
------

The table is 16,384 entries of 16 bits in sixteen true dual-port block RAMs, one bit of
every entry in each. Port A looks up the earlier sample of the clock (word0) and port B
the later one (word1), so both are looked up at once. After configuration and after every
reset the table is the identity, entry c holding 4c, because the block RAMs are
initialized with those values in the bitstream. A reset does not restore the identity
once the host has written the table.

The marker and overrange bits pass the table unchanged and leave as lut_flags, aligned
with lut_code. The lookup takes HOLD from its own register, so for a HOLD lut_valid
falls four clocks before the first clock that capture marks invalid, and those four
clocks of valid samples are dropped as well. It rises with the first valid clock after
the hold. The unit takes 3 clocks from cap_word to lut_code.

The host reaches the table through port A, so an access is served only while the slice
is held (capture register HOLD set). A read or write while the path runs completes with
an error and leaves the table unchanged. An offset of 0x4000 or more in the window also
completes with an error. A table read returns the entry in bits 15:0 and zero above.

The lookup and the histogram each register the bus at their boundary and decode that
local copy. A table read is answered from the lookup output register (lut_code), a clock
after the block RAM output, so the read data need no route from the RAM to the bus. The
acknowledge delays are listed with the register-bus fabric in the host port section.

Word address 0x010000 + 0x4000·s + c, for slice s = 0 to 3 and code c = 0 to 16,383.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000 to 0x3FFF
     - TABLE
     - rw
     - 4c
     - Corrected code for code c in bits 15:0, with two fractional bits. Held slice only.

Histogram
---------

Each lane has 512 bins of 36 bits in one block RAM. A sample of value v is counted in bin
b = (v - BASE) >> SHIFT when v is at least BASE and b is below 512, so the bins are
2^SHIFT codes wide and cover BASE to BASE + 512·2^SHIFT - 1. Samples outside that range
are not counted. With the raw source v is the 14-bit code, and with the corrected source v
is the 16-bit table output, so BASE and SHIFT are in quarter codes there. A bin stops at
2^36 - 1, which a lane reaches after 687 s of one code at 100 MS/s.

The count runs in one of three modes. In free mode it runs from the start command to the
stop command, and COUNTER counts the samples taken in each lane. In sample mode it takes
exactly LIMIT samples of each lane and then freezes, and COUNTER counts down the samples
still to take. In tick mode it starts at the first tick after the start command and runs
for LIMIT tick periods, and COUNTER counts down the ticks. Only valid samples of the
selected source are counted, and the samples of a held slice are never counted.

The read-modify-write pipeline reads a bin, registers the block RAM output, adds one and
writes the bin back three clocks after the read. A bin read during those clocks would miss
up to three counts, so each stage between the read and the write forwards its count to a
later hit on the same bin, and every pattern of hits (A, A or A, B, A) is counted in full.

After a reset and on the clear command all bins are set to zero over 512 clocks. A start
command given with the clear command takes effect once the clear is done. A start command
during a clear is ignored. The bins can be read only while no count runs, no clear runs
and the pipeline is empty. A bin read at any other time completes with an error, so the
two words of a bin always belong together. Bin writes are ignored.

Word address 0x020000 + 0x1000·s + offset, for slice s = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 + 2b
     - BIN_LOW
     - r
     - 0
     - Lane 0 (word0) bin b, bits 31:0.
   * - 0x001 + 2b
     - BIN_HIGH
     - r
     - 0
     - Lane 0 bin b, bits 35:32 in bits 3:0.
   * - 0x400 + 2b, 0x401 + 2b
     - BIN_LOW, BIN_HIGH
     - r
     - 0
     - Lane 1 (word1) bin b, as for lane 0.
   * - 0x800
     - CONTROL
     - w
     - 0
     - Bit 0 start, bit 1 stop, bit 2 clear. Reads as zero.
   * - 0x801
     - CONFIG
     - rw
     - 0
     - Bit 0 source (0 raw code, 1 corrected code). Bits 5:4 mode (0 free, 1 samples,
       2 ticks). Bits 11:8 SHIFT.
   * - 0x802
     - BASE
     - rw
     - 0
     - First value of bin 0, bits 15:0.
   * - 0x803
     - LIMIT
     - rw
     - 0
     - Samples of each lane, or tick periods, to count in the limited modes.
   * - 0x804
     - STATUS
     - r
     - 0x4
     - Bit 0 counting, bit 1 done (frozen after the limit or a stop), bit 2 clearing,
       bit 3 waiting for the first tick.
   * - 0x805
     - COUNTER
     - r
     - 0
     - Samples taken (free mode), or samples or ticks still to count.

Timing
------

``make units-ooc`` synthesizes one lookup and histogram unit (``lookup_slice``) and places
and routes it out of context at 133 MHz, seed 1. It reached 141.2 MHz.
