Design review
=============

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete failing case.
The plan was fixed as stated in the fix column, and the last column names the test or
run that covers the finding. Rows R1 to R13 come from the first review and rows C1 to C5
from a second review of the fixed plan. A later change of the architecture adds rows.

The testbench cases named in the last column are described in the verification chapter.
Their state at the last run is given in the table below the findings, and failing cases
are entered in the known-issues list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a fixed SYNC launch phase, about 40 % of boards put one converter's SYNC
       inside its setup and hold window, so its marker moves by one sample from tick to
       tick. The slice faulted on every move and could rejoin 5 ns off with good status.
     - serious
     - SYNC of each side is launched through an adjustable output delay and calibrated
       to the middle of the stable window with the tick-interval counters. Markers are
       compared across slices, and the calibrated alignment is kept.
     - ``sync_window``
   * - R2
     - Numbering and CRC restarts followed synchronized clock events, which move by one
       DSP clock (8 samples) with clock phase. At R = 16 the kept outputs sat half an
       output away from the model's, and signatures changed between boards.
     - serious
     - The timestamp is tied to the first aligned marker sample and every CRC window is
       defined by timestamps. The tick is used only for reporting and SYNC generation.
     - ``phase_a`` and ``phase_b``
   * - R3
     - A reset of one side of a dual-clock FIFO made its Gray pointer jump (300 to 0,
       six bits at once), so the slice faulted again and never rejoined. A USB reset
       resent 650 words, and toggle handshakes gave phantom transfers.
     - serious
     - Each crossing resets as a unit. Both pointers or toggles clear together, and
       checks stay masked until both sides are out of reset.
     - ``reset_slice``, ``reset_dsp``, ``reset_memory``, ``reset_usb``, ``async_fifo``
       unit test
   * - R4
     - A slice clock stop shorter than the FIFO level and the time-out tripped nothing.
       A 300 ns stop left the slice 240 samples out of step with valid outputs.
     - serious
     - A clock monitor counts slice clocks over a fixed DSP window, exact to one, and a
       FIFO level window is checked. Either trips within a few microseconds.
     - ``clock_stop_300ns``, ``clock_stop_2us``, ``clock_stop_1ms``
   * - R5
     - After a cable pull the URC PLL free-runs with LOCK high and TXE_N frozen, so
       readout words handed to a stopped bridge counted as read and were overwritten.
     - serious
     - A DSP-clock monitor of a toggle from the bridge clock asserts the USB reset on a
       time-out. The read pointer advances only over words the bridge accepted.
     - ``usb_stop``
   * - R6
     - A memory reset with 30 MB of unread records left the directory pointing at lost
       data, so readout stalled or streamed stale words under valid headers.
     - serious
     - A memory reset marks all records not fully read as lost, and both ring pointers
       restart together by handshake.
     - ``memory_reset``, record-ring protocol model
   * - R7
     - Minimax half-bands for a 0.4 passband need about 43 multipliers at 93 dB and 45
       at 99 dB, against 40 planned. The pre-added sums are 19 bits.
     - minor
     - Rejection target of at least 90 dB, cascade budgeted at 48 multipliers. Pre-added
       sums of two 17-bit samples are 18 bits and enter the multiplier exactly.
     - decimation results at every ratio, with the alias rejection measured through the
       bit-exact cascade, synthesis report
   * - R8
     - Parallel CRC-32 at 128 to 144 bits a clock takes 850 to 930 LUTs each, about
       3,000 in all, against 1,500 planned for the whole unit.
     - minor
     - Budgeted at about 3,000 LUTs for the CRCs.
     - synthesis report per unit
   * - R9
     - With a three-clock read-modify-write loop, hits A, B, A on a grounded input lose
       a count. A 36-bit bin wraps after 687 s of DC on one lane.
     - minor
     - Forwarding from every stage between read and write, and saturating bins.
     - ``histogram``, lookup unit test
   * - R10
     - A 48-bit timestamp wraps after 4.07 days, which breaks j·R comparisons and
       B after A.
     - minor
     - 64-bit timestamp.
     - ``timestamp_wrap``
   * - R11
     - If reading starts as soon as the last marker is seen, a retrained slice whose
       word phase moved by one edge-clock cycle arrives late and never rejoins.
     - minor
     - Reading starts a fixed margin behind the latest marker.
     - ``restart_word_phase``
   * - R12
     - An asynchronous trigger through two flops lands 0 to 20 ns late, up to two
       outputs at R = 8.
     - minor
     - The trigger input is sampled in its I/O cell on both DSP clock edges (5 ns).
     - ``external_trigger``
   * - R13
     - A half-band cascade gives only power-of-two ratios, while the requirement gives
       a range from 8 to 4,096.
     - minor
     - None. Both range ends are powers of two, and the identical passband shape at
       every ratio is what overlaying records relies on. The ratio is specified as a
       power of two.
     - ``trigger_ratios``, decimation results at every ratio
   * - C1
     - One lost data-clock cycle shifts a slice by one sample. The clock count and the
       FIFO level stay inside their tolerances and a one-sample marker difference was
       only reported, so the slice stayed 5 ns out of place in every later record.
     - serious
     - Any marker displacement after calibration faults the slice. Before it rejoins,
       SYNC is stepped to either side to tell a real slip from a SYNC window problem,
       which is reported as a calibration fault.
     - ``slip``
   * - C2
     - A 20 ns clock stop loses four samples but is seen only at the end of the monitor
       window, about 2 µs later. Some 200 wrong outputs at R = 8 reach the record inside
       its valid length.
     - serious
     - Capture reports good_ts. The valid length ends at the last output whose support
       lies at or before good_ts, and closed records beyond it are flagged suspect.
     - ``short_stop_20ns``, ``fault_timing_stop``, ``suspect_in_ring``,
       ``suspect_after_readout``
   * - C3
     - After all four converters restart, the read side can start one DSP clock later,
       so an external trigger converted with a fixed latency lands a whole output early
       at R = 8.
     - serious
     - The external trigger is numbered from the DSP clock count of the last SYNC launch
       and the timestamp of the marker it produced.
     - ``range_change_trigger``
   * - C4
     - With the monitor's toggle flop behind the URC PLL, a free-running PLL keeps the
       toggle alive after a cable pull, so the USB reset never comes.
     - serious
     - The toggle flop is clocked from the ``usb_clk`` pin ahead of the PLL, and the
       time-out resets the PLL as well as the USB domain.
     - ``usb_stop``
   * - C5
     - With a 1 s tick and R = 4,096 the markers are 195,312.5 outputs apart, so windows
       tied to markers change length and pattern phase, and the signature changes from
       tick to tick on a good board.
     - minor
     - Each CRC window has a programmed start timestamp, a fixed length and an optional
       period.
     - ``crc_repeat``

