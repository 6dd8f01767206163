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
     - Open. The release run of commit a8d9e38 (``make pnr-seeds``,
       ``runs/2026-12-25-b-release``), the RTL with the rule for triggers after the end of
       their segment, misses clk_dsp on every seed (83.16, 81.67, 78.33 and 84.70 MHz on seeds 1 to 4), on the record engine's
       decisions that run from the ring's down flag through the end and withdrawal tests
       into the re-arm point, with 4.49 ns of routing on the down flag alone (seed 3). Out
       of context ``acq_record`` reaches 110.45 to 121.83 MHz on seeds 1 to 3, against
       121.74 to 130.06 MHz before the change, after the steps of
       ``runs/2026-12-25-a-ended-segment`` had brought it up from 76.14 to 90.01 MHz. The
       image of this RTL is therefore not closed, and the release run of commit 4dc46bd
       below is the last that met every check. Before the change: the release run of commit 4dc46bd (``make pnr-seeds``,
       ``runs/2026-12-23-b-release``) meets every check on seeds 1, 2 and 4, with clk_dsp
       at 104.82, 105.66 and 101.70 MHz against 100, and seed 3 misses clk_dsp at
       97.70 MHz on the record engine's take and emit decision into the write offset,
       from the ring's down flag through the state, with 8.53 ns of routing. That path is
       also the worst of seed 1, and seeds 2 and 4 are set by register-bus read paths
       (the fabric's acknowledge enable, the stage CRC read data). The first run of the
       end-of-segment rule (commit 7b4d06e, ``runs/2026-12-23-a-flush-end``) missed
       clk_dsp on seeds 1, 3 and 4 at 97.36, 95.44 and 95.04 MHz, on the compare of the
       output index with the record's last output in the POST decision, which commit
       4dc46bd makes a clock ahead. The release run of commit 344cf13
       (``runs/2026-12-22-i-release``) met every check on seeds 1, 2 and 3, with clk_dsp
       at 102.47, 101.68 and 103.87 MHz, and seed 4 missed clk_dsp at 94.02 MHz on the
       suspect walk's path into the directory's block RAM address. On its passing seeds
       clk_dsp was set by the record engine, from the output index and the gap flag into
       the take and emit decisions and the region bookkeeping. The first run
       of the segment rule (commit b432e10, ``runs/2026-12-22-h-segment-rule``) met seeds 2
       and 4 only, with seed 1 at 99.02 MHz on the gap re-arm sum and seed 3 at 99.70 MHz
       on the register-bus fabric. The release run of commit 7491408
       (``runs/2026-12-22-f-release``) met seeds 1, 2 and 3 at 101.82, 103.22 and
       101.62 MHz and missed seed 4 at 95.32 MHz on the path from the gap flag into the
       trigger acceptance, which the segment rule removed. There clk_dsp was set by a slice
       fault through the cascade's flush decision into the correction unit's coefficient
       swap and by the register-bus fabric's acknowledge enable. The run of commit be31e2b,
       one reset copy earlier (``runs/2026-12-22-e-probe-gap-release``), met every check on
       seeds 2 and 4 only, missing clk_mem on seed 1 at 119.80 MHz on the memory reset and
       clk_dsp on seed 3 at 99.57 MHz on the fabric. The fault-to-swap path also set clk_dsp at 97.43 and
       92.66 MHz on the run of commit 4602939 (``runs/2026-12-22-c-read-steps``), so a
       change of the netlist can move a seed below 100 MHz. Registering the swap
       permission at the correction unit, splitting the record engine's take decision
       from the gap flag and registering the walk's directory address are the next fixes.
       The release of commit 80acc04 (``runs/2026-12-22-b-release``) met seeds 1, 2 and 4 at 103.87, 104.62 and
       100.21 MHz. Its repairs first missed clk_dsp at 88.93 to 100.51 MHz on the
       combiner's event compares, a full-rate stage CRC's opening decision and the register
       read picks (``runs/2026-12-22-a-repairs-layout``). Earlier rounds: commit ec1717c
       met all four seeds at 100.22 to 110.44 MHz (``runs/2026-12-21-p-release``); commit
       7659f3d 91.26 to 108.04 MHz (``runs/2026-12-21-l-index-copies``); commit 1f63b0e
       97.30 to 108.26 MHz (``runs/2026-12-21-j-readback-copies``); commits e5ba1fd and
       77d0e2b 90.52 to 96.81 MHz (``runs/2026-12-21-i-read-copies``,
       ``runs/2026-12-21-h-four-seeds``).
   * - T2
     - router2 does not converge on the whole image: seeds 1 and 2 of commit 61535a4
       reached 5,104 and 2,695 overused wires and then rose again. The flow uses router1,
       which took 1,937 and 2,646 s.
   * - T3
     - Fixed. ``make pnr-seeds`` runs every seed to its end without the allow-fail option,
       reports all of them and passes when the committed seed and at least one other meet
       every clock, hold and crossing. On commit ec1717c it passed with all four seeds met.
       Hold is checked as far as nextpnr reports it, and it reported no hold violation.
       The earlier runs in ``runs/`` were made with ``make pnr-diagnostic``, which uses the
       same commands with ``--timing-allow-fail``.
   * - T4
     - Out of context the acquisition manager misses the one-third margin. On commit
       fc4eead (``make acq-ooc``, seeds 1 and 2) it reaches clk_mem 147.23 and 144.63 MHz
       against 166 and clk_dsp 114.96 and 110.16 MHz against 133, and ``acq_record`` alone
       133.07 and 140.23 MHz (acquisition chapter, timing and resources). The clk_mem
       paths are four to eight LUTs, mostly routing, inside the SDRAM controller, and the
       clk_dsp path runs through the record engine's take decision and pairing select,
       whose cells are spread over the die (F27). On commit ec1717c, with the suspect walk,
       the arming index and the record engine's copies together, seeds 1 and 2 give clk_dsp
       116.59 and 118.79 MHz, clk_mem 132.73 and 123.29 MHz and clk_usb 156.91 and 160.41
       MHz for the whole unit, ``acq_memory`` alone 152.74 and 152.37 MHz and
       ``acq_record`` alone 129.62 and 135.30 MHz. With the record engine repairs of
       commit 1fd23fa, seeds 1 and 2 give clk_dsp 118.92 and 128.73 MHz, clk_mem 139.84
       and 138.60 MHz and clk_usb 149.16 and 155.79 MHz for the whole unit,
       ``acq_memory`` alone 155.50 and 154.70 MHz and ``acq_record`` alone 131.04 and
       134.63 MHz. The stage CRCs pass at 164.26, 153.42, 163.13 and 151.29 MHz on seeds
       1 to 4 (commit afb39fc) and the DSP block at 153.96 MHz (commit 7be9fe7, heap
       placer, seed 1). Capture passes on seed 2 only (T10, B10) and the host port misses
       on two of three seeds (T12). With the output tick and the overrange mark repairs of
       commit 95d9de8, seeds 1 to 4 give clk_dsp 132.31, 123.50, 114.85 and 126.68 MHz for
       the whole unit and 112.38, 128.04, 122.67 and 120.19 MHz for ``acq_record`` alone
       (131.04, 134.63, 126.63 and 125.47 MHz on commit 6dfc957), whose worst path lies in
       the token staging queue on every seed of both. With the segment rule (commit
       b59d19c, the RTL of the release run of commit 344cf13), seeds 1 and 2 give clk_dsp
       82.39 and 104.60 MHz, clk_mem 136.20 and 136.80 MHz and clk_usb 152.70 and
       146.74 MHz for the whole unit, ``acq_memory`` alone 155.50 and 154.70 MHz and
       ``acq_record`` alone 124.64 and 124.78 MHz. The whole unit's clk_dsp path on seed 1
       runs from the record engine's pairing parity into its segment comparison with
       10.22 ns of routing, 3.79 ns of it on one net, and the whole image meets clk_dsp on
       three of four seeds all the same (T1). With the flush handled 17 clocks late
       (commit 298d39c), seeds 1, 2 and 3 give clk_dsp 105.61, 89.94 and 106.91 MHz for
       the whole unit (82.39, 104.60 and 89.45 MHz before it) and 116.36, 114.86 and
       116.59 MHz for ``acq_record`` alone (124.64, 124.78 and 125.13 MHz before), whose
       worst path runs from ``token_full`` into the token staging enables with about
       6.7 ns of its 8.6 ns in routing. With the end of a record found a clock ahead
       (commit 47f1b7f, the RTL of the release run of commit 4dc46bd), seeds 1, 2 and 3
       give clk_dsp 105.88, 104.24 and 87.04 MHz, clk_mem 139.61, 136.63 and 141.56 MHz
       and clk_usb 149.75, 148.59 and 148.77 MHz for the whole unit, ``acq_memory`` alone
       155.50, 154.70 and 159.08 MHz and ``acq_record`` alone 126.18, 121.74 and
       130.06 MHz. With the rule for triggers after the end of their segment (commit
       a8d9e38), seeds 1, 2 and 3 give clk_dsp 103.67, 107.07 and 109.33 MHz, clk_mem
       131.54, 128.98 and 136.80 MHz and clk_usb 156.32, 153.52 and 160.26 MHz for the
       whole unit, ``acq_memory`` alone 155.50, 154.70 and 159.08 MHz and ``acq_record``
       alone 121.83, 110.45 and 119.09 MHz. The whole unit's clk_dsp is below the 116.59
       and 118.79 MHz that seeds 1 and 2 gave on commit ec1717c. The first version of the
       rule (commit f48b64f) gave 75.68, 71.13 and 80.57 MHz for the whole unit and 76.14,
       90.01 and 89.85 MHz for ``acq_record`` alone, and the steps that followed are in
       ``runs/2026-12-25-a-ended-segment``.
   * - T5
     - Register copies that keep loads local rely on the kept hierarchy and on
       ``(* keep *)`` with one process per copy; only the DSP block's out-of-context
       summary checks that its copies survive synthesis.
   * - T6
     - Only the DSP block has placement regions in the flow. A region per unit
       (``flow/image_floorplan.py``, chosen with ``PNR_FLOORPLAN``) legalises, but on the
       integration netlist it placed with 10 % more wire, its placer estimate of clk_dsp was
       56.8 MHz against 77.4 MHz, and router1 had not finished after 4,258 s where the DSP-only
       plan finished in 2,286 s (``runs/2026-12-21-g-integration``). The floorplan chapter
       gives both plans.
   * - T7
     - The toggle path from the ``usb_clk`` pin to its first ``clk_usb`` flop (crossing
       X25) is read from every routed run by ``scripts/pnr_summary.py``, which fails the
       run above 8 ns or when the path is missing. nextpnr reports it as a cross-domain
       path, so the figure starts at the clock pin of the pin-clock flop and leaves out
       the route of ``usb_clk`` to that flop. The hold side of the crossing's bound is not
       checked. The routed run of commit 10c9c73 (seed 1) gives 1.06 ns.
   * - T8
     - The placer's estimates are pessimistic for long nets (a 46-tile net estimated at
       about 4.8 ns routed in 2.7 ns), so an unrouted run cannot judge timing.
   * - T9
     - Fixed. Out of context the host port after commit 061ba1a missed the one-third
       margin on seed 2 (``clk_usb`` 132.38 MHz and ``clk_dsp`` 132.73 MHz against 133). On
       commit aa896a9, with the bridge writer of F35, seeds 1 to 3 give ``clk_usb`` 140.98,
       137.12 and 143.43 MHz and ``clk_dsp`` 139.37, 145.69 and 144.45 MHz.
   * - T10
     - Out of context, the capture unit of commit 76d0959 (check launches) passes
       ``make capture-ooc`` on seed 1 with ``clk_dsp`` at 133.64 MHz, 0.5 % above the
       target, down from 139.1 MHz at commit 4ebbac1. The worst path (a slice's clock
       monitor to its FIFO read-side reset) is 77 % routing. Other seeds were not run.
       On commit 54d34e9, where a REALIGN empties the capture FIFO, seed 1 gives
       ``clk_dsp`` 134.05 MHz and ``adc_dclk[3]`` 131.98 MHz against 133, on a path inside
       the slice's training logic that the change does not touch, with 6.08 ns of its
       7.58 ns in routing. Seed 2 meets every clock (``clk_dsp`` 138.83 MHz, slice clocks
       134.43 to 188.39 MHz). With the probe request masked (commit 6446a08), seed 1 gives
       ``clk_dsp`` 132.35 MHz and ``adc_dclk[1]`` 131.23 MHz, on the side sequencer's
       settled logic into the leave registers (5.85 of 7.56 ns routing), and seed 2 meets
       every clock (``clk_dsp`` 137.21 MHz, slice clocks 138.89 to 170.50 MHz).
   * - T11
     - Fixed. The write FIFO and the readout FIFO register the pop beside the block RAM
       enable and land the RAM output in a register (``POP_REGISTER``, from commit
       19ed794 on). The release run of commit ec1717c (``runs/2026-12-21-p-release``)
       contains them and meets every clock, hold and crossing on all four seeds (T1).
   * - T12
     - Out of context the host port misses the one-third margin on ``clk_usb`` since the
       transmit buffer grew to 16 words (F35): ``make host-ooc`` on commit 91caad9 gives
       132.54, 141.58 and 131.35 MHz on seeds 1 to 3 against 133, where commit 873db0f
       gave 140.98 MHz on seed 1. The worst path runs from the reply FIFO's block RAM
       output (5.05 ns clock to output) into ``host_protocol.reply_held``, outside the
       writer. An output register on that FIFO, with the protocol taking one more clock
       of latency, is the fix and has not been made.
   * - T13
     - On commit 344cf13 clk_mem lies at 132.94 to 149.14 MHz on all four seeds
       (``runs/2026-12-22-i-release``), and the reader's read request into its crossing
       sets it on seed 1 (132.94 MHz). On commit 7491408 it lay at 134.37 to 145.67 MHz
       (``runs/2026-12-22-f-release``), after the readout FIFO took its own copy of the
       memory reset, which had limited seed 1 of commit be31e2b at 119.80 MHz. The reader
       path below set clk_mem on seed 3 of that run (134.37 MHz). clk_mem fell by about 10 MHz
       with the record engine repairs: the release run of commit 80acc04 gives 133.83, 137.48 and 132.89 MHz on seeds 1, 2 and 4 and misses
       on seed 3 at 120.22 MHz against 125 (142.55 to 149.12 MHz on commit ec1717c). The
       limiter is a path inside the reader, from its registered record and room flags
       through the CRC start and output word selects into the carry chain of its burst
       count (5 LUTs, 6.82 ns of routing over cells placed up to 17 columns apart). The
       repairs added the suspect walk's flag (crossing X28) to the room flag's input and
       grew the unit, and the reader's cells are spread further than on commit ec1717c.
       Out of context the whole acquisition unit gives 139.84 and 138.60 MHz on seeds 1
       and 2 (T4). Splitting that path with a register is the next fix.

