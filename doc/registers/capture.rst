Slice capture
=============

Each converter slice enters on a data clock pair and eight data pairs at 400 Mb/s. The
data clock drives an ECLKSYNCB at 200 MHz, and a CLKDIVF divides it to the 100 MHz slice
clock. Every data pair passes through a DELAYF and an IDDRX2F, which delivers four bits a
slice clock, oldest first. The fabric assembles two 16-bit words a slice clock from these
bits and writes them, word0 (earlier) in bits 15:0 and word1 in bits 31:16, into a
512-word dual-clock FIFO in one block RAM. On the DSP side a reader per slice takes one
FIFO word a clock, and the four readers are aligned by the converters' markers.

Training
--------

Training runs on the converter's test pattern (words alternating 0xB38F and 0x4C70), which
the host enables over SPI before it writes TRAIN. The sweep loads every lane delay to tap
0 and steps all eight lanes together through taps 0 to 127. At each tap the four bits of a
lane are held for 32 slice clocks and classified as one of the four rotations of the
lane's pattern, or as bad if they match none or change. A run is a sequence of taps with
one rotation. The eight lanes are measured together, and their run records are then judged
one lane a clock as the records rotate past a single judge. Each tap takes a clock of
compares and an eight-clock scan, and two more scans close the runs that reach tap 127 and
form the eye centres, which adds 128 × 9 + 16 = 1,168 slice clocks to a sweep. Each lane
is parked at the centre of its longest run. A run cut by the end of the range is assumed
to be one bit wide, and the lane is parked half a bit (50 taps) from its edge. After
parking, the rotation is measured again and stored.

The rotation selects the four bits of each lane from a window over two slice clocks, so
bit order and the pairing of words are fixed in the fabric, and the ALIGNWD inputs are
unused. Training fails when a lane has no run of 8 taps or more, or when its parked
rotation is not steady. The lane results survive a slice reset, so a slice whose clock
stops needs no new training. They are cleared by a DSP reset. The lane registers are
written once at the end of training and read without a synchronizer.

The capture FIFO is held in reset while the slice trains. The reader then refills it as
after a fault, and the slice rejoins at the next launch. Without the reset, the entries
left from the aligned stream would put every later marker after its clock.

The tap delay is assumed to be 25 ps, so a 2.5 ns bit is taken as 100 taps.

Alignment and numbering
-----------------------

SYNC is launched on both sides a fixed number of DSP clocks after a rising tick, when
SYNC_ENABLE is set, and is held high for 16 clocks. Once D is valid, SYNC is also launched
between ticks (check launches, described under Checks and faults), so that a marker slip
is seen within the required time whatever the tick period. The clock count of every
launch is recorded. The DSP clock count, which LAUNCH_COUNT and TICK_COUNT report and the external
trigger uses, starts counting one clock after the unit's DSP reset is released. Each
reader measures the clock on which a marker leaves its FIFO relative to that launch.

The alignment delay D is measured over a window that opens at the first launch after a DSP
reset or REALIGN at which all four slices are streaming. D is the latest marker arrival of
any slice over the window plus ALIGN_MARGIN clocks. Each slice keeps its own latest arrival, so the
largest need wins when several slices report on one clock, and the four are combined in
two steps of two registers each. D valid and D are set 6 DSP clocks after the window
closes, and the slices hold the permission to join 3 clocks after that. The launch after
the measuring one is used only when the tick period is more than about 522 DSP clocks.
From that launch on, every slice places its marker sample at slice sample position OFFSET
after lane s of clock c_launch + D. A reader that holds the marker early stops reading
until that clock. One that sees it later than that clock reports LATE and tries again at
the next launch. The first marker clock after D is measured gets timestamp TS_PRESET (low
12 bits zero) on lane 0, and from then on every DSP clock adds 8. D is kept until a DSP
reset or REALIGN, so a slice that rejoins keeps the numbering. When a REALIGN withdraws
the permission to join, each reader empties its FIFO and refills it as after training,
so D is measured from the same fill as after a DSP reset and a repeated REALIGN gives
the same D. A REALIGN that ends a running numbering also asserts the realign output for
one clock, together with the last valid clock of the old numbering, and the DSP block
flushes the cascade on it.

