Verification
============

The image is verified against the bit-exact model at three levels: the model's own tests,
a smoke testbench per unit and a self-checking top-level testbench. The top-level
testbench drives the real ``ellesmere_top`` through models of the converters, the SDRAM
and the bridge, configures it over the host protocol and compares the records and stage
CRCs word for word with the model. The model tests and the top-level testbench are written
from this manual, independently of the code they check. A test that fails stays in and is
listed as a miss.

Model tests
-----------

The model's tests are in ``tests/model`` and run with pytest (``make model-test``). They
check the model against the formulas and rules of this manual, not against itself:

* rounding and saturation helpers at their boundaries
* word packing, lane order and the four rotations of the training pattern on each lane
* the identity lookup, and histogram bins with base, width, saturation and all lanes
  counted
* merge and correction FIR against a direct evaluation of the formulas
* the cascade at every ratio against a direct evaluation, the support half-width D_R and
  the first and last valid outputs of a segment
* each trigger mode, the combiner rules, holdoff and the external trigger formula
* record framing, sample pairing by absolute index, valid length and the suspect rule
* CRC-32 against known vectors (the bytes "123456789" give 0xCBF43926) and the stage
  windows
* the decimation response and interleave spur figures against their targets

The record-ring protocol models in ``model/ring`` and their planted bugs are run by ``make model``, which CI runs.

Unit testbenches
----------------

Each RTL area has smoke tests in ``tests/unit/<area>``, written with the unit, that check
it against the model or the formulas on random input. They
include a one-sided reset of ``async_fifo`` in mid-traffic with unrelated clocks, the
lookup's host access rules and the histogram's A, A and A, B, A patterns, all ten ratios of
the cascade, and the SDRAM controller against a simple memory model.

Some of their checks are exact where a looser one would pass a planted fault:

* The capture test compares the side's STATUS calibrating bit with the leave register of
  each of its slices on every DSP clock, so a bit that falls a clock late is seen.
* The capture test slips slice 2 by one sample 2 µs after a tick, once the tick's markers
  have passed, and requires the fault within 10 µs, so a unit that checks markers only
  at tick launches fails it (10.4 µs with a tick period of 12 µs).
* The capture test slips slice 0, whose converter samples between the SYNC edge at tap 0
  and at tap 4, and then slices 0 and 1 together. After each rejoin no probe may start,
  the side's delay may not move, and no slice may leave the stream or count a fault for
  60 µs, so a probe that runs twice fails it.
* The acquisition test flags overrange from before a HOLD gap to inside it, in the two
  clocks after a flush and while a slice is held at a segment start, and requires the
  overrange flag of each record to follow only the samples of its own range.
* The DSP test computes ceil((T0 + 8 + D_R)/R) from every segment start that the cascade
  reports and requires the segment's first output to carry that index, at all ten ratios
  and across its gaps and flushes, so a start reported a clock late fails it.
* The acquisition test sends triggers of a new segment to the record engine after a
  flush, while outputs of the segment before still arrive, inside the gap, and on each of
  the three clocks before and after the gap's first output, and checks a whole record
  each time. It also closes a record at a gap with a trigger held for j0 + 32 and one
  ignored at j0 + 31, and runs two gaps 40 outputs apart, whose middle segment's start
  the engine must keep beside the last one.
* The trigger test runs pulse-width triggers on stretches of whole clocks above or below
  the level, so most runs start on lane 0 and fill one or more clocks.
* The host port test stops the bridge clock at four points: a readout word moved at the
  last edge with WR_N and TXE_N still low, a readout word refused at the last edge, no
  readout word offered, and a request word read at the last edge with RD_N and RXF_N
  still low. The readout stream must resume at exactly the first word the bridge did not
  take, and the interface may pass on only the request words that the bridge gave.
* The DSP test checks the outputs of its fault segment exactly. Those whose support ends
  more than the latency table's figure before the first flush clock of the fault must
  survive, those that end less than it before must not, the survivors before the fault
  have no gap, and the segment that opens after the fault at T0 keeps every output with
  j·R ≥ T0 + 8 + D_R.