Function and verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - F1
     - Fixed. ``make tb-full`` on commit f9e0b0a (29 cases, four at once, 742 s): 29
       passed, none failed, and no case is a listed miss. On commit 9546a46 the same set
       gave 26 passes and the three listed misses ``crc_repeat``, ``suspect_after_readout``
       (F26) and ``trigger_ratios`` (F27). ``crc_repeat`` failed because the capture
       signature covers the marker bit, and check launches put markers at different places
       in each window when the window period (32,768 samples) is not a multiple of the tick
       period (16,000 samples in the testbench). The stage CRC registers now require
       CRC_PERIOD to be a multiple of the tick period and of the pattern period, and the
       case uses 32,000 samples and a pattern of 1,000 slots. On commit e057463 ``slip``
       and ``sync_window`` had taken the launch that measured D from the reply to the
       REALIGN write, which a check launch can precede; the testbench now logs every SYNC
       launch and REALIGN at the DSP clock and takes the first launch after the command
       (capture register chapter, Alignment and numbering). ``suspect_in_ring`` had stopped
       the converter too late for any record to lie beyond good_ts (F41). The long cases
       are not in CI. Earlier testbench faults that were corrected, each against the
       specification's section: the SYNC lines shared one inertial delay, the bridge clock
       stop came before readout began, the reset cases armed before the slice could rejoin
       or read while the domain was in reset, ``crc_repeat`` compared window counts with
       signatures, the histogram search took the wrong word parity, and the converter model
       dropped bit edges on a restart. Commit ec1717c, which changes the record engine's
       emit word select and its copy of the ring's down flag, passed all 29 as well (792 s).
   * - F2
     - A memory reset now closes every open row, keeps refreshing and re-initializes the
       SDRAM without the power-up wait, and ``memory_reset``, ``reset_memory`` and
       ``short_reset_memory`` pass with no SDRAM model error (commit 06114dd). A loss of main
       PLL lock still drops CKE with rows open, because the memory clock stops with it, and
       no case covers it. At the assertion of a memory reset the controller samples the write
       FIFO's link and the reader's read request with one flop each, because both come from
       logic that the reset clears asynchronously.
   * - F3
     - The model and the RTL re-arm at output j_first + PRE + POST + 32 after a record of
       full length, and the testbench checks word 9 and the leading half word of such
       records exactly. A record closed at once by a late trigger re-arms at the first
       output after its close, which the model does not cover, as it covers no late
       trigger. The combiner's arming timestamp for B after A still comes from ``y_ts`` at
       the allocation, not from j_arm·R as in the model. No top-level case has a trigger
       held while a record closes.
   * - F4
     - A memory reset ends the acquisition, as the acquisition chapter states, in the
       model and the RTL, and the testbench requires ring address 0 for the first region
       after every ring restart. An ARM written before the ring restart is held until it,
       which no test covers.
   * - F5
     - Outputs already in the cascade pipeline at a ratio change leave with the new ratio
       on ``ratio_log2``; the record engine closes the record at the flush, so no record
       uses them. The cascade and memory stage CRCs drop an open window at a change of R
       and take no sample for 16 clocks (data path chapter, Stage CRCs). That this covers
       every such output rests on the latencies (words of the old ratio reach the unit
       within a few clocks, the new segment's first output after more than 30). The
       stage CRC unit test changes R in three cases, with both windows open, in the clock
       after a cascade window's last output, and with a memory window open. Outputs of the
       old ratio arrive there for four clocks after the change with the new R on
       ``ratio_log2``, and the new segment starts 31 clocks after it. The expected windows
       follow the data path chapter's rule, applied in the vector generator because the
       model keeps R fixed. The unit passes them, and a stage that takes the old outputs
       or keeps its window across the change fails them (``units-mutants``,
       ``crc_ratio_no_hold`` and ``crc_ratio_no_drop``). The latencies of the cascade and
       the acquisition unit are not taken from their RTL in this test.
   * - F6
     - The overrange flag follows the samples of the valid outputs, and the short case
       ``overrange`` checks it record by record. It is still set too readily in a record
       whose valid length ends before an output written ahead of the trigger's
       acceptance (a late trigger, or a fault whose good_ts lies before the acceptance),
       where any marked output at or after j_first counts. The acquisition unit testbench
       drives overrange only in ``overrange_gap``, ``overrange_flush`` and
       ``overrange_segment``, at R = 8 with a fixed lookup lead of 48 outputs.
   * - F7
     - The memory-stream stage CRC is compared with the model only in ``memory_crc``, over
       a window inside one record's pre-trigger writes, where it passes on commit 81278a2.
       The other cases read it back without a comparison, because their windows take in
       the start of writing after an arm, which is not visible at the ports.
   * - F8
     - The DSP unit test checks which outputs of its fault segment survive against the
       fault rule, but the cut before the fault is exact only to the range of the latency
       table (R = 16: 44 to 45 clocks), and the start of the segment after the fault is
       taken from SEGMENT_TS. The engine's queue depth of 4 is shown by the testbench only.
   * - F9
     - After a fault, retraining reuses the stored lane delays and bit rotations. Since
       commit b2a4cff a slice that streams through a launch period without a marker shifts
       all its lanes by one bit, which recovers a converter restart that moves the bit
       phase (a word phase change is taken up by the marker alignment). While the input is
       held in overrange the search can stop on the overrange flag taken for a marker.
       ``restart_phase`` and ``restart_word_phase`` failed until the converter model's
       restart shift was fixed (F29). With it, and with the check launches of the capture
       chapter, all four slices were aligned again 14.3 µs and 11.9 µs after the converter
       reset (1 µs stop included, commit 76d0959), with only the level fault recorded, and
       the next record matched the model. The restart cases were not run with the fixed
       model on the capture unit without check launches.

   * - F10
     - Fixed. An acceptance in the clock of an asynchronous USB reset was lost to the count
       and that word sent twice, and a USB reset with the bridge clock running repeated the
       acceptances still on their way (six words sent twice in ``reset_usb`` on commit
       2797bab). WR_N now stops on a clock edge and the accepted count runs through the
       reset (host port chapter, USB reset). In ``reset_usb`` on commit af4543a, WR_N was
       low when the reset was asserted, the bridge took one word before it stopped, and
       the record arrived exact.
   * - F11
     - Line coverage and the gate-level smoke test now run (``make coverage``,
       ``make gate-smoke``, verification chapter). On commit 0f164e0 the short and full
       sets covered 4,929 of the 5,285 RTL lines (93.3 %) against the 90 % target, and
       the short set alone 4,668 (88.3 %). Lines of functions that only compute
       parameters count as missed, and the unit testbenches were not built with
       coverage. On the netlist, ``stage_crcs`` failed on commit 0f164e0 with the lookup,
       correction and cascade CRCs off the model, because the DP16KD model packed 1-bit
       words over all 18 bits of each word (``runs/2026-12-21-o-gate-smoke``). With the
       model fixed, ``make gate-smoke`` passed ``stage_crcs`` and ``r8`` on the netlist
       of commit c573377 (23 min 34 s, of which 17 min 13 s was the build). Only those
       two cases have run at gate level, and the netlist has no delays. The
       four-state Icarus run of the top (``capture-top-smoke``) passed on commit c573377
       with no unknown control output 4 µs after reset. The rate runs are covered by F21
       and B9.
   * - F12
     - Fixed. The full-rate stage CRCs ended the first window after an arm with the last
       lane of the previous arm's LENGTH when that window opened on the sample at the
       unit's input in the clock of the arm's acknowledge, the earliest sample that the
       register chapter (Stage CRCs) allows. The start compare decoded the last lane from
       ``last_offset``, which takes the new length a clock after the arm and so a clock too
       late for that window. Since commit 7402b26 it decodes it from ``length_less``,
       which holds the new length from the clock after the arm. Cases 0x102 (CRC_START in
       lane 5 of the acknowledge clock) and 0x103 (CRC_START in the clock before) of the
       stage CRC unit test then gave the model's signatures and left its misses list. The
       mutant ``crc_arm_old_length`` restores the old decode and is reported in case 0x102.
       On commit e6630d0 ``make units-test units-mutants`` passed with every case and all
       13 mutants, and the top-level cases ``stage_crcs``, ``memory_crc`` and
       ``short_reset_dsp`` passed (``crc_repeat`` stays a listed miss, see F1). Out of
       context (register chapter, Stage CRCs) the fix alone left the unit at 141.88,
       158.20, 159.54 and 153.26 MHz on seeds 1 to 4, limited by the settings write
       decode. With that decode registered beside the bus inputs (commit e6630d0) it
       reaches 157.88, 160.13, 163.75 and 169.64 MHz.
   * - F13
     - The ring no longer releases a record during a restart pad, and a rewind inside the pad
       resends the rest of the pad (unit test ``memory_reset_pad_usb``, which stalls on the
       ring and reader of commit 2797bab). Before that, the offset from the start position
       was negative until the pad words were accepted and an unsigned compare read it as
       large. The top-level case ``usb_reset_pad`` stops the bridge clock while a memory
       reset's pad fills a cut header packet; on commit 2797bab the readout FIFO then stayed
       empty and register replies were blocked for good. It passes on the RTL of commit
       06114dd once its records are taken on external trigger pulses, because a software
       trigger is a register write whose reply waits for the open packet to end (interface
       chapter, host protocol). No case has a second memory reset during a pad.
   * - F14
     - When several slices reported in the same clock, the capture delay measurement of
       commit 61535a4 kept the highest-numbered slice that beat the stored value rather
       than the largest need, and the alignment margin hid it. The per-slice maxima and
       the two-step combine of commit a90f60e take the largest need. ``make
       capture-delay-test`` sets ALIGN_MARGIN to 0 and makes 12 measurements, each with a
       larger need behind a higher-numbered slice in one clock, and requires D to equal
       the largest need. It fails all 12 on the capture unit of commit 61535a4 and passes
       on the current tree.

   * - F15
     - Of the planted faults that passed, those of the capture and host port tests are now
       caught (see the verification chapter). The trigger fault with a stale remaining
       count for a run that fills a clock from lane 0 could not be rebuilt as a fault that
       passes. A run that starts where the last lane of the clock before failed the level
       finds the count loaded with WIDTH exactly, and one that starts after a clear is not
       valid, so a scan stage or update that takes the stored count there is equivalent.
       The form that skips the update is caught, and the trigger test now also runs
       whole-clock runs from lane 0. Every fault that the planted-fault operators draw on
       the run logic (``trigger_unit.sv`` lines 195 to 345) is caught, except one
       equivalent and one that does not build.
   * - F16
     - A coefficient or offset swap written with no segment open, one or two clocks after
       the segment's first valid lut_code clock (that is, one or two clocks before its
       first valid merged clock), was made at once on commit cbe4fdc. The new offset then
       reached the merge after the segment's first samples, so its first one or two y
       clocks matched neither set. The swap is now also held while a valid clock is in the
       merge's input registers, and the correction and cascade registers section states
       the rule to the clock. ``make dsp-test`` writes the swap on each clock from 3
       before to 4 after the first valid input clock and 8 before and after it, at ratio
       8, and checks every valid y clock, the outputs and the readback against that rule.
       Commit cbe4fdc fails the writes 1 and 2 clocks after it, and its condition is a
       planted fault of ``dsp-mutants``. Not exercised: a swap written just after a flush
       that discarded a valid input (made a clock later by the rule), and swaps at other
       ratios.
   * - F17
     - The trigger arming timestamp is taken from the corrected stream two clocks late,
       to match the acquisition manager's two input registers. ``trigger_b_after_a`` runs
       B after A at the top level (armed before an A event, armed after one, and the
       engine's own second arming) and passes on commit 81278a2. No case places an A
       event within two clocks of the arming, because the arming time depends on the bus
       latency, so the two-clock alignment itself is argued and not tested.
   * - F18
     - Fixed. The fault chapter said accepted words were committed in 16-clock steps with
       up to 32 words sent again, against the host port chapter's two-clock commit. Both
       now state the two-clock commit with an exact resume point, for a bridge clock loss
       and for a USB reset with the clock running.
   * - F19
     - Every fault gives up to one tick of good data (20 µs in the testbench, about 2,000
       outputs at R = 8), because good_ts advances only when the markers of a launch pass;
       this is as specified. ``fault_timing_stop`` reads a 300 ns stop's faulted bit in
       housekeeping STATUS 0.51 to 0.63 µs after the stop on the four slices, and its cause
       in the capture FAULT register, polled next, 1.13 to 1.24 µs after it.
       ``fault_timing_training`` reads the training fault 0.25 to 1.23 µs after the end
       of the failed sweep (``run_cases.py --case fault_timing_stop --case
       fault_timing_training``, commits 36ba64c and 81278a2). ``suspect_in_ring`` finds the suspect flag on every unread
       closed record beyond good_ts. The clock-stop checker's upper bound still comes from
       the stop time, so any good_ts between the last marker pass and the stop passes.
   * - F20
     - The testbench's SDRAM model cannot tell that a memory reset gives up the contents,
       so every retention lapse is an error. It rejects commands while CKE stays low
       (stricter than data sheets), does not check power-down entry during tRP or CKE setup
       and hold, and models self refresh as evenly spaced refreshes. Its refresh-window
       check starts one window after the first mode register set, 1 ms at the cases'
       scale, so of the short cases only ``short_stalls`` (scale 512, 125 µs) reaches it.
   * - F21
     - Fixed. ``short_stall_bursts`` ran into its time limit inside the second record's
       data packet because the bridge model raised TXE_N on 40 % of all bridge clocks,
       also where no word had been written. TXE_N was then low for 2.5 clocks on
       average, often for one, and the bridge writes its first word only two clocks
       after TXE_N falls (F35). Readout had not stopped. On commit 3023f92, with a
       monitor bound to the bridge for that run only, TXE_N was low on about 160 of
       every 1,000 bridge clocks, about 55 words were accepted in them, and 1,573 stream
       words had been accepted at the limit. A 245 synchronous FIFO of the FT600/FT601
       class fills only on a write, so the model now raises TXE_N only after an edge
       that took a word, and holds it high at 100 %. The case also gained the RXF_N
       stalls and refresh scale that the verification chapter gives it. On commit
       37b63f2 ``short_stall_bursts``, ``short_stalls``, ``usb_stop`` and
       ``suspect_in_ring`` (which holds readout with ``usb_stall 100``) pass, and the two
       full cases were not run on the old model. The model change turns ``usb_stall
       95`` in ``memory_reset`` and ``usb_reset_pad`` from an almost complete hold into
       one word after every stall. On commit 37b63f2 both still fail as before, on the
       tRAS error of F2 and on the stream of F13.
   * - F22
     - The short reset cases read a register of the reset domain straight after the reset
       request, at the pace of the host protocol (about 0.5 µs a read), so the first read
       after the reset ends lands within about half a microsecond of it, not in its first
       clock. After a USB reset the reads wait 1 µs, because a request still in the bridge
       when the reset starts is dropped without a reply and the host model cannot discard
       it.
   * - F23
     - Fixed. The long cases ``reset_dsp`` and ``reset_usb`` expected what the clocks
       chapter does not promise (a record that the restarted directory never sends, reads
       while the DSP domain may still be in reset, a request that the USB reset may drop).
       Both now follow the chapter, as their short forms do.
   * - F24
     - Fixed. ``slip`` took its numbering one launch late. The testbench placed the
       measuring launch after the host's mark, which follows the reply to the REALIGN
       write. After the calibration sweep D is valid and check launches run, and
       ``sync_offsets`` waits for the marker of a check launch, so the REALIGN write can
       take effect just before a launch whose marker comes before the reply. On commit
       e5ba1fd the image took REALIGN at 253.835 µs and measured D at the launch of
       253.995 µs, and the mark came at 254.030 µs. Both records were then 135 outputs
       (one check launch gap of 1.35 µs) off the model from their first word, which also
       put record 0's valid length and record 1's trigger timestamp outside their bounds.
       The testbench now logs the image's REALIGN command and launches and takes the
       first launch after the command, and ``slip`` passes. ``short_slip`` does not
       calibrate, so D is not yet valid when it realigns and no check launch can come
       between.
   * - F25
     - Fixed. A one-sample slip was seen only by the marker check at the next SYNC launch,
       so it was flagged up to one tick period after it. While D is valid, SYNC is now also
       launched between ticks (capture chapter, check launches). ``fault_timing_slip``
       slips each slice after calibration at 1, 6, 11 and 16 µs after a tick (20 µs
       period). Housekeeping STATUS showed the fault after 20.84, 15.04, 10.70 and 5.38 µs
       on commit 77bc10c and after 1.56, 1.88, 2.89 and 1.61 µs on commits bc6967e and
       76d0959 (poll interval included). The 10 µs bound holds only for a launch to marker delay D of up
       to 273 DSP clocks (see F34).
   * - F26
     - Fixed in commits 0c49966 and 3370168. The suspect walk stopped at the oldest
       record still in the ring, so a record read out before a fault was never marked. A
       record that the host has received cannot be changed, so the faults chapter now
       names suspect records by sequence number in SUSPECT_FIRST and SUSPECT_END, read or
       not, and the walk flags their directory entries as far back as the directory holds
       them (127 records). Commit 3370168 clears a stale distance flag that had cut a walk
       after 128 records without a fault. ``suspect_in_ring`` and ``suspect_after_readout``
       pass on both commits (``run_cases.py --case suspect_in_ring --case
       suspect_after_readout``). In the second the four records ended 229 to 439 ns beyond good_ts (last output plus the
       reach D_R + 3) and reached the host 290 to 400 ns before the end of the monitor
       window in which the stop came, so the case depends on a readout latency of about
       2 µs and would report that the flag was not exercised if readout were slower. Its
       timing was set for R = 8, PRE = 16, POST = 48 and no bridge stalls during the
       record, and was not tried otherwise. The registers hold the latest fault only. A
       second fault before the host reads them replaces the range, and a fault during a
       walk restarts the walk, so records of the first fault that the second walk does not
       reach are neither flagged nor named. No test covers the cut bit (STATUS bit 9), a
       fault while a record is in FINISH or DIRECTORY, or two faults in one walk, and the
       model has no cut. The change adds 296 LUT4, one CCU2C and 62 flip-flops to the
       acquisition manager (synthesis of ``make acq-ooc``; ``make acq-size`` was not run
       again). Out of context on commit 3370168 its clk_dsp reaches 135.70 and 128.98 MHz
       on seeds 1 and 2, so seed 2 falls short of the 133 MHz margin that commit feecbaa
       met on both (T4 still gives those figures), and clk_mem 144.13 and 143.88 MHz.
       Neither critical path passes through the new logic (acquisition chapter, timing and
       resources), and no other seed was run.
   * - F27
     - Fixed in the engine's function, with a timing cost. The record engine accepted a
       trigger once j_first lay in the outputs taken since arming, which start about D_R
       samples before the arming timestamp because of the cascade latency, so
       ``trigger_ratios`` received four records at R = 512, 2048 and 4096 triggered one
       square-wave period early (commit 81278a2). In the first region after ARM the
       engine now also requires j_first ≥ ceil(t_arm/R), with t_arm equal to the
       combiner's ``trig_arm_ts``, as the model does. ``trigger_ratios`` passes with all
       50 records (``run_cases.py --case trigger_ratios``, commit fc4eead), as do
       ``trigger_b_after_a`` and the short set, and the unit test ``arming_bound``
       catches the mutants ``arming`` and ``rounding``. A trigger
       that reaches the engine in the allocation clock or the two clocks after it is not
       accepted. Only an external trigger, whose timestamp follows EXT_OFFSET and the SYNC
       path rather than its arrival, could then have j_first·R at or after t_arm, and no
       case places one there. A trigger that arrives before the first output taken since
       arming is judged by this bound alone. Out of context the whole acquisition unit now reaches
       ``clk_dsp`` 114.96, 110.16, 109.21 and 120.54 MHz on seeds 1 to 4 against 133,
       down from 133.05, 137.61, 131.54 and 115.25 MHz, while ``acq_record`` alone is
       unchanged within the spread of four seeds (acquisition chapter, Timing and
       resources). The worst path is the output pairing select, whose cells the placer
       spreads across the die, and it already limited seed 4 without the index. No
       whole-image run has been made with the change.
   * - F28
     - The specification defines no interrupt, so the host sees a slice fault only by
       reading the capture FAULT or STATUS registers, housekeeping STATUS or the
       directory. The fault timing cases time the poll that first reads the cause, which
       includes the bus and up to one poll interval.
   * - F29
     - The histogram case presets bins near saturation and near 2^32 by writing the bin
       RAM from the testbench, and ``fault_timing_training`` takes the end of the sweep
       from a probe of the capture unit, so both depend on RTL signal names.
       ``restart_word_phase`` and ``restart_phase`` model a restart only as a whole-bit
       delay of the data lanes against an unchanged data clock. That delay was an
       intra-assignment delay of 5 and 7.5 ns, which Verilator runs by holding the lane
       process for the whole delay, so the bit edges in between were dropped and the lanes
       carried garbled bits with no marker. The converter model now takes the shift from a
       bit history and rejects a lane skew of a bit or more.
   * - F30
     - The domain reset cases offer a request at the bridge in the first clock after each
       reset. For the DSP, memory and slice domains the access reaches the domain only
       after the request crossing, so the first clock of the domain's own ports is covered
       by the FIFO checks (full or empty shown, nothing accepted) and not by an access.
       Register accesses to a unit in reset are checked only through the identity reads;
       ``unit_down`` of the register-bus fabric is tied low at the top level, and the units
       answer with their own errors.
   * - F31
     - ``clk_usb`` reports the USB side quiescent only once a USB reset has ended, so a
       rewind point and a ring restart after a memory or DSP reset wait for the USB domain.
       A memory reset while the bridge clock is stopped restarts the ring only when the
       clock is back, and after power-up without a bridge clock the first ring restart
       waits for the bridge as well. No test covers these cases. Reporting quiescent
       during the reset instead would let ``clk_dsp`` answer before the acceptances of
       the reset's first clocks are counted.
   * - F32
     - The bridge's write strobe, data drivers, TXE_N register and accepted count take
       their power-up values from the configuration, not from a reset. A loss of URC PLL
       lock that stops ``clk_usb`` while the bridge clock runs, with a word being written,
       is not covered by the commit rule; the clock-loss path stops the strobes before the
       PLL is reset.
   * - F33
     - Fixed. Each simulation check of the capture reader and the training is seen to fail
       once on a planted fault in ``capture-assert-mutant``: a reader that reads in FILL
       whatever the level and one without the level guard (read to an empty FIFO), a hold
       decision that ignores leave (hold decision not foreseen, in the calibration run)
       and a centre scan enable that ends a clock early (scan enables out of step). The
       capture unit testbench now stops slice 0's clock for 300 ns while its reader streams
       unaligned, which lets the FIFO run down to one entry and then to none.
   * - F34
     - Fixed. On commit a8ef8f3 ``sync_window`` failed in the capture unit. Calibration
       left converter 0 inside its own SYNC window (its marker alternated between two
       slots, logged as late and window in ``adc0.log``), and slice 0 then faulted with a
       displaced marker and a late rejoin and stayed unaligned (STATUS 0x00021979, FAULT
       0x28 at the end of the run), so no stage CRC window opened after the last realign.
       This is the effect of the testbench's single inertial delay on both SYNC lines
       that F1 describes for ``slip``, replaced by one delay per line in commit bd79634.
       The older testbench was not run again to confirm it. On commit ae02aca
       ``sync_window`` and ``crc_repeat`` pass (``run_cases.py --case sync_window --case
       crc_repeat``), and every marker that a converter registers in its window comes
       before the calibration. The stage CRC mismatch that the case showed earlier came
       from the testbench, which armed a single window before the realign that restarts
       the numbering. In the architecture a one-sample disagreement is only reported and
       never moves the alignment, where the capture unit faults the slice.
   * - F35
     - Fixed for the stalls that the host port chapter allows, with thin margin. The word
       after a refusal is already on the bus when the refusal is seen (I/O timing chapter,
       USB bridge), so against a bridge whose TXE_N is high on each clock independently
       with probability q no writer carries more than (1 - q)/(1 + q) words a clock. The
       writer keeps a 16-word transmit buffer with its level flag at 13 and defers only
       after two odd stalls (host port chapter, Bridge cycles). ``readout_any_stall``
       (1 MB of record data, q = 0.33) reaches 201.13 MB/s on commit 7491408
       (``runs/2026-12-22-g-signoff``) against the bound of 201.5 MB/s, with one stimulus
       and one stall seed, where commit 873db0f gave 189.59 MB/s. The larger buffer costs the host port its out-of-context margin
       (T12).
   * - F36
     - Fixed. ``short_train_fail`` failed on commits 3023f92, 37b63f2 and cbe4fdc. TRAIN
       stopped the reader and the writer but left the capture FIFO filled to its aligned
       level (LEVEL 0x00150015 before the TRAIN, 21 entries, the hold that aligned the
       slice). After the second training the reader streamed on from that level plus the
       two entries written before it restarted, so every marker of slice 1 arrived two
       clocks after c_launch + D (MARKER_POSITION 78 samples, D of 37 clocks). A late
       marker is never held, so the slice reported LATE at every launch (FAULT 0xA0) and
       stayed unaligned. These registers were read by a copy of the case's command file
       with reads added, on commit cbe4fdc. The FIFO is now held in reset while the slice
       trains, so the reader refills it from empty and holds the marker to its clock. The
       case then passes, with slice 1 aligned at the first launch after the test pattern
       was switched off.
   * - F37
     - The rate cases (``make tb-rates``, ``runs/2026-12-21-f-rates``) run one stimulus,
       one host seed and R = 8 only. The host patterns and the bridge model's random
       stalls are assumed. Overflow is judged from the ring-full, staging overflow and
       unknown-token flags and from the records, and the write FIFO's peak level is not
       measured. At the real refresh interval the SDRAM model's 64 ms window never
       closes in a run of 11 ms, so refresh is checked there only as the longest gap
       between two refreshes (at most 7.8125 µs). The set takes about 50 minutes with two
       jobs and is not in CI.
   * - F38
     - Check launches keep two launches at least D + 82 clocks apart, so the worst slip
       delay grows as 3·D + 179 clocks above D = 48 and passes 10 µs for D above 273
       clocks. D is 36 clocks in the capture unit testbench. Nothing flags a D above the
       bound. A tick that comes less than D + 82 clocks after a check launch (an irregular
       tick, or the second tick after a DSP reset, before a tick period has been measured) is launched late by up to that spacing,
       which TICK_OFFSET then shows. No test drives an irregular tick.
   * - F39
     - The ``POP_REGISTER`` mode of ``async_fifo`` has no FIFO testbench of its own. It
       runs only inside the acquisition unit test and the top-level cases, and its
       sustained rate of one word a clock was shown once with a scratch testbench that is
       not in the repository.
   * - F40
     - The acquisition unit test ``memory_reset_data`` expects the zero fill to start
       after word 200, which holds only if a word is still in flight at the bridge when
       the reset is applied. A version of the reader whose header took 16 clocks longer
       made the fill start at word 200 exactly and failed the test, so the check depends
       on timing that the specification does not fix.
   * - F41
     - With check launches good_ts trails the stream by up to one launch gap (1.3 µs
       between check launches at D = 50) instead of a tick, so a record whose last sample
       is followed by a clock stop 2.2 µs later is no longer beyond good_ts, and
       ``suspect_in_ring`` found no suspect record on commit e5ba1fd. The case now
       triggers so that the record's last sample follows the last check launch before a
       tick and stops the converter 300 ns after the tick, ahead of the check of the tick
       launch's marker. On commit 7cf9057 the last samples lay 223 to 743 samples
       (0.28 to 0.93 µs) beyond good_ts and the stops 1.61 to 1.76 µs after them, and
       every record was suspect. The same commands on the testbench build before the launch
       log gave 615 to 743 samples, so the margin is not fixed by the commands alone and
       0.28 µs is not a bound. The trigger
       time was set for the timing of this run (D = 50 clocks, from the launch spacing,
       R = 8, POST = 48) and was not tried at another D. A D that puts the last check
       launch before a tick closer to the record's end makes the case report that the
       flag was not exercised.
   * - F42
     - Fixed. In a copy of ``crc_repeat`` whose bring-up REALIGN came a full tick period
       after streaming began, the cascade stage CRC at R = 16 never opened a window
       (SEGMENT_TS 0x100000, FLUSH_COUNT 1), because nothing flushed the cascade on the
       REALIGN that restarts the numbering. Since commit 7be9fe7 a REALIGN that ends the
       numbering sends a one-clock realign pulse to the DSP block, which holds the flush
       for 16 clocks (DSP block, Segments and flush). ``late_realign`` (short set)
       realigns a tick into the numbering and requires FLUSH_COUNT to rise by one and the
       stage CRCs to equal the model's. It fails on the RTL of commit 1f63b0e (cascade
       window never closed, FLUSH_COUNT 1 to 1) and passes on commit 7be9fe7, as does the
       rest of ``make tb-sim`` (20 cases). The DSP unit test closes a segment with a
       realign, and the ``realign`` entry of ``dsp-mutants`` fails it. The stage CRC unit
       takes no REALIGN (read from the RTL, not simulated), so a window open at a
       REALIGN would go on with samples of the new numbering, and the host arms the
       windows again after a REALIGN. The image synthesizes and packs on commit 7be9fe7
       (``make rtl-synth rtl-pack``, 51,191 TRELLIS_COMB and 50,382 TRELLIS_FF), and the
       DSP block alone reaches 153.96 MHz out of context (heap, seed 1) on a path away
       from the flush. Whole-image place and route has not been run on it, so the route
       from the capture unit's realign register to the cascade is not timed
       (``runs/2026-12-21-k-realign-flush``).
   * - F43
     - Fixed. The register-bus fabric table of the host port section and the correction
       registers of the DSP block gave the correction windows an acknowledge delay of 1
       clock, while the unit has answered in 4 clocks since commit 1f63b0e (and not in 1
       since commit d0027d1). Both now give 4, and the DSP test fails on any correction
       access that takes another number of clocks.
   * - F45
     - Fixed. Every output instant of the cascade comes with ``out_tick`` and its index,
       valid or not, and clears its overrange mark, so the outputs that a HOLD gap skips
       leave no mark. The marks are also cleared in the two clocks after a flush, which
       carry the tags of the samples it drops, and a tag counts only on a lookup clock
       with all four slices valid. The acquisition unit tests ``overrange_gap``,
       ``overrange_flush`` and ``overrange_segment`` and the long case
       ``overrange_across_gap`` fail on commit 6dfc957 (flags 0x311 where 0x301 is due).
       One case is left: a segment whose first run of valid clocks is too short to give a
       valid sample at the cascade's last stage, followed by invalid clocks, leaves the
       marks of that run without an output instant, and they can set the flag of a
       record among the next 128 outputs. No test drives it. The two-clock flush
       extension and the lookup lead (about 57 outputs at R = 8, 20 at R = 4,096) are
       derived from register counts and the DSP latency table, not measured end to end.
   * - F46
     - Word 9 of a record with a valid length of 0 whose first word lies S or more words
       ahead of the last word written, or of one with nothing written, is the region
       base in the RTL and, since the model follows it, in the model (model tests
       ``test_gap_record_far_ahead_starts_at_base`` and
       ``test_gap_record_after_rearm_with_nothing_written``). The top-level record check
       accepts any address inside the region, and ``trigger_in_gap`` does not compare
       words 9 and 11.
   * - F47
     - A suspect walk holds the reader at word 1 of a header until the walk ends, so a
       fault pauses readout for up to 128·(17 + log2 R) DSP clocks, about 37 µs at
       R = 4,096. The acquisition unit test ``walk_collision`` holds the reader there on
       purpose, and no case measures the pause.
   * - F48
     - At the first arming after the numbering restarts, the trigger combiner applies the
       B-after-A arming bound a clock after ``trig_arm_ts`` changes, so a B event in that
       clock can be passed and counted in TRIGGERS and on ``trig_out``. Its timestamp lies
       before the arming, so the record engine refuses it. An arming in the new numbering
       at exactly the old arming timestamp does not apply the bound again until the next
       arming. No test covers either.
   * - F49
     - A host flush or a ratio change in the first clocks after a trigger's acceptance
       closes the record through the same valid length and word 9 logic as a STOP, which
       the acquisition unit test ``stop_at_acceptance`` and the top-level case
       ``stop_after_acceptance`` cover, and a slice fault there is covered by the unit
       test. The flush and the ratio change at that moment are not driven by any test.
   * - F50
     - Fixed. After every SYNC probe the side started a second probe of the same slice,
       because ``needs_probe`` fell a clock after ``probe_done``. Its late step displaced a
       rejoined slice whose converter samples within CAL_STEP taps of SYNC, which faulted
       it again without end. The request is masked by its answer. The capture unit test's
       probe run fails without the mask (5 further probes in 60 µs, FAULT_COUNT 1 to 7,
       also planted by ``capture-unit-mutant``), and so do the long cases
       ``probe_rejoin`` and ``probe_rejoin_stop`` (FLUSH_COUNT 1 to 50 in 561 µs). The
       other request, pending and busy flags of the RTL were read for the same cause and
       none can be taken again in the clock of its answer. The read-request hold of the
       SDRAM reader rests on a timing argument (a read waits 8 clocks after a column
       command) that no assertion checks.
   * - F51
     - A REALIGN clears a pending SYNC probe, but a probe already stepping the side's delay
       runs on, so D can be measured with the delay at the probe's late step (seen in a
       long run of the old RTL, tap 52 against a parked tap of 44). A slice whose stable
       window is narrower than twice CAL_STEP could then align off its window. No test
       drives it.
   * - F52
     - A probe of one slice steps the delay shared with the other slice of its side, so it
       faults that slice once when its converter samples within CAL_STEP taps of SYNC, and
       the host then calibrates the side. The capture unit test's probe run shows it. The
       capture chapter does not say so.
   * - F53
     - ``probe_rejoin_stop`` stops slice 1's clock for 20 ns and does not restart the
       converter a bit period off. With the restart one bit off, slice 1 reports only a
       missing marker (FAULT 0x10) and rejoins without a probe in the converter model, so
       that input does not reach the probe. ``probe_rejoin`` narrows the converter model's
       SYNC setup and hold to 30 ps so the step to tap 4 moves the marker on every launch.
   * - F57
     - Two slice faults, or a fault and a flush, within the 25 clocks in which the engine
       holds a flush take the flush point of the first and the faulted slices and
       ``good_ts`` of the last. Only the acquisition unit tests ``fault_trigger_end`` and
       ``fault_trigger_late`` run triggers at the end of a segment at a fault. No top-level
       case places a trigger unit event near a slice fault. The unit testbench's model of
       the outputs is exact only at R = 8: it steps the output index by one a clock at
       every ratio, and ``ratio_trigger_late`` reports the start of its R = 32 segment at
       that index scale so that the engine places the next region by it.
   * - F58
     - The record engine keeps only the segment before the latest end, and only until it
       accepts a trigger. A trigger of an earlier segment, for example after two gaps in
       the time an external trigger takes to arrive, and one of the ended segment that
       comes after a record of the next segment was accepted, are counted in
       LATE_TRIGGERS, where the system model, which takes the triggers in timestamp order,
       gives them records. With one trigger source these need an external trigger that
       comes later than the segment after its own, or triggers out of timestamp order.
       The acquisition unit test ``two_ends_late`` runs both.
   * - F59
     - A record withdrawn at the end of a segment (a trigger accepted before the end with
       its timestamp beyond it) kept the engine from the acceptance to the end, and
       triggers that came in that time were ignored as during any record. With HOLDOFF
       above 0 the combiner also dropped the triggers inside the withdrawn trigger's
       holdoff before the withdrawal gave it back. The segment before such an end is not
       kept, so a trigger of it that comes after the withdrawal is ignored. The engine has
       one slot for a trigger that passes the pipeline again (at a withdrawal, and for a
       trigger that reaches the acceptance in the first clocks after an end), and a second
       one that needs it while it is taken is counted in LATE_TRIGGERS. No test runs two
       triggers beyond one end or two triggers within four clocks of an end.
   * - F60
     - After a record of an ended segment the next region is placed as if armed at j0 + 32
       or at the next segment's first output, but writing begins only once the engine waits
       again. A trigger whose j_first lies from the arming output to the first output
       written is counted late, where the system model gives it a record. This needs the
       trigger of the ended segment to come more than about 12 outputs after j0 at R = 8,
       and the next trigger's j_first to lie in that span. ``next_region_after_late`` runs
       it.