Every signal between a slice and the middle of the unit is registered at both ends. The
readers' outputs are registered in the slice and again in the middle, and the aligned
stream (cap_word, cap_valid, cap_ts), fault, fault_slices, good_ts and the launch marker
pair are formed from the second registers. The launch, REALIGN, the end of a monitor
window and HOLD pass through two matching registers, so these stages delay every one of
these outputs by two DSP clocks and change no value or timestamp. In the other direction,
leave (calibration or REALIGN), the permission to join, OFFSET, D and the tolerances are
sent from registers and registered again in the slice. The tick edge is registered a
clock ahead in the middle and again in each slice, so the slices' copies of the launch and
tick counts load on the same clock as LAUNCH_COUNT and TICK_COUNT. The permission to join
is withdrawn from the clock before a REALIGN until D valid has cleared, because a slice
sees it three clocks late.

Each reader decides its FIFO read a clock ahead, from its own registers and the next
values of its held inputs, and the read enable has one register for the block RAM port
and another for the head registers. A read is issued only when the FIFO level of the clock
before, less the read then in flight, guarantees an entry, so the FIFO takes every read
issued. The FIFO output passes a fetch register before the head, and the hold decision
looks no further ahead than that register, because the block RAM output is slow. While
aligned, a clock on which no entry is guaranteed is an underflow.

cap_valid is high on a clock when all four readers are aligned and no slice has HOLD set.
The launch clock count and the timestamp of the marker clock it produced are output as a
pair at that marker clock (launch_marker_count, launch_marker_ts). For any launch the
difference 8·c_launch − t_marker is the same while the numbering holds, which is what the
external trigger relies on.

Checks and faults
-----------------

An aligned slice is faulted by any of these checks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Clock monitor
     - Slice clocks counted over each 256-clock DSP window must be 256 ± CLOCK_TOLERANCE.
       The first window after a restart is not checked.
   * - FIFO level
     - The read level must stay within LEVEL_TOLERANCE of the level seen 7 clocks after
       joining. An empty FIFO while aligned is an underflow.
   * - Marker
     - A marker may appear only at its expected position, and must appear there at each
       launch. A displacement by one sample or more is a fault.

The checks of an aligned clock are registered, so the slice leaves the aligned stream two
clocks after the clock that failed, and good_ts does not cover the clock in between. A
fault asserts the slice reset at once, and the fault output rises three clocks after the
slice has left the stream. The clock monitor flags a stop within two
windows (5.12 µs) and the level check within a few clocks of a stop longer than the level
tolerance. The slice is held in reset until its clock has run for two windows at the
right count. The gearing is then restarted (ECLKSYNCB stopped, CLKDIVF reset and
released, ECLKSYNCB started, 16 DSP clocks each) and the reset is released. The reader
refills its FIFO and streams, and the slice rejoins at the next launch.

The lane rotations survive a slice reset, but a converter that restarts a bit period
early or late shifts every lane by one bit, and no marker then appears in bit 15 of its
words. The slice counts markers from launch to launch, and when it has streamed through
a whole period without one, it takes every lane one bit older than its rotation (up to a
whole slice clock, so no lane wraps), or back again. The setting crosses to the slice
clock through a two-flop synchronizer and is cleared by TRAIN and by a DSP reset. A word
phase change needs no search, because the reader aligns to the marker in either word.
While the input is held in overrange, a slice that is a bit off sees the overrange flag
in bit 15 and takes it for a marker, so the search stops until the input returns to the
range.

