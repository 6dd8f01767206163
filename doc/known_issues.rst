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
     - The whole image does not close. The place-and-route run of commit 935176b
       (``runs/2026-12-20-b-floorplanned``) did not finish routing, and its placer
       estimates were clk_dsp 39.4 and 43.4 MHz, clk_mem 89.2 and 103.4 MHz and clk_usb
       62.5 and 63.1 MHz (seeds 1 and 2) against 100, 125 and 100 MHz. The cause of the
       clk_dsp and clk_usb figures at the top level has not been found, because no path
       report exists for an unrouted run. No bitstream has been packed from a routed
       design.
   * - T2
     - Routing congestion. On the floorplanned image router2's overused-wire count fell to
       about 9,800 to 12,300 by iteration 14 and rose to about 19,000 by iterations 20 to
       23 (seeds 1 and 2), when the runs were stopped. The unfloorplanned image had 25,855
       after 4 iterations.
   * - T3
     - Stage CRCs out of context: 99.9 MHz (seed 1) against 133, limited by the full-rate
       lane stages' window control (``make build/units/ooc/stage_crcs.txt``). The serial
       stages alone reach 135.0 and 129.8 MHz (seeds 1 and 2).
   * - T4
     - Acquisition manager out of context: clk_mem 99.1 and 98.7 MHz (seeds 1 and 2)
       against 166, limited by the reader's request into the SDRAM command decode and
       the readout FIFO write; clk_dsp 121.6 and 117.4 MHz against 133, limited by the
       63-bit ``out_index`` compare and the Gray decode of the acceptance count.
   * - T5
     - Host port out of context: clk_dsp 128.9 MHz against 133 (register master state
       decode), clk_usb 102.6 MHz against 133.
   * - T6
     - Trigger block out of context: 135.8 MHz against 133 (seed 1 only), about 2 % margin.
   * - T7
     - Hold timing, the crossing bounds of ``scripts/cdc_bounds.py`` and the four-seed
       release runs have not been run on a routed image, because none exists.
   * - T8
     - The toggle path from the ``usb_clk`` pin to its first ``clk_usb`` flop (crossing
       X25) must arrive within 8 ns; nothing in the flow constrains it.

Function and verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Issue
   * - F1
     - Top-level full cases (``make tb-full``) are not in CI and are not listed as
       expected misses, so that target fails: 4 passed and 14 failed on commit 91bb585.
       Passing: ``timestamp_wrap``, ``usb_short_stalls``, ``external_trigger``,
       ``range_change_trigger``. Failing, with the first error: ``clock_stop_300ns``,
       ``clock_stop_2us`` and ``short_stop_20ns`` close the record with a valid length of
       0 (571 to 1,571 expected); ``clock_stop_1ms`` also times out waiting for the
       rejoin; ``usb_stop`` receives no record; ``sync_window`` gives capture and lookup
       CRCs that differ from the model; ``slip`` and ``reset_slice`` receive only the
       first of two records; ``histogram`` finds no stimulus window that gives the bins
       read; ``crc_repeat`` sees signatures change between windows (the earlier results
       read as zero); ``reset_usb`` gets no reply to a read after the USB reset;
       ``reset_dsp`` gets a bus error on its first read after the reset and one record of
       two. The causes have not been diagnosed.
   * - F2
     - The SDRAM model of the testbench rejects CKE low after initialization, so
       ``memory_reset`` and ``reset_memory`` cannot pass (review finding R6 is covered only
       by the acquisition unit test).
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
       covered by the vectors.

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
       acquisition about 8,600 against 4,500. The whole image packs to 52,540 logic cells
       (62 %, commit 2f7cfc3) against the estimate of about 46,000.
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