Budgets and interfaces
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - B1
     - Logic is over the requirements' estimates: capture 9,580 LUT-equivalents against
       3,600 for four slices at commit 4ebbac1 (``make capture-ooc``, 11,108 before the
       training was shared between lanes; the 64-bit counts and good_ts, the register
       read-back and the readers' 32-bit arithmetic remain), lookup and histogram
       1,018 per slice against 600, stage CRCs 6,909 against about 3,000 (unit synthesis of
       commit 98d8279, down from 11,117, see the budgets chapter),
       acquisition 11,807 against 4,500 (``make acq-size``, commit 1fd23fa, 10,189 on
       commit feecbaa before the record engine repairs held PRE, POST and the size of each
       allocation; the budgets chapter gives the causes, mostly 64-bit index arithmetic in
       the record engine).
       The whole image packs to 52,540 logic cells (62 %, commit 2f7cfc3) against the
       estimate of about 46,000, and to 58,718 (70 %) and 49,897 flip-flops on commit
       fc1ff0b (``make rtl-pack``).
   * - B2
     - WR_N is not in an I/O register. It is gated in the fabric after its register, in
       the clock in which TXE_N shows the last word refused, so that the next word is not
       written before it. A registered WR_N would need TXE_N from its pin, through the
       fabric, at the WR_N register before the next edge, which comes 1.7 ns after TXE_N
       is valid at the pin for θ = -1.0 ns, less the register's 1.0 ns setup (assumed
       figures of the bridge budget). Without that, a word refused for one clock is
       overtaken by the next. The bridge data, byte enables and their 36 output
       enables are in I/O registers since commit 993bcde (one release register per pin).
       The release decision then reaches 36 pins along the top edge, and ``make host-ooc``
       gives the bridge clock 133.87 MHz against 141.10 MHz before (target 133). The SDRAM
       read-to-write wait is two clocks longer than needed after the I/O register layer.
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
     - The decimation margin is thin. HBC alone has 0.37 dB over 90 dB, and measured
       through the bit-exact cascade with its rounding (``make model-results``, section
       Measured alias rejection of the decimation results) the lowest alias rejection is
       90.15 dB, at R = 8. The rounding takes up to 0.90 dB of the coefficients' margin.
   * - B7
     - Fixed. The URC PLL takes its feedback from the ``clk_usb`` global through two LUTs,
       and the phase of the bridge clock is read from each routed run (bridge section of
       the I/O timing chapter). The release run of commit ec1717c
       (``runs/2026-12-21-p-release``) ran ``flow/bridge_clock.py`` and the phase check on
       all four seeds: θ lies in -1.25 to -0.61 ns over both corners against -1.70 to
       -0.30 ns, with 38, 34 and 36 bridge registers in their I/O cells. nextpnr models the
       global network as ideal, so the equal delay of that network to the feedback LUT
       and to the bridge I/O cells is assumed, as is the fast-corner fraction of 0.6. The
       simulation model of the PLL has no feedback and takes the lead from
       ``USB_LEAD_EIGHTHS``.
   * - B8
     - Fixed. The margin between the units leaving reset after ULC PLL lock and the first
       accepted software reset request was one DSP clock. Requests are now accepted after
       the eighth clock and are registered in housekeeping, and the clock and reset chapter
       shows why no stale request passes and no new one is lost.
   * - B9
     - Readout after the stop does not reach 200 MB/s when the bridge takes a word on only
       half of the clocks, the least that the I/O timing chapter (USB bridge) assumes. At
       100.003 MHz half of the clocks carry 200.006 MB/s of words, and the headers of the
       record's packets (82 of the 262,235 words from the first header to the last data
       word) leave at most 199.94 MB/s of data for any writer. With TXE_N low on 512 of
       every 1,024 clocks ``readout_half_open`` reaches 199.98 MB/s on commit 7491408 with
       no open clock unused (``runs/2026-12-22-g-signoff``). The requirement's 200 MB/s
       stands, so a bridge must take a word on more than 50.01 % of the clocks with a
       writer that uses every open clock. Against stalls of any length at any clock
       (TXE_N high with probability 0.33) ``readout_any_stall`` passes at 201.13 MB/s
       (F35), and against the bridge model's random stalls ``readout_after_stop`` at
       250.42 MB/s. No data sheet has confirmed any of these host patterns.
   * - B10
     - ``make capture-ooc`` (seed 1) fails on commit ae02aca with ``clk_dsp`` at 130.53 MHz
       against the 133 MHz target, where commit cbe4fdc gives 137.23 MHz. That commit only
       adds the slice's training flag to the capture FIFO's reset (F36). The worst path is
       a carry chain in the middle of the unit, on nets that synthesis names after
       ``launch_delayed``, which the change does not touch, with 4.69 ns of its 7.66 ns in
       routing. The same reset
       taken in on the FIFO's read side instead gives ``clk_dsp`` 140.10 MHz but
       ``adc_dclk[0]`` 127.58 MHz. The seed-1 placement of this unit therefore moves by
       more than the margin between these netlists, and no other seed was run.

Parts not yet built
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - P1
     - The min/max envelope mode of the cascade at ratios of 16 and above is not built.
       The requirements add it after the complete product, which is what the image and
       its release run cover, as a growth of the cascade by under a tenth that is closed
       again on the same pins and clocks. The RTL, the model and the registers have no
       envelope mode, and no test or run covers one.
