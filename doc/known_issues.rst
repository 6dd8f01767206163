Known issues
============

This is the one list of missed targets, failing tests, parts not yet built and known
weaknesses of the image, each with its reason. Figures name the run or command that
produced them. Run records are in ``runs/``.

Timing closure
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - T1
     - The whole image does not close. The routed diagnostic runs of commit 10c9c73
       (``runs/2026-12-21-e-fifo-flags``, static placer, router1, seeds 1 and 3) reach
       clk_dsp 77.75 and 79.67 MHz against 100, clk_mem 123.81 and 125.63 MHz against 125,
       and clk_usb 94.76 and 95.63 MHz against 100; the slice clocks and the bridge pin
       clock meet theirs. clk_dsp is limited on both seeds by the capture slice reader's
       FIFO read enable (about 10.5 ns of routing), clk_usb by the readout FIFO's read
       decision into its block RAM enable, clk_mem by the write FIFO's. Earlier runs:
       commit a90f60e (``runs/2026-12-20-d-second-round``) 79.64 and 83.13, 123.87 and
       126.49, 102.35 and 93.36 MHz; commit 61535a4 (``runs/2026-12-20-c-routed``) 75.47
       to 79.69, 110.17 to 117.72, 88.57 to 100.70 MHz. Between seeds of one netlist the
       figures move by up to 9 MHz.
   * - T2
     - router2 does not converge on the whole image: seeds 1 and 2 of commit 61535a4
       reached 5,104 and 2,695 overused wires and then rose again. The flow uses router1,
       which took 1,937 and 2,646 s.
   * - T3
     - The routed runs were made with ``--timing-allow-fail`` as diagnostics. The release
       runs (four seeds, no allow-fail option) have not been made, and hold is checked only
       as far as nextpnr reported none in those runs.
   * - T4
     - Out of context, on the tree after commit 61535a4, these units still miss the
       one-third margin: capture clk_dsp 114.4 MHz against 133 (``make capture-ooc``), and
       the stage CRCs pass 133 MHz on seed 1 by 0.25 % (143.3 and 141.0 MHz on seeds 2
       and 3). The acquisition manager on commit 8fb5871 (``make acq-ooc``, seeds 1 and 2)
       reaches clk_mem 141.90 and 152.95 MHz against 166 and clk_dsp 142.82 and 136.11 MHz
       against 133; clk_usb passes. Its clk_mem paths are four to seven LUTs with mostly
       routing, ending in the SDRAM command sequencer and the reader's state logic
       (acquisition chapter, timing and resources).
   * - T5
     - Register copies that keep loads local rely on the kept hierarchy and on
       ``(* keep *)`` with one process per copy; only the DSP block's out-of-context
       summary checks that its copies survive synthesis.
   * - T6
     - Most units are spread over the die in the placement (the stage CRCs, the record
       engine, the cascade). Only the DSP block has placement regions.
   * - T7
     - The toggle path from the ``usb_clk`` pin to its first ``clk_usb`` flop (crossing
       X25) must arrive within 8 ns; nothing in the flow constrains it. The routed run
       shows 1.05 ns.
   * - T8
     - The placer's estimates are pessimistic for long nets (a 46-tile net estimated at
       about 4.8 ns routed in 2.7 ns), so an unrouted run cannot judge timing.
   * - T9
     - The write FIFO and the readout FIFO now register the pop beside the block RAM
       enable and land the RAM output in a register (``POP_REGISTER``, from commit
       19ed794 on). The routed whole-image figures in T1 are from before that change, and
       no whole-image run has been made on it.