* The DSP test writes a coefficient and offset swap on each clock from 3 before to 4
  after a segment's first valid input clock, and 8 before and after it. Every valid y
  clock of the segment is compared with the model under the old and under the new set,
  and all of them must match the set that the swap rule gives, as must the outputs and
  the readback of SWAP and the active set.
* The DSP test ends with a DSP reset and then reads the correction registers against a
  model of the register map. Every offset of the four windows is read after the reset,
  and the unmapped ones must complete with rb_err. Every field of the next set is then
  written with a value that is distinct across slices and sets and has its sign bit and
  the bits above its field set. The test writes the active set, unmapped offsets and
  SWAP without bit 0, none of which may change a register, and the unmapped writes must
  complete with rb_err. SWAP is written for one slice after another while a segment is
  open and must read 1 only for those slices until the flush. A second set is swapped in
  one slice at a time with no segment open. After each step all 68 mapped words are read
  back, so a swap must leave the next set unchanged and copy it only into its own
  slice's active set. Every correction access must take the same acknowledge delay.
* The DSP test closes one segment with a realign pulse in place of the flush command, with
  the timestamps restarted below those of the segment before at the same ratio. The
  segment must close within 20 clocks, the held swap must be made, and the next
  segment's outputs and SEGMENT_TS must equal the model's.

* The stage CRC test writes CRC_START, CRC_PERIOD and LENGTH with the acknowledge in a
  chosen clock of the stream, such as the clock before a window opens, arms again while
  windows run, and changes R with cascade and memory windows open. Its cases with these
  events run first, from ``stage_crc_event_vectors.txt``, and a case listed in
  ``stage_crc_misses.txt`` reports a miss instead of an error, and fails if it passes.
  For every window of a full-rate stage it also checks that the window count changes
  8 to 15 clocks after the clock of the window's last sample (register chapter, Stage
  CRCs), with the length taken at the last arm before the window.

Each of these checks has a planted fault that only it catches: ``calibrating`` held one
clock past the end of parking, SYNC launched only at ticks and a probe request left
unmasked by its answer (``capture-unit-mutant``), overrange marks cleared only by valid
outputs, tags counted with a slice not valid and marks cleared only in the flush clock
(``acq-mutant``),
request words committed one clock early (``host-mutants``), an output stage that lets
outputs through a fault's flush, a swap made while a valid input clock is still in the
merge's input registers, and a realign that does not flush (all ``dsp-mutants``). The
correction register readback catches a read pick of the neighbouring word of the next set
(``dsp-mutants``), which the read of COEFFICIENT[0] at the start of the DSP test also
catches. The simulation checks inside the capture
reader and the training each fail on a planted fault of their own in
``capture-assert-mutant``. To reach the reader's level guard, the capture test stops slice
0's clock for 300 ns while its reader streams unaligned. The stage CRC cases with events are shown failing in
``units-mutants`` on stages that read CRC_PERIOD or LENGTH live, keep a window across an
arm, take outputs in the 16 clocks after a change of R, or keep a window across it. Its
delay check fails on full-rate stages that give the right signatures a clock late
(``crc_result_late``).

Top-level testbench
-------------------

