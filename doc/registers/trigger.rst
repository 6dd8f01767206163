Triggers
========

Two identical trigger units, A and B, watch the corrected stream y, eight 17-bit samples
a clock. The combiner takes their events, the software trigger and the external trigger,
applies the holdoff and passes one trigger stream (trig_valid, trig_ts, trig_source) to
the acquisition manager. Every trigger carries the full-rate timestamp of the sample that
qualified, and the acquisition manager turns it into the output sample floor(t/R).

Trigger units
-------------

A unit looks only at valid samples, in timestamp order across the eight lanes. Its state
(armed edge, last sample inside or outside the window, current run) is cleared at every
segment start, on every clock without valid samples and after any write to the unit's
registers. The samples of the clock that carries y_flush are the last of the segment
before it and can still fire, and the state is cleared after them. A run that was already under way when its segment started is not
counted, because its start was not seen.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Mode
     - POLARITY
     - Fires at
   * - Edge
     - 0
     - The first sample with y >= LEVEL after a sample with y < LEVEL - HYST. The unit
       then disarms until the next such sample.
   * - Edge
     - 1
     - The first sample with y <= LEVEL after a sample with y > LEVEL + HYST.
   * - Window
     - 0
     - The first sample inside (LOW <= y <= HIGH) after a sample outside.
   * - Window
     - 1
     - The first sample outside after a sample inside.
   * - Pulse width
     - 0 or 1
     - A run is a maximal sequence of samples with y >= LEVEL (POLARITY 0) or y <= LEVEL
       (POLARITY 1) that began after a sample that did not qualify. With WIDTH_MODE 0 the
       unit fires at the (WIDTH + 1)-th sample of a run. With WIDTH_MODE 1 it fires at the
       first sample after a run of 1 to WIDTH - 1 samples.

When several samples of one clock fire, the earliest lane is reported. The comparisons
are made with 19-bit thresholds, so LEVEL - HYST and LEVEL + HYST never wrap. The event
leaves the unit 5 clocks after its samples entered it.

Word address 0x004000 (unit A) or 0x004100 (unit B) + offset. Signed fields are 17-bit
two's complement in bits 16:0 and read back sign-extended.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - MODE
     - rw
     - 0
     - Bits 1:0: 0 off, 1 edge, 2 window, 3 pulse width.
   * - 0x01
     - POLARITY
     - rw
     - 0
     - Bit 0, as in the table above.
   * - 0x02
     - LEVEL
     - rw
     - 0
     - Edge and pulse-width level, signed.
   * - 0x03
     - HYST
     - rw
     - 0
     - Edge hysteresis, unsigned, bits 16:0.
   * - 0x04
     - LOW
     - rw
     - 0
     - Lower window bound, signed.
   * - 0x05
     - HIGH
     - rw
     - 0
     - Upper window bound, signed.
   * - 0x06
     - WIDTH
     - rw
     - 0
     - Pulse width in full-rate samples, unsigned 32 bits.
   * - 0x07
     - WIDTH_MODE
     - rw
     - 0
     - Bit 0: 0 longer than WIDTH, 1 shorter than WIDTH.
   * - 0x08
     - EVENTS
     - r
     - 0
     - Events reported since reset, wrapping.
   * - 0x09, 0x0A
     - LAST
     - r
     - 0
     - Timestamp of the last event, low word first.

Combiner
--------

SOURCE selects the one source that can trigger a record. The trigger source code that
goes into the record directory is the value of SOURCE.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - SOURCE
     - Source
     - Trigger
   * - 0
     - Software
     - A write to SOFTWARE. The timestamp is that of lane 0 of y on the clock after the
       write strobe.
   * - 1
     - A
     - Every event of unit A.
   * - 2
     - B
     - Every event of unit B.
   * - 3
     - A or B
     - Every event of either unit. When both report on one clock, the earlier timestamp
       is taken, and A on a tie.
   * - 4
     - B after A
     - Every B event with an A event at or after the arming timestamp and strictly
       before the B event. The acquisition manager gives the arming timestamp
       (trig_arm_ts). Only the earliest event of each unit on a clock is seen. An arming
       timestamp of an earlier numbering is not applied, so after a REALIGN every A
       event of the new numbering counts until the acquisition manager arms again.
   * - 5
     - External
     - Every rising edge of trig_in, numbered as below.