Function and verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - F1
     - Top-level full cases (``make tb-full``) are not in CI and are not listed as
       expected misses, so that target fails: 8 passed and 10 failed on commit 6963f7b.
       Passing:
       ``clock_stop_300ns``, ``clock_stop_2us``, ``clock_stop_1ms``, ``short_stop_20ns``,
       ``timestamp_wrap``, ``usb_short_stalls``, ``external_trigger``,
       ``range_change_trigger``. The four clock-stop cases passed once their checker
       stopped assuming good_ts within 10 µs of the stop (the capture chapter lets it trail
       by up to one tick, and the valid length of 96 follows the fault rule exactly), and
       the 1 ms case's rejoin poll waits out the stop. Failing, with the first error:
       ``usb_stop`` receives no complete record (the stream ends inside a data packet);
       ``sync_window`` gives stage CRCs that differ from the model; ``slip`` receives only
       the first of two records, with flags 0x01000303 where 0x04000303 is expected;
       ``reset_slice`` receives only the first of two records; ``histogram`` finds no
       stimulus window that gives the bins read; ``crc_repeat`` sees signatures change
       between windows (the earlier results read as zero); ``reset_usb`` gets no reply to a
       read after the USB reset; ``reset_dsp`` gets a bus error on its first read after the
       reset and one record of two; ``memory_reset`` and ``reset_memory`` stop at F2. The
       causes of the others have not been diagnosed.
   * - F2
     - A memory reset drops CKE with rows still open, waits 200 µs with NOPs and only then
       precharges, so the testbench's SDRAM model fails ``reset_memory`` and
       ``memory_reset`` on the maximum tRAS (120 µs). With that check relaxed by hand,
       ``memory_reset`` also misses refresh windows at the cases' refresh scale, answers
       the reset write more than 200 µs late, and never sends the record that was in its
       post-trigger part when the reset came. The controller should precharge all banks
       first and keep refreshing during the wait, or skip the wait when the reset is not a
       power-up. Review finding R6 is covered only by the acquisition unit test.
   * - F3
     - The model re-arms at output j_first + PRE + POST, while the RTL allocates the next
       region after its directory write, about 20 clocks later. Back-to-back records can
       differ in directory word 9 and in which triggers are accepted. The testbench checks
       word 9 only for lying inside its region.
   * - F4
     - A memory reset during an acquisition is not defined in the model, and the testbench
       does not check the ring base after a restart.
   * - F5
     - Outputs already in the cascade pipeline at a ratio change leave with the new ratio
       on ``ratio_log2``; the record engine closes the record at the flush, so no record
       uses them, but the memory-stage CRC could.
   * - F6
     - The overrange flag of a record is an OR over its PRE and POST states without the
       pipeline offset, so its coverage is approximate.
   * - F7
     - The memory-stream stage CRC is read back by the testbench but not compared with the
       model.
   * - F8
     - The DSP unit test checks a fault segment as a subset (every output emitted is
       correct, which outputs survive is not checked exactly). The engine's queue depth of
       4 is shown by the testbench only.
   * - F9
     - After a fault, retraining reuses the stored lane delays and bit rotations. A
       converter restart that moves the bit phase needs a host TRAIN command.
   * - F10
     - An acceptance in the very clock of an asynchronous USB reset is lost and that word
       is sent twice. A USB reset requested while the bridge clock runs may also repeat a
       few words.
   * - F11
     - Test coverage of the RTL lines, the gate-level smoke test on the synthesized
       netlist and long Verilator runs at the stated rates have not been run.
   * - F12
     - Stage CRC changes to R, CRC_PERIOD, LENGTH or CRC_START while windows run are not
       covered by the vectors, nor is a register write in the clock before a window opens.
   * - F13
     - Right after a ring restart that pads a cut packet, the ring releases the oldest
       record at once: the offset from the start position is negative until the pad words
       are accepted, and an unsigned compare reads it as large (seen in the acquisition
       unit test ``memory_reset_data``). No region is overwritten, but a USB reset during
       the pad would rewind to the wrong word. Not fixed; it needs a test with a USB reset
       during the pad.
   * - F14
     - When several slices report in the same clock, the capture delay measurement keeps
       the highest-numbered slice that beats the stored value rather than the largest
       need. The alignment margin hides it.
   * - F15
     - Planted faults that pass: the capture unit test does not notice ``calibrating``
       held one clock too long, and the trigger unit test does not notice a stale
       remaining count for a run that fills a clock from lane 0. The host port test's
       clock-stop checks depend on where the stream stands when the clock stops.
   * - F16
     - A coefficient or offset swap written while no segment is open, within two clocks
       before the segment's first valid input clock, gives that segment mixed offsets. No
       test covers it.
   * - F17
     - The trigger arming timestamp is taken from the corrected stream two clocks late,
       to match the acquisition manager's two input registers. No top-level case runs
       trigger B after A, so this alignment is argued and not tested.
   * - F18
     - The fault chapter says accepted words are committed in 16-clock steps with up to 32
       words sent again after a bridge clock loss; the host port chapter describes a
       two-clock commit with an exact resume point. The host chapter follows the RTL.
   * - F19
     - Every fault gives up to one tick of good data (20 µs in the testbench, about 2,000
       outputs at R = 8), because good_ts advances only when the markers of a launch pass;
       this is as specified. No top-level case checks the 10 µs flagging limit or the
       suspect flag of records beyond good_ts, and the clock-stop checker's upper bound
       comes from the stop time, so any good_ts between the last marker pass and the stop
       passes.
   * - F20
     - The testbench's SDRAM model cannot tell that a memory reset gives up the contents,
       so every retention lapse is an error. It rejects commands while CKE stays low
       (stricter than data sheets), does not check power-down entry during tRP or CKE setup
       and hold, and models self refresh as evenly spaced refreshes. Its refresh-window
       check starts 1 ms after the first mode register set, so the short cases never reach
       it.
   * - F21
     - The ``POP_REGISTER`` mode of ``async_fifo`` has no FIFO testbench of its own. It
       runs only inside the acquisition unit test and the top-level cases, and its
       sustained rate of one word a clock was shown once with a scratch testbench that is
       not in the repository.
   * - F22
     - The acquisition unit test ``memory_reset_data`` expects the zero fill to start
       after word 200, which holds only if a word is still in flight at the bridge when
       the reset is applied. A version of the reader whose header took 16 clocks longer
       made the fill start at word 200 exactly and failed the test, so the check depends
       on timing that the specification does not fix.