After a marker displacement, the slice rejoins only after a SYNC probe. The side's launch
delay is stepped by CAL_STEP taps to each side of its parked value for one launch each.
If the marker holds the position it had at the parked value, the slip was real and the
slice rejoins (FAULT bit 8). If the marker follows the step, SYNC sits in a converter's
window, which is recorded as a calibration fault (FAULT bit 6), and the slice rejoins as
well. The host should then calibrate that side again.

good_ts is the oldest of three timestamps: the last sample of the clock on which all
slices last passed a clock-monitor window, the last sample of the last aligned clock with
no fault, and the last sample of the clock on which the first slice passed the marker of
the latest launch at which all four passed. A slice that joins or rejoins does not pass
its first marker, because it was placed there, so good_ts moves again only at the
following launch. In normal operation good_ts trails the stream by up to one launch gap
(G below), and it does not move while the stream is broken.

Check launches
--------------

A marker is checked only at a launch, so the launch rate sets how late a one-sample slip
is seen. While D is valid, a check launch follows 130 DSP clocks after the previous
launch, tick or check, or D + 82 clocks after it when that is longer. Two launches are
always at least D + 82 clocks apart, because each reader holds only the target of the
latest launch and its marker must have been checked before the next launch moves that
target. The 82 clocks cover an OFFSET of up to 127 slice samples and the registers
between the launch and the check. A check launch is withheld while the next tick is due
within D + 86 clocks, taking the last interval between tick edges as the tick period, so
a steady tick is launched at its fixed delay. A tick that still comes less than D + 82
clocks after a check launch is launched D + 82 clocks after it. A check launch
counts as a launch for the marker check, D, numbering, the launch marker pair, the SYNC
probe, the calibration sweep and the bit phase search, but TICK_INTERVAL and TICK_OFFSET
are taken from the markers of tick launches only.

The worst case follows from the longest gap G between two launches. A check launch that
is withheld for a tick waits at most D + 86 clocks for it, and if the tick does not come,
the check launch follows two clocks after the tick was due, so

::

   G ≤ max(130, D + 82) + D + 88 clocks

A slip that comes after the marker of launch k has left the converter is seen by the
marker of launch k + 1. That marker is checked at its marker clock, D clocks after the
launch plus OFFSET/2, and the fault output rises 8 clocks later. The marker of launch k
leaves the converter after launch k, so the slip is flagged at most

::

   G + D + 8 + |OFFSET|/2 clocks

after it. With OFFSET within one sample this is 130 + 2·D + 97 clocks for D up to 48,
which is 3.2 µs at D = 48, and 3·D + 179 clocks above that. The required 10 µs
(1,000 clocks) therefore holds for any D up to 273 clocks. D is the SYNC path, the
converter latency, the FIFO fill and ALIGN_MARGIN together, and is 36 clocks in the unit
testbench. A larger D keeps every check but can flag a slip later than 10 µs.

SYNC calibration
----------------

Each side's SYNC leaves through an ODDRX1F and an output DELAYF, moved one tap at a time
and only while SYNC is low. CALIBRATE takes both slices of the written slice's side out of
the aligned stream (a SYNC probe in progress on that side is abandoned and runs again
afterwards), sets the delay to 0 and steps it by CAL_STEP taps up to 127. At each
setting the marker positions of both slices are recorded over CAL_TICKS launches. A setting
is stable when both slices reported a marker at every launch and the positions did not
change. Check launches count as launches here, so while D is valid a setting takes less
than CAL_TICKS tick periods. The delay is parked at the centre of the longest run of
stable settings with the same positions. If no setting is stable the previous delay is restored and
CALIBRATION_FAILED is set. The slices rejoin at the first launch at which their markers
reach their targets, so after a calibration that moves a side's markers later, its slices
report LATE at every launch until the host has written OFFSET to match. Markers may move
during the sweep without a fault.

The stable window of a side depends on where the two converters' sampling instants fall,
so after calibration the two sides can mark samples one slice sample apart. OFFSET corrects
that and is set by the host from the board's known SYNC timing.

Registers
---------