The holdoff is measured from the last trigger that the acquisition manager accepted,
which it reports with trig_accept and the accepted timestamp. No trigger with a
timestamp below that timestamp + HOLDOFF is passed on. Triggers passed on while the
acquisition manager does not accept them do not start a holdoff, and one that it
withdraws at the end of a segment (trig_retract) gives back the holdoff before it. The
holdoff and the A
event kept for B after A belong to the numbering in which they were taken. Both are
cleared from a REALIGN until the first marker of the new numbering (while STATUS bit 0 is
low), so neither carries over a restart of the numbering. trig_out is high for 8 clocks
after every trigger passed on.

External trigger
----------------

trig_in is sampled in its input cell on both edges of the DSP clock (IDDRX1F), and the two
samples of each clock pass a two-flop synchronizer. A rising edge is found on the first
clock whose rising-edge or falling-edge sample is high after a low falling-edge sample on
the clock before. Its timestamp is

t_ext = t_marker + 8·(c_edge - c_launch) + 4·half + EXT_OFFSET

where c_edge is the DSP clock count of that clock, c_launch the count at the SYNC launch
whose marker was last numbered before that clock, t_marker the timestamp of that marker,
and half is 1 when only the falling-edge sample saw the edge. The numbering therefore
follows the sample stream, not the capture FIFO latency, and stays the same after a
rejoin. EXT_OFFSET takes up the fixed delays of the input cell, the synchronizer and the
SYNC path.

An edge keeps the numbering in which it was seen. An edge seen before a REALIGN is issued
with its timestamp in the old numbering, even when the REALIGN ends that numbering, or the
first marker of the new one is numbered, before the edge reaches the combiner.
An edge seen after a DSP reset or a REALIGN, before the first marker of the new numbering
has been numbered, is not issued (STATUS bit 0 is clear meanwhile), and EXT_EDGES still
counts it.

The external trigger is passed to the combiner 70 clocks after the clock on which the
input cell's samples first show the edge. That delay does not enter t_ext. At
EXT_OFFSET 0, t_ext runs about 396 samples ahead of ``y_ts`` when the edge would
otherwise reach the acquisition manager, because the converter samples of that instant
pass the capture, lookup and correction pipelines first. EXT_OFFSET may take any value.
The record engine judges every trigger against the segment that holds its timestamp
(acquisition chapter, Record engine).

Word address 0x004200 + offset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - SOURCE
     - rw
     - 0
     - Bits 2:0, as in the table above.
   * - 0x01
     - HOLDOFF
     - rw
     - 0
     - Holdoff in full-rate samples.
   * - 0x02
     - SOFTWARE
     - w
     - 0
     - Any write is a software trigger. Reads as zero.
   * - 0x03
     - EXT_OFFSET
     - rw
     - 0
     - Signed 32-bit offset added to every external trigger timestamp.
   * - 0x04
     - STATUS
     - r
     - 0
     - Bit 0 external reference numbered, bit 1 latest A event at or after the arming
       timestamp, bit 2 a trigger accepted in this numbering (the holdoff applies).
   * - 0x05
     - TRIGGERS
     - r
     - 0
     - Triggers passed on since reset, wrapping.
   * - 0x06, 0x07
     - LAST
     - r
     - 0
     - Timestamp of the last trigger passed on, low word first.
   * - 0x08
     - EXT_EDGES
     - r
     - 0
     - Rising edges seen on trig_in since reset, wrapping.

Timing
------

``make units-ooc`` synthesizes the trigger block (both units, the combiner and the external
trigger) and places and routes it out of context at 133 MHz, seed 1. It reached
136.4 MHz.