The testbench in ``tests/tb`` runs in Verilator. A committed script generates each case's
stimulus, runs the simulation, parses the packets received by the bridge model and
compares the records, headers and CRCs with the model. A mismatch prints the first
differing word and its index. ``make tb-sim`` runs the short set in CI and ends with the
line ``N passed, N failed``. ``make tb-full`` runs the full set. The short set holds the
data path cases and short forms of the stall, error, reset and drift cases. A case that
fails because of a known fault of the image is listed in ``tests/tb/expected_misses.txt``
and does not fail CI. The results of each set are given in the known issues list.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 8 16

   * - Case
     - Stimulus and check
     - Covers
     - Set
     - Status
   * - ``r8``, ``r16``, ``r4096``
     - Short records at R = 8, 16 and 4,096, equal to the model's.
     - data path
     - short
     - written
   * - ``late_realign``
     - The bring-up REALIGN a tick after the numbering began. FLUSH_COUNT rises by one
       across it, and the stage CRCs, armed after it, equal the model's at R = 16.
     - flush
     - short
     - written
   * - ``ratio_change``
     - A ratio change between records. Both records equal the model's, and no output of the
       old ratio appears in the new record.
     - flush
     - short
     - written
   * - ``phase_a``, ``phase_b``
     - The same stimulus under two slice clock phase and drift settings. Records,
       timestamps and CRCs are identical and equal the model's.
     - R2
     - short
     - written
   * - ``short_stalls``, ``short_stall_bursts``
     - Two records at R = 8, the second written while the first is read out. TXE_N stalls
       after 40 % of the accepted words (2 to 8 clocks, or 1 to 24 in the bursts case) and
       RXF_N on 30 % of the bridge clocks. Refresh is checked over a 125 µs window. Both
       records equal the model's.
     - stalls
     - short
     - written
   * - ``short_clock_stop``, ``short_slip``, ``short_train_fail``
     - A 300 ns slice clock stop and a lost data-clock cycle in a record, and a TRAIN on
       normal data that fails. Each is flagged, the record closes with the fault flag and a
       valid length within the good_ts rule, and the slice rejoins for a correct record.
       The slip form runs without the calibration sweep.
     - R4, C1
     - short
     - written
   * - ``short_reset_slice``, ``short_reset_dsp``, ``short_reset_usb``,
       ``short_reset_memory``
     - Each domain reset alone during a record, with eight reads of a register of that
       domain straight after the reset request. A read may fail only while the domain is
       in reset, and a correct record follows.
     - R3
     - short
     - written
   * - ``short_drift``
     - Records at R = 16 while every data clock wanders by 1.0 to 1.5 ns, with lane skew,
       and the bridge runs 100 ppm slow.
     - R2
     - short
     - written
   * - ``overrange``
     - Records over a stimulus with scattered converter overrange flags. Every record's
       overrange flag follows the samples of its valid outputs.
     - overrange flag
     - short
     - written
   * - ``sync_window``
     - A SYNC phase that starts inside one converter's window, calibration, and rejoin at
       the correct alignment.
     - R1
     - full
     - written
   * - ``slip``
     - A converter loses one data-clock cycle after calibration. The slice faults,
       passes the SYNC probe and rejoins aligned by its marker.
     - C1
     - full
     - written
   * - ``probe_rejoin``, ``probe_rejoin_stop``
     - Converter 0 samples between the SYNC edge at tap 0 and at tap 4 with SYNC_DELAY 0.
       It slips one sample, or slice 1's clock stops for 20 ns and slice 1's probe steps
       the shared delay. The probe finds the SYNC window (FAULT 0x48), the slice rejoins,
       and over the next 561 µs FLUSH_COUNT and every FAULT_COUNT stay unchanged and no
       slice leaves the stream.
     - C1
     - full
     - written
   * - ``overrange_across_gap``
     - R = 8, PRE 120, POST 400. Overrange in every slice from 100 outputs before a HOLD
       of slice 2 to inside it, and a software trigger 1.4 µs after the HOLD ends. The
       record lies wholly after the gap, its flags are 0x301 and it equals the model's.
     - overrange flag
     - full
     - written
   * - ``trigger_in_gap``
     - Software triggers in the middle of two HOLD gaps of about 6 µs, one whose record
       starts before the gap and one whose record starts inside it. Both records close at
       the gap truncated, and entry words 1 to 8 and the data equal the model's.
     - record engine
     - full
     - written
   * - ``flush_trigger_start``
     - R = 8, PRE 8, POST 600. A host flush 5 µs after ARM and a software trigger written
       0 to 200 ns after it, one ARM each. The trigger takes a whole record (valid length
       608, flags 0x301) with j_first at or after the segment's first output
       ceil((SEGMENT_TS + 8 + D_R)/R), LATE_TRIGGERS stays unchanged, and the entry words
       equal the model's.
     - record engine
     - full
     - written
   * - ``gap_trigger_start``
     - The same across a HOLD of slice 2 set 3 µs after ARM and cleared 2 µs later, with
       the trigger written 0 to 250 ns after the HOLD ends. A trigger whose j_first lies at
       or after the first output after the gap takes a whole record.
     - record engine
     - full
     - written
   * - ``gap_trigger_start_external``
     - The same with external triggers at EXT_OFFSET 0 and +160, their timestamps from
       just before the first y sample after the gap to about 300 samples after it, and one
       step at -360 with a trigger of the segment before the gap. Each trigger is judged
       against the segment of its timestamp, and the case fails when a step does not show
       the outcome it was placed for.
     - record engine
     - full
     - written
   * - ``flush_trigger_end``
     - R = 8, PRE 8 and 64, POST 64. Trigger unit A events from 16 samples after the
       flush point Z to 344 before it, and software triggers 344 and 496 samples before
       it, one ARM each, at a host flush or a ratio change, and external triggers at
       EXT_OFFSET 0 and -32 (PRE 64) from about 24 samples after Z to 244 before it at a
       host flush. Z must lie 96 samples below
       SEGMENT_TS and the last output before the flush 48 outputs below Z/8. The model's
       segment ends its y samples at Z and its outputs at that output, every step's
       records equal the model's (entry words 1 to 8) and LATE_TRIGGERS stays unchanged.
     - record engine
     - full
     - written
   * - ``gap_trigger_end_external``
     - R = 8, HOLD of slice 2 for about 2.7 µs, SOURCE external, HOLDOFF 0, PRE 300,
       POST 40, NUM_RECORDS 2. One edge per step from about 260 samples before the first
       y sample after the gap to 52 after it, at EXT_OFFSET -400 and -376, so that the
       triggers of the segment before the gap reach the engine after the output that
       follows it, and at +200 and +240, where triggers just after the gap come before
       it. A second edge 5 µs after the clear at EXT_OFFSET 0. Every record (entry words 1
       to 9, data and CRC), the record count and LATE_TRIGGERS equal the model's.
     - record engine
     - full
     - written
   * - ``flush_trigger_end_external``
     - R = 8, host flush, SOURCE external, EXT_OFFSET -200, PRE 64, POST 40,
       NUM_RECORDS 1. One edge per step from about 260 samples before Z to 48 after it,
       so that the triggers of the segment before the flush reach the engine after it has
       handled the flush. Checked as above.
     - record engine
     - full
     - written
   * - ``realign_trigger_end``
     - R = 8, a REALIGN about 6 µs after ARM, SOURCE external, EXT_OFFSET 0, PRE 64,
       POST 400, NUM_RECORDS 1, TS_PRESET raised by 2^32 at each REALIGN. One edge per
       step from 760 ns before the REALIGN write to 120 ns after it in 40 ns steps, and at
       480 and 640 ns after it. Every edge seen before the REALIGN is passed on with its
       old-numbering timestamp (TRIGGERS and EXT_EDGES) and takes the model's record,
       and edges after it are not passed on.
     - external trigger, record engine
     - full
     - written
   * - ``gap_close_held``
     - A record open at a HOLD gap closes truncated. A trigger that reaches the engine up
       to 20 clocks after the first output after the gap, j0, takes the second record when
       its j_first is at or after j0 + 32 and is ignored otherwise (PRE 8, 24 and 40).
     - record engine
     - full
     - written
   * - ``clock_stop_300ns``, ``clock_stop_2us``, ``clock_stop_1ms``
     - Slice clock stops mid-record. Each is flagged within 10 µs, the record closes with
       the fault flag and a valid length whose data equal the model's, and the slice
       rejoins without reconfiguration.
     - R4
     - full
     - written
   * - ``short_stop_20ns``
     - A 20 ns stop. The valid length ends at good_ts, and records beyond it are flagged
       suspect.
     - C2
     - full
     - written
   * - ``usb_stop``
     - The bridge clock stops mid-readout and returns. The USB reset is raised, no unread
       word is freed or lost, and readout resumes at the first word not accepted.
     - R5, C4
     - full
     - written
   * - ``memory_reset``
     - A memory reset with one record in readout and one unread. Both are reported lost,
       and the next record is captured at ring address 0 and read correctly.
     - R6
     - full
     - written
   * - ``reset_slice``, ``reset_dsp``, ``reset_memory``, ``reset_usb``
     - The reset of each domain alone in mid-traffic, then an access in the first cycle
       after the reset ends. Nothing is lost, duplicated or hung.
     - R3
     - full
     - written
   * - ``usb_reset_pad``
     - A bridge clock stop, and so a USB reset, while a ring restart fills a packet that
       a memory reset cut. The stream resumes at the first word the bridge did not take.
     - F13
     - full
     - written
   * - ``histogram``
     - Histogram hits A, A, A, B, A and A, B, C, A on each lane and A, B, A across the
       lanes, counted over whole periods of a fixed pattern so that every bin is known, a
       bin preset to saturate and one preset to cross 2^32, raw and corrected codes.
     - R9
     - full
     - written
   * - ``fault_timing_stop``, ``fault_timing_training``, ``fault_timing_slip``
     - A clock stop, a failed training and a one-sample slip of each slice. Each fault
       cause must be read from the capture FAULT register, and the faulted bit of a stop or
       a slip from housekeeping STATUS, within 10 µs of its event.
     - R4, C1
     - full
     - written
   * - ``suspect_in_ring``, ``suspect_after_readout``
     - A record closed after the last marker pass, then a clock stop, with the record
       still unread or already read out. Where the record reaches beyond good_ts, the
       directory entry must carry the suspect flag and the suspect range registers must
       name it. A header sent before the fault keeps its flags.
     - C2
     - full
     - written
   * - ``timestamp_wrap``
     - TS_PRESET near a 32-bit boundary, so timestamp carries cross the word halves.
     - R10
     - full
     - written
   * - ``external_trigger``
     - External trigger edges at all phases against the DSP clock. The trigger sample is
       within one output at R = 8.
     - R12
     - full
     - written
   * - ``range_change_trigger``
     - External trigger numbering before and after a restart of all four converters.
     - C3
     - full
     - written
   * - ``crc_repeat``
     - Stage CRCs over several windows of a 1,000-slot periodic pattern, with CRC_PERIOD
       two tick periods (32,000 samples). Every window gives the model's signature.
     - C5
     - full
     - written
   * - ``live_readout_r8``
     - Eight records of 32,768 outputs at R = 8, each read out while the next ones are
       taken, with the host draining 320 words in every 1,024 bridge clocks (125 MB/s) and
       the SDRAM refreshed at its real interval. At least 2 ms of live readout at 120 MB/s
       or more, no overflow, and every word equal to the model's.
     - memory budget
     - rates
     - passes, see Rate runs
   * - ``live_readout_r8_short_bursts``
     - The same with the host open on 5 of every 16 clocks.
     - memory budget
     - rates
     - listed miss, see Rate runs
   * - ``readout_after_stop``
     - A record of 1 MB at R = 8 read out after it closes, against the random TXE_N
       stalls of every case. At least 200 MB/s.
     - readout
     - rates
     - see Rate runs
   * - ``readout_half_open``
     - The same with TXE_N open on 512 of every 1,024 clocks, the least the bridge is
       assumed to offer.
     - readout
     - rates
     - see Rate runs
   * - ``readout_any_stall``
     - The same record written while TXE_N is held high and read out after the stop with
       TXE_N high on each clock independently with probability 0.33, so stalls of one
       clock and longer come at any clock. At least 200 MB/s.
     - readout
     - rates
     - see Rate runs
   * - ``restart_phase``, ``restart_word_phase``
     - Two converters restart together and return moved against their data clocks by one
       bit and one word, or by one word. Capture resumes with no host action and the next
       record equals the model's.
     - R11
     - full
     - written. The worst lane skew and drift are not combined with the move.
   * - ``trigger_ratios``
     - Records at every one of the ten ratios from each trigger source (software, edge,
       window, pulse width, external). The trigger timestamps equal the model's.
     - R13, R12
     - full
     - written, with short records (PRE 2, POST 4)
   * - ``trigger_b_after_a``
     - B after A, armed before and after an A event, and the engine's own second arming.
     - combiner
     - full
     - written
   * - ``memory_crc``
     - All five stage signatures, the SDRAM write stream included, over a window inside
       one record's pre-trigger writes, equal to the model's.
     - C5
     - full
     - written
   * - none
     - The conflict cases of the interface chapter: lookup write while the path runs, SPI
       start while busy, histogram read while counting, coefficient swap during a stream,
       both triggers at once, ratio change during a record, stop during post-trigger and
       memory reset during readout.
     - interface
     - short
     - not written yet

