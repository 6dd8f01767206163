Faults and recovery
===================

The front-end controller resets the converters during range changes, so slice faults are
part of normal operation. A slice whose clock stops or whose training fails is flagged
within 10 µs, the cascade holds and flushes, and capture resumes after the slice
restarts, without reconfiguration of the FPGA.

Slice fault detection
---------------------

A slice is faulted when any of these checks fails:

* The clock monitor counts the slice's clocks over each window of 256 DSP clocks
  (2.56 µs). The slice clock shares the DSP clock's reference, so the count is exact to
  one, and a count outside the set tolerance is a fault. Stops of a few hundred
  nanoseconds are caught as surely as long ones, within two windows (5.12 µs).
* The capture FIFO level leaves its window around the nominal level.
* A marker is displaced from its calibrated position, by one sample or more, either
  against its own expected position or against the other slices.
* Lane training or word alignment fails.

A fault is flagged within 10 µs of the event that caused it. The tolerances are capture
registers and are listed with them.

Hold, flush, restart and rejoin
-------------------------------

When a slice faults, the following happens in order:

1. The slice's bit is set in the capture status and in the faulted-slice mask of the
   open record.
2. The slice clock domain is held in reset. The reset is asserted asynchronously and
   held until the slice clock has run for two monitor windows at the right count.
3. The aligned stream is marked invalid (``cap_valid`` low), so the cascade holds, and
   the cascade flushes. Timestamps keep counting.
4. The open record is closed with its valid length and the fault flag, as described
   below.
5. The gearing is restarted (ECLKSYNCB stopped, CLKDIVF reset and released, ECLKSYNCB
   started) and the slice reset is released. The lane delays and bit rotations found by
   the last training survive a slice reset, so a clock stop or a converter reset needs no
   new training. A converter that restarts a bit period early or late sends every lane
   one bit off its stored rotation, and its markers then disappear from the words. A
   slice that streams through a whole launch period without a marker therefore takes
   every lane one bit older, or back again. A change of word phase needs no search,
   because the slice is realigned by its marker in the next step.
6. The capture FIFO refills, and the slice rejoins at the next SYNC launch, aligned by its
   marker and its offset register. It keeps the timestamp numbering. A new segment starts
   when all four slices are aligned again.

No host action is needed for any of these steps. A restart that moves the bit phase costs
the slice one or two more launches before it rejoins. Training, with the converter's test
pattern enabled over SPI, is needed only after a DSP reset, which clears the lane results,
or when the host asks for it. The host sees the fault in the capture status, in the
cascade status and in the record directory.

Marker slips
------------

After SYNC calibration each marker must sit at its calibrated position at each SYNC
launch. A displacement of even one sample faults the slice, because a lost data-clock
cycle moves that slice by one sample and would otherwise leave it 5 ns out of place in
all later records. A slip is seen only by the marker of the next launch, so SYNC is also
launched between ticks, at least every few microseconds. The capture chapter gives the
rule and derives the worst case, which stays within 10 µs as long as the launch to marker
delay D is at most 273 DSP clocks. Before the slice rejoins, the SYNC launch delay of its side is stepped by
a set number of taps (CAL_STEP) to either side of its parked value, for one launch
each:

* If the marker keeps its new position for both steps, the slip was real. The slice is
  realigned by its marker and rejoins.
* If the marker follows the SYNC step, SYNC sits too close to the converter's setup and
  hold window. This is reported as a calibration fault, and the slice rejoins as well.
  Host software must then calibrate that side again.

The calibration sweep itself tolerates marker movement while it searches for the stable
window. The sweep is described with the SYNC launch budget in the I/O timing chapter.

Valid length and suspect records
--------------------------------

Each capture unit reports good_ts, the timestamp of the last full-rate sample covered by
a passed check of every kind (clock monitor window, FIFO level and marker). Samples after
good_ts may have been merged out of place before the fault was seen.

Output j depends on the captured samples up to j·R + D_R + 3 (see the data path
chapter). On a fault the open record's valid length therefore ends at the last output
j_good with