Slice s has its window at word address 0x001000 + 0x100·s. Registers from 0x20 on are
shared, and read the same from every window. SYNC_DELAY and CALIBRATE act on the side of
the slice whose window is written (slices 0 and 1 on side 0, 2 and 3 on side 1).
Unmapped offsets complete with an error. Reads, including those of the shared
registers, are answered two clocks after the request.

OFFSET reaches the reader through two registers and takes effect two DSP clocks after the
register holds the written value. HOLD, LEVEL_TOLERANCE and CLOCK_TOLERANCE are sampled
through two registers, and ALIGN_MARGIN, CAL_STEP and TS_PRESET (a housekeeping register)
through one, so each takes effect that many DSP clocks after the register holds the written
value.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - rw
     - 0
     - Bit 0 HOLD (path held, cap_valid low, lookup table writable), bits 15:8 OFFSET,
       signed, in slice samples.
   * - 0x01
     - COMMAND
     - w
     - 0
     - Write 1: bit 0 TRAIN, bit 1 CALIBRATE (side), bit 2 REALIGN (all slices, restarts
       numbering), bit 3 CLEAR (this slice's FAULT and FAULT_COUNT), bit 4 RESET (this
       slice, handled as a fault). Reads 0.
   * - 0x02
     - STATUS
     - r
     - 0
     - Bit 0 trained, 1 training, 2 training failed, 3 clock in range, 4 slice out of
       reset, 5 FIFO up on both sides, 6 streaming, 7 aligned, 8 SYNC probe pending,
       9 side calibrating, 10 side calibration failed, 11 D valid, 12 numbering,
       13 lanes taken one bit late (bit phase search), bits 18:16 reader state (0 off,
       1 fill, 2 stream, 3 hold, 4 aligned).
   * - 0x03
     - FAULT
     - r, w1c
     - 0
     - Sticky causes: bit 0 clock, 1 level, 2 underflow, 3 marker displaced, 4 marker
       missing, 5 late rejoin, 6 SYNC window (probe), 7 training failed, 8 slip confirmed
       (probe). Writing any of bits 8:0 clears the register and FAULT_COUNT.
   * - 0x04
     - FAULT_COUNT
     - r
     - 0
     - Faults raised by the clock monitor, FIFO level, underflow and marker checks of
       this slice, saturating at 65535. A failed training, a late rejoin, a probe outcome
       and a RESET command are not counted.
   * - 0x05
     - LEVEL
     - r
     - 0
     - Bits 9:0 FIFO read level, bits 25:16 level when the slice joined.
   * - 0x06
     - CLOCK_COUNT
     - r
     - 0
     - Slice clocks counted in the last 256-clock window.
   * - 0x07
     - TICK_INTERVAL
     - r
     - 0
     - Slice samples between the markers of the last two tick launches seen at the FIFO
       output.
   * - 0x08
     - TICK_OFFSET
     - r
     - 0
     - Slice samples from the last tick seen in the DSP clock to the marker of the last
       tick launch.
   * - 0x09
     - MARKER_POSITION
     - r
     - 0
     - Last marker position after its launch in slice samples, signed. Only positions
       taken while streaming unaligned are comparable between launches.
   * - 0x10 to 0x17
     - LANE0 to LANE7
     - r
     - 0
     - Bits 6:0 parked tap, bits 14:8 eye width in taps, bits 17:16 rotation.
   * - 0x20
     - SYNC_CONTROL
     - rw
     - 0x00020400
     - Bit 0 SYNC_ENABLE, bits 12:8 CAL_STEP (taps, 0 reads as 1), bits 19:16 CAL_TICKS
       (0 reads as 1).
   * - 0x21
     - SYNC_DELAY
     - rw
     - 0
     - Bits 6:0 launch delay of the side in taps. A write moves the delay, a read returns
       the present tap.
   * - 0x22
     - ALIGN_MARGIN
     - rw
     - 16
     - Clocks added to the latest marker arrival when D is measured.
   * - 0x23
     - ALIGN_DELAY
     - r
     - 0
     - Bits 15:0 D in clocks, bit 31 D valid.
   * - 0x24
     - TOLERANCE
     - rw
     - 0x00010002
     - Bits 9:0 LEVEL_TOLERANCE, bits 25:16 CLOCK_TOLERANCE.
   * - 0x28, 0x29
     - LAUNCH_COUNT
     - r
     - 0
     - DSP clock count of the launch paired with LAUNCH_MARKER_TS, low and high word.
   * - 0x2A, 0x2B
     - LAUNCH_MARKER_TS
     - r
     - 0
     - Timestamp of the marker clock of that launch, low and high word.
   * - 0x2C, 0x2D
     - GOOD_TS
     - r
     - 0
     - good_ts, low and high word.
   * - 0x2E, 0x2F
     - TICK_COUNT
     - r
     - 0
     - DSP clock count at the last tick, low and high word.