Rate runs
---------

The rate cases (``make tb-rates``) measure the memory budget and the readout rate of the
requirements in Verilator, with the SDRAM refreshed at its real interval. Each figure is
taken from the simulation, from the time of every word that the bridge model accepted
and of every SDRAM command, and the limits are those of the testbench README. A megabyte
is 10^6 bytes. The bridge's flow control (TXE_N) is assumed in every case. The table
gives the figures of the run recorded in ``runs/2026-12-22-g-signoff``, on commit 7491408.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Case
     - Figure
     - Limit
     - Result
   * - ``live_readout_r8``
     - 125.00 MB/s of live readout over a 2.77 ms window, with SDRAM writes at
       200.04 MB/s and reads at 125.72 MB/s, 419 refreshes and at most 7.568 µs between
       two. No overflow flag, all eight records equal to the model's.
     - 120 MB/s, 2 ms
     - passes
   * - ``live_readout_r8_short_bursts``
     - 124.74 MB/s over a 2.77 ms window of 125.01 MB/s offered, with SDRAM writes at
       200.01 MB/s. No overflow flag, all eight records equal to the model's.
     - 120 MB/s
     - passes
   * - ``readout_after_stop``
     - 250.42 MB/s over 1,048,612 bytes, with TXE_N low on 65.7 % of the clocks. The
       record equals the model's.
     - 200 MB/s, 1 MB
     - passes
   * - ``readout_any_stall``
     - 201.13 MB/s over 1,048,608 bytes, with TXE_N low on 66.9 % of the clocks and 0.751
       words per open clock. The record equals the model's.
     - 200 MB/s, 1 MB
     - passes
   * - ``readout_half_open``
     - 199.98 MB/s over 1,048,612 bytes, with TXE_N low on 50.0 % of the clocks and no
       open clock unused. The record equals the model's.
     - 200 MB/s, 1 MB
     - misses