Budgets and interfaces
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - B1
     - Logic is over the requirements' estimates: capture about 11,000 LUT-equivalents
       against 3,600 for four slices (training and 64-bit logic), lookup and histogram
       1,018 per slice against 600, stage CRCs about 9,000 to 11,000 against about 3,000,
       acquisition 8,638 against 4,500 (``make acq-size``, commit 8fb5871; the budgets
       chapter gives the causes, mostly 64-bit index arithmetic in the record engine).
       The whole image packs to 52,540 logic cells (62 %, commit 2f7cfc3) against the
       estimate of about 46,000.
   * - B2
     - The bridge data enables and WR_N are not in I/O registers (the enable flops are
       merged by synthesis, and WR_N is gated after its register to hold a refused word).
       The SDRAM read-to-write wait is two clocks longer than needed after the I/O register
       layer.
   * - B3
     - Every I/O budget rests on assumed part and board figures; the bridge's data-sheet
       timing and throughput, and the SDRAM setup and hold, are not checked.
   * - B4
     - The cascade uses 41 multipliers and 20 block RAMs (the window store holds about 5.7
       kbit in 20 RAMs); the whole image uses 97 multipliers and 106 block RAMs.
   * - B5
     - The LVCMOS25 outputs use the default drive, because Trellis sets drive strength
       only on 3.3 V pins. Signal integrity and simultaneous switching are not checked.
   * - B6
     - The decimation margin is thin: HBC alone has 0.37 dB over 90 dB. Passband and
       rejection figures leave out stage rounding noise.
   * - B7
     - The URC PLL feedback net is left on general routing by nextpnr-ecp5, because the
       eight fabric-driving globals are taken, so the feedback may not match the delay of
       the ``clk_usb`` global tree and the phase used in the bridge budget is unchecked.
   * - B8
     - Between ULC PLL lock and the first accepted software reset request the margin is one
       DSP clock (units leave reset after the third clock, requests are accepted after the
       fourth).