State of the covering tests
---------------------------

The long top-level cases were run with ``make tb-full`` on commits f9e0b0a and ec1717c,
where all 29 passed on each, and the short ones with ``make tb-sim`` on the commit of the README's status. The
unit testbenches named below run in ``make test``.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Covering case or run
     - Result
   * - R1
     - ``sync_window``
     - pass
   * - R2
     - ``phase_a``, ``phase_b``
     - pass
   * - R3
     - ``reset_slice``, ``reset_dsp``, ``reset_memory``, ``reset_usb`` and their short
       forms, ``async_fifo`` unit test
     - pass
   * - R4
     - ``clock_stop_300ns``, ``clock_stop_2us``, ``clock_stop_1ms``,
       ``fault_timing_stop``
     - pass
   * - R5, C4
     - ``usb_stop``, host port unit test (bridge clock stops at four points)
     - pass
   * - R6
     - ``memory_reset``, ``reset_memory``, ``usb_reset_pad``, record-ring protocol model
     - pass
   * - R7
     - decimation results (``make model-results``)
     - met, lowest measured alias rejection 90.15 dB at R = 8
   * - R8
     - unit synthesis of the stage CRCs (budgets chapter)
     - 6,882 LUT-equivalents against the 3,000 of the fix (commit 41cbb75, known issues
       B1)
   * - R9
     - ``histogram``, lookup unit test
     - pass
   * - R10
     - ``timestamp_wrap``
     - pass
   * - R11
     - ``restart_word_phase``
     - pass
   * - R12
     - ``external_trigger``
     - pass
   * - R13
     - ``trigger_ratios``, decimation results
     - pass, since the arming bound of known issues F27
   * - C1
     - ``slip``, ``fault_timing_slip``, capture unit test
     - pass (``fault_timing_slip`` flags slips in 1.6 to 2.9 µs)
   * - C2
     - ``short_stop_20ns``, ``fault_timing_stop``, ``suspect_in_ring``,
       ``suspect_after_readout``
     - pass (``suspect_in_ring`` with the fault timed for check launches, known issues
       F41, and ``suspect_after_readout`` with the suspect range registers, known issues
       F26)
   * - C3
     - ``range_change_trigger``
     - pass
   * - C5
     - ``crc_repeat``, stage CRC unit test
     - pass; the unit test has no listed miss since the first-window fix (known issues
       F12), and ``crc_repeat`` uses CRC_PERIOD of two tick periods, as the stage CRC
       registers now require (known issues F1)