The live readout holds its rate, so the SDRAM serves 200 MB/s of writes and 125 MB/s of
reads at once within the budget. The readout rates are set by the host port's bridge
writer, not by the SDRAM. The word after a refusal is on the bus before the refusal is
seen, so against a bridge whose TXE_N is high on each clock with probability q no writer
carries more than (1 - q)/(1 + q) words a clock (host port chapter, Bridge cycles), which
is 201.5 MB/s at q = 0.33, and ``readout_any_stall`` comes within 0.2 % of it.
``readout_half_open`` misses because half of the clocks cannot carry 200 MB/s of data once
the packet headers are counted. Known issue B9 gives the arithmetic.

Line coverage
-------------

``make coverage`` builds the top-level testbench with Verilator line coverage
(``--coverage-line``), runs the short and the full sets, and merges the coverage data of
every case with ``verilator_coverage``. ``scripts/coverage_summary.py`` counts the lines
of each file under ``rtl/`` in the merged trace and fails below 90 % in total. The cells
in ``rtl/prim`` are simulation models of the device and are not counted. The target also
fails on a case that fails and is not a listed miss, when a case leaves no coverage data,
when a line of the trace cannot be parsed, or when a source file with procedural code has
no data. The parser's own tests plant each of
these faults (``make flow-test``).