Bring-up
--------

After configuration the host enables the test pattern in every converter, writes TRAIN to
each slice and waits for trained or training failed in STATUS. It then returns the
converters to normal data, sets OFFSET where the board needs it and sets SYNC_ENABLE. D is
measured at the first launch at which all slices stream, and the stream is valid from the
marker clock of the following launch.

Timing
------

``make capture-ooc`` places the whole capture unit out of context, seed 1, with every
clock at 133 MHz and fabric stand-ins for the I/O cells, which nextpnr can place without
pins.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``clk_dsp``
     - Slice clocks
     - LUT4
     - CCU2C
     - Flip-flops
   * - 2797bab
     - 118.2 MHz
     - 151.4 to 175.0 MHz
     - 7,224
     - 1,942
     - 7,917
   * - b2a4cff
     - 138.6 MHz
     - 145.6 to 171.7 MHz
     - 6,810
     - 1,388
     - 9,177
   * - 4ebbac1
     - 139.1 MHz
     - 137.7 to 164.1 MHz
     - 6,806
     - 1,387
     - 9,177
   * - 76d0959
     - 133.6 MHz
     - 151.9 to 173.1 MHz
     - 6,909
     - 1,467
     - 9,312
   * - 54d34e9
     - 134.1 MHz
     - 132.0 to 173.7 MHz
     - 6,939
     - 1,467
     - 9,333

In the routed whole-image runs before these changes, the worst ``clk_dsp`` path ran from
a FIFO level or the D valid flag through a reader's hold decision into its FIFO read
enable and head registers. Out of context at commit 2797bab the worst path was in the
SYNC sequencer. The read-ahead, the registers at both ends of every path between a slice
and the middle, and the pipelined measurement, read-back and sequencer judgements remove
both. At commit b2a4cff the worst ``clk_dsp`` path was local to a slice (its recovery
sequencer), with 5.5 ns of its 7.2 ns in routing. Between the last two rows only names
changed, so the spread shows how much the placement alone moves the figures. The check
launches of commit 76d0959 add the launch spacing and tick period counters. Its worst
``clk_dsp`` path runs from a slice's clock monitor to its FIFO read-side reset, with
5.8 ns of its 7.5 ns in routing, and the margin above 133 MHz is 0.5 %. The same logic
with a 32-bit tick period compare reached only 131.6 MHz, on a register read-back path.
The whole image has not been placed and routed with these changes.

Commit 54d34e9 adds the FIFO reset at a REALIGN, one flip-flop in each reader and one
more input to the FIFO's reset. On seed 1 ``adc_dclk[3]`` then misses the target at
132.0 MHz, on a path inside that slice's training logic, which the change does not touch,
with 6.1 ns of its 7.6 ns in routing. Commit 873db0f gives 137.8 MHz for ``clk_dsp`` and
149.6 to 172.2 MHz for the slice clocks on seed 1. On seed 2 commit 54d34e9 gives
138.8 MHz and 134.4 to 188.4 MHz, and commit 873db0f 141.6 MHz and 143.8 to 165.9 MHz.