::

   j_good·R + D_R + 3 ≤ good_ts

so the valid length is the smaller of the number of outputs written and
max(0, j_good - j_first + 1).

Every other closed record whose last valid output comes after j_good, taken at the
record's own ratio, is suspect. Such a
record may already have been read out, and a record that the host has received cannot
be changed. The fault therefore marks suspect records by sequence number:

* The acquisition registers SUSPECT_FIRST and SUSPECT_END hold the range of the latest
  fault. Every record from SUSPECT_FIRST up to SUSPECT_END - 1 is suspect, whether it
  was read out before the fault or not, and equal values mean that none is.
* The directory entry of each suspect record gets the suspect flag (bit 2 of word 1).
  A header sent after that carries the flag, and a header sent before keeps the flags
  it had.

Host software reads both registers after every fault, once the suspect walk has ended
(acquisition STATUS bit 8 clear), and treats each record in the range as suspect, also
one whose header arrived without the flag. A later fault replaces both values. The range
reaches back at most 127 records. STATUS bit 9 shows that the walk ran out of
directory entries while records were still suspect, and older records may then be
suspect as well.

A fault while the record engine is armed, before a trigger has been accepted, discards
the pre-trigger content. A trigger is again accepted only once PRE outputs of the new
segment have been written. The same rule applies to any other flush while armed.

Ratio change and stop
---------------------

A ratio change flushes the cascade. If it arrives while a record is open after its
trigger, that record is closed at the flush with the outputs written so far as its
valid length and with the truncated flag (bit 5). A stop during the post-trigger region
closes the open record in the same way. In both cases the record stays in the ring and
is read out like any other.

Memory reset and lost records
-----------------------------

A memory reset re-initializes the SDRAM, and its contents are treated as lost. All
records not yet fully read, including the record being written and the record being
read, are marked lost (bit 3 of directory word 1). The ring pointers of the DSP side and
of the memory side restart together by handshake, so readout never streams stale words
under a valid header. A lost record is read out as its header packet and its end packet
only, and the end packet then carries 0x00000000, the signature of no data words. A data
packet already started on the readout stream is completed to the count in its header
with zero words, so the packet framing seen by the host port holds. The record that was
being read is then sent again as its header, now with the lost flag, and its end packet,
and host software discards the data it received for that sequence number. The reset
also ends the acquisition, so host software arms again once the SDRAM is initialized, and
the next record's region starts at ring address 0. The SDRAM rows are closed and the
refreshes go on through the reset, and only a power-up waits the 200 µs again. The
acquisition chapter gives the protocol and its checked properties.

USB clock loss
--------------

The bridge clock stops when the cable is pulled or the bridge resets, and the URC PLL may
then run on with LOCK still high. A monitor in the DSP clock therefore watches bit 2 of
a 3-bit count clocked by ``usb_clk`` straight from its pin, ahead of the PLL. The bit
toggles once every four bridge clocks, because a toggle on each bridge clock would be
sampled at its Nyquist rate by the DSP clock of the same frequency and could look
frozen. A bridge clock stop of any length asserts ``rst_usb``, resets the URC PLL as well
and counts in CLOCK_LOSSES, because the host port reports the first missing bridge edge
to the monitor. The time-out of 1 µs (100 DSP clocks) without a toggle covers a stop that
``clk_usb`` shares. The reset is released once 16 toggles (64 bridge clocks) have been
seen again.

Readout words handed to the bridge count as read only once the bridge has accepted them,
as the readout stream section of the interface chapter defines. Between the stop of the
clock and its detection the port may see frozen flags, so it commits an accepted word
two clocks after the bridge edge that moved it, and it stops committing at the first
edge that is seen to be missing. The same count commits the acceptances of a USB reset
with the bridge clock running, including a word that the bridge takes in the clock in
which the reset is asserted, because WR_N stops only on the next ``clk_usb`` edge. After
the USB reset the readout stream resumes at the first word that the bridge did not take.
No unread word is freed or lost, and no word is sent twice, so host software needs no
resume point of its own. The host port chapter gives the timing.