A line here is a source line that Verilator instruments, a statement in a procedural
block or function. Continuous assignments and instances have no line points, so the six
structural files (``acq_directory``, ``capture_lanes``, ``dsp_block``,
``dsp_multiplier``, ``dsp_window_store`` and ``lookup_slice``) are listed with no lines.
Functions that are called only to compute parameters run at elaboration and never in
the simulation, so their lines count as missed. They are most of the misses of
``crc32_parallel`` and ``stage_crc_lanes``.

The table gives the run of ``make coverage TB_JOBS=3`` on commit 0f164e0. The short set
passed all 19 cases in 368 s of wall time and the full set 26 cases with its 3 listed
misses in 844 s. The short set alone reaches 88.3 %, below the target, so the target runs
both sets.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Area
     - Lines
     - Hit, short set
     - Hit, both sets
     - Coverage
   * - ``acq``
     - 1,618
     - 1,412
     - 1,516
     - 93.7 %
   * - ``capture``
     - 1,369
     - 1,259
     - 1,328
     - 97.0 %
   * - ``common``
     - 192
     - 155
     - 155
     - 80.7 %
   * - ``dsp``
     - 386
     - 368
     - 368
     - 95.3 %
   * - ``host``
     - 701
     - 604
     - 633
     - 90.3 %
   * - ``lookup``
     - 217
     - 166
     - 207
     - 95.4 %
   * - ``misc``
     - 443
     - 383
     - 383
     - 86.5 %
   * - ``top``
     - 58
     - 58
     - 58
     - 100.0 %
   * - ``trigger``
     - 301
     - 263
     - 281
     - 93.4 %
   * - total
     - 5,285
     - 4,668
     - 4,929
     - 93.3 %

The unit testbenches are not built with coverage and add nothing to these figures.

Gate-level smoke test
---------------------

``make gate-smoke`` runs two short cases of the top-level testbench with the synthesized
netlist in place of the RTL. The netlist of ``rtl-synth``, which keeps the hierarchy, is
written as Verilog by Yosys (``write_verilog``) and built in Verilator with the cells
below. The nets that the testbench watches inside the image, such as the reset of each
domain and the capture unit's launches, keep their names in that netlist. The histogram
preset and the wait for a ring restart pad read a RAM array and a counter that synthesis
maps or renames, so a gate-level build reports an error for them. Only the full cases
``histogram`` and ``usb_reset_pad`` use them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Cells
     - Model
     - Reason
   * - LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - ``cells_sim.v`` of Yosys
     - The library's own behavioural models.
   * - TRELLIS_IO
     - ``tests/tb/trellis_io.sv``
     - The library's model compares T with z, which Verilator rejects as a tristate at the
       top level. The replacement drives the pad the same way for a driven T.
   * - DP16KD
     - ``rtl/prim``
     - ``cells_sim.v`` declares it only as a blackbox. The model has no pin inversion, so
       the build fails if the netlist inverts a RAM pin. Its 1-, 2- and 4-bit ports use
       bits 0 to 7 and 9 to 16 of each word, as Yosys writes INITVAL for the lookup
       tables (``capture-prim-test``).
   * - MULT18X18D, EHXPLLL, DCCA, DELAYF, IDDRX2F, IDDRX1F, ODDRX1F, ECLKSYNCB, CLKDIVF
     - ``rtl/prim``
     - Yosys has them only in ``cells_bb.v``, without behaviour.

The target runs ``stage_crcs``, the shortest case, and ``r8``, which adds two records
through the SDRAM and the readout. Both must pass the same checks as in ``tb-sim``. The
netlist simulates at about 0.7 µs of simulated time a second with its C++ built at -O0,
against 6 to 7 µs/s for the RTL with line coverage, so the case runner is given a lower
rate (``--slowest``, 0.1 µs/s) before it stops a case.

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 12 12

   * - Case
     - Commit
     - Result
     - Simulated
     - Wall time
   * - ``stage_crcs``
     - 0f164e0
     - fails, the lookup, correction and cascade CRCs differ from the model
     - 198 µs
     - 98 s
   * - ``stage_crcs``
     - c573377
     - passes
     - 198 µs
     - 283 s
   * - ``r8``
     - c573377
     - passes, both records equal the model's
     - 253 µs
     - 367 s

The passes are from ``make gate-smoke TB_JOBS=4`` on commit c573377, which took 23 min
34 s of wall time, 17 min 13 s of it for the Verilator build of the netlist, which
needs about 16 GB of memory. The run on
commit 0f164e0 had its C++ built at -Os. Its failure was in the DP16KD model,
which packed 1-bit words over all 18 bits of each RAM word
(``runs/2026-12-21-o-gate-smoke``). The netlist carries no delays, so the run checks
synthesis and the cell models, not timing. No other case has been run at gate level.

CI
--

``.ci/run`` installs what it uses and runs ``make test``, which is meant to finish in
about 20 minutes. It contains:

* ``rtl-lint`` and the lint target of each area, Verilator lint of the design
* ``model-test``, ``model-check`` and ``model-selftest``, the model's tests and a check
  that the generated coefficient files equal a fresh generation
* ``pins-check`` and ``pins-probe``, the constraints file against the device database
  with its own tests, and a placement probe of the I/O primitives on their pins
* the unit testbenches of each area (``capture-test``, ``dsp-test``, ``units-test``,
  ``acq-test``, ``host-test``) and their mutant runs, which plant bugs in copies of the
  RTL and must see each one caught
* ``doc-check`` and ``doc-check-selftest``, all files of this manual parsed with no
  warning, and planted faults in a copy rejected
* ``tb-selftest`` and ``tb-sim``, the testbench models against each other and the short
  top-level cases, with stalls, slice faults, domain resets and drifting clocks

On commit 853f295 the short set gave 15 passes and 3 listed misses
(``run_cases.py --set short -j 2``, 521 s of wall time). The eight data path cases alone
took 209 s the same way on commit 2797bab, so the short forms add about 310 s at two
simulations at once.
``make -j3 test`` from an empty build folder took 32 min 7 s of wall time and 76 min 43 s
of CPU time on commit 0254f5d, against 28 min 54 s and 64 min 32 s on commit 2797bab, both
on a shared machine under a load of 16 to 21. Of the added CPU time, about 10.5 min is the
short forms and the rest the new planted faults of the capture and DSP tests.

Synthesis of the whole design and packing for the device (``rtl-synth``, ``rtl-pack``)
are meant to run in CI as well but are not in ``make test`` yet. Neither are the
planted-bug runs drawn by ``scripts/mutants.py`` from its fixed list of operators, one
of them in the constraints or flow settings.

Release runs
------------

A release is built from a clean checkout with ``make release``, outside CI. It needs all
of these:

* place and route on the committed seed and three others (``make pnr-seeds``), each
  clock met at its stated rate with hold, on the committed seed and at least one other,
  all four reported, with no allow-fail or allow-unconstrained option
* each clock crossing of the clocks chapter within its routed delay bound, the usb_clk
  toggle path within 8 ns and the bridge clock phase inside its budget, all counted in
  the verdict of the run whose routed result they were read from
* the full cases (``make tb-full``) and the rate cases (``make tb-rates``) in Verilator
* at least 90 % line coverage of the RTL by the testbench (``make coverage``)
* the smoke case passing on the synthesized netlist (``make gate-smoke``)
* a short four-state run in Icarus with no unknown control output after reset
  (``make capture-top-smoke``)
* each port on its pin with its I/O standard
* the bitstream packed
* the record-ring protocol models (``make model``)

Each run that decides something is recorded in ``runs/`` with its figures, failed runs
included, together with the fix that followed.
