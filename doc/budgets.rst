Budgets
=======

Resources
---------

The LFE5U-85F holds 83,640 LUTs, 208 block RAMs (DP16KD) and 156 multipliers
(MULT18X18D). The table gives each unit's totals over all its instances. The plan is the
architecture's figure after the design review's fixes. Synthesis figures are LUT4 plus
twice CCU2C per unit from a synthesis of commit 36fa250's RTL with the hierarchy kept
(``make rtl-utilisation``). They do not include the replicated registers described in
the clocks chapter.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 7 7 7 7 15

   * - Unit (count)
     - LUTs, req.
     - LUTs, plan
     - LUTs, synth.
     - RAMs, req.
     - RAMs, plan
     - Mult., req.
     - Mult., plan
     - RAMs and mult., synth.
   * - Slice capture (4)
     - 3,600
     - 3,600
     - 10,979
     - 4
     - 4
     - 0
     - 0
     - 4 RAMs
   * - Lookup and histogram (4)
     - 2,400
     - 2,400
     - 3,912
     - 68
     - 72
     - 0
     - 0
     - 72 RAMs
   * - Slice correction FIR (4)
     - 11,200
     - 11,200
     - 10,301 (with the cascade)
     - 4
     - 4
     - 56
     - 56
     - 20 RAMs, 97 mult. (with the cascade)
   * - Combiner and cascade (1)
     - 14,000
     - 14,000
     - in the row above
     - 24
     - 24
     - 40
     - 48
     - in the row above
   * - Full-rate trigger (2)
     - 5,000
     - 5,000
     - 3,586
     - 4
     - 4
     - 0
     - 0
     - 0
   * - Acquisition manager and SDRAM controller (1)
     - 4,500
     - 4,500
     - 8,829
     - 12
     - 12
     - 0
     - 0
     - 8 RAMs
   * - USB host port, register bus, readout (1)
     - 3,500
     - 3,500
     - 2,589
     - 8
     - 8
     - 0
     - 0
     - 2 RAMs
   * - Stage CRCs, SPI, housekeeping (1)
     - 1,500
     - 3,300
     - 11,759
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 45,700
     - 47,500
     - 51,978
     - 124
     - 128
     - 96
     - 104
     - 106 RAMs, 97 mult.
   * - Share of the device
     - 55 %
     - 57 %
     -
     - 60 %
     - 62 %
     - 62 %
     - 67 %
     -

Three rows differ from the requirements' estimate:

* Each lookup and histogram unit needs 18 block RAMs. The 16K by 16 table takes sixteen
  1K by 16 true dual-port RAMs, and each of the two sample lanes has its own 512 by 36
  histogram RAM.
* The cascade needs about 45 multipliers at 99 dB rejection and 43 at 93 dB with the
  pre-adds in the fabric (design review, R7). It is budgeted at 48, with stage 3's
  multipliers shared with the engine where that is possible.
* A parallel CRC-32 at 128 to 144 bits a clock takes about 850 to 930 LUTs, so the five
  stage CRCs take about 3,000 LUTs (design review, R8). With SPI and housekeeping the unit
  is budgeted at 3,300 LUTs, which brings the plan to 47,500.

The capture row of the table predates the present capture unit. Synthesized on its own,
as ``make capture-ooc`` does (``synth_ecp5 -nowidelut`` on the flattened unit, with
fabric stand-ins for the I/O cells), the unit took 7,224 LUT4 and 1,942 CCU2C, or 11,108
LUT-equivalents, at commit 2797bab. Training was the largest part, about 1,070
LUT-equivalents a slice, because each of the eight lanes had its own copy of the run and
eye arithmetic. The lanes now pass one judge in turn, and the unit takes 6,806 LUT4
and 1,387 CCU2C, or 9,580 LUT-equivalents (same command, commit 4ebbac1). The register
stages that the DSP clock needs between the slices and the middle of the unit add about
1,300 flip-flops but few LUTs. The unit stays far above the requirements' 3,600. The rest
is specified function: the 64-bit timestamp, clock, launch and tick counts with good_ts
and the launch marker pair, the register read-back of four slices, and the readers'
32-bit alignment, marker and tick-interval arithmetic.
Stage CRC size
--------------

The stage CRC unit was reduced after the figure in the table above. Most of its logic
was not the CRC trees. The full-rate stages moved every window through a lane shifter so
that it ended in the top lane, and every stage compared each start it could move to, and
each candidate against the last opening, in its own 64-bit carry chain (about 360 carry
cells in each full-rate stage and 450 in each of the other two). Each stage also held
its own copy of the bus decode and the settings.

Now a full-rate stage opens its window in the start's lane with one of eight presets and
takes the lanes after the window's end back out with an inverse CRC step, so it needs no
lane shifter. A full-rate stage makes one start compare and one equality test, the
cascade and memory stages two compares, and every stage takes its settings at the arm,
so one copy of the registers serves all five. The window
rule changed with it (data path chapter, Stage CRCs). Commit 98d8279 adds the handling of
a change of R at the cascade and memory stages. The figures below are LUT4 plus
twice CCU2C from ``make build/units/synth/stage_crcs.json`` (the unit synthesized alone,
flattened), with the converter SPI and housekeeping from the same target for their tops
(267 and 391 up to commit 98d8279, 267 and 368 at commits e6630d0 and 41cbb75). At commit
e6630d0 the settings write decode is registered, which adds nine flip-flops. At commit
41cbb75 each full-rate stage registers its lane clear decision a clock ahead of the clear
and delays its data word by the same clock, which adds 434 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 12 16

   * - Unit synthesis
     - Commit 2797bab
     - Commit a8ef8f3
     - Commit 98d8279
     - Commit e6630d0
     - Commit 41cbb75
     - Flip-flops, first and last
   * - ``stage_crcs``
     - 11,117
     - 6,770
     - 6,909
     - 6,822
     - 6,882
     - 6,780 and 5,311
   * - with converter SPI and housekeeping
     - 11,775
     - 7,428
     - 7,567
     - 7,457
     - 7,517
     -

In a synthesis of commit 2797bab with the hierarchy kept, the five CRC engines (the XOR
trees and signature registers) took 2,868. The trees are unchanged, so they alone exceed
the requirements' 1,500 for the whole unit and take most of the plan's 3,300. The unit
therefore stays over both (known issues, B1).

Acquisition manager size
------------------------

The acquisition manager is more than twice the 4,500 LUTs of the plan. Most of the excess is
the record engine's arithmetic on 64-bit output indices and timestamps, which takes about
800 carry cells (1,600 LUT-equivalents) on its own. The trigger acceptance compares the
trigger's first output with the segment and with the oldest word still in the region, the
valid length after a fault divides ``good_ts`` by R and compares it with the written
outputs, and the suspect walk forms j·R + D_R + 3 for each record it visits. All of them
follow from trigger positions that are exact at every ratio and from the 64-bit
timestamp of the design review (R10), so they stay at full width. The other large parts
are the SDRAM controller's write block, waiting burst and burst shift register of 256
bits each, the ring bookkeeping's 32-bit stream positions and Gray decode, and the
reader's CRC-32 over 32 bits a clock.

Two barrel shifters of 64 bits were taken out without a change of function. One shifter
now divides by R for both the trigger timestamp and ``good_ts``, because ``good_ts`` is
divided only in FAULT, where every trigger is dropped and none is held. The suspect walk multiplies
the last output of a visited record by R one bit a clock, which only lengthens the walk.
Against that, the buffers behind the write FIFO and the readout FIFO grew from two words
to five for the registered pops described in the acquisition chapter.

The re-arm rule, the held trigger and the exact overrange flag then added about 1,500
LUT-equivalents to the record engine: a counter for the 32-output gap, the held trigger's
64-bit timestamp and outputs, the re-arm output and its compare, 128 overrange marks and
the 64-bit indices and compares of the overrange tags.

The record engine repairs added about 1,600 more: PRE, POST and the region size held for
each allocation with a wider size compare, the valid length capped at PRE + POST, the
placement of word 9 ahead of the last word written, the gap detection of a HOLD, the
directory's entry flags and the answer of the directory window from a held copy.

The figures are LUT4 plus twice CCU2C from ``make acq-size``, which synthesizes the unit
with ``synth_ecp5 -nowidelut -noflatten`` and the hierarchy kept. The column before was
made with the same commands on the sources of commit 2797bab, the column after the timing
work on commit 8fb5871, the next on commit feecbaa, which adds the memory reset work, and
the last two on commit 1fd23fa, which adds the record engine repairs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Module
     - Before
     - After timing work
     - With memory reset work
     - With record engine repairs
     - Flip-flops, 1fd23fa
   * - ``acq_record``
     - 4,177
     - 3,726
     - 5,227
     - 6,296
     - 4,236
   * - ``acq_ring``
     - 1,309
     - 1,335
     - 1,364
     - 1,378
     - 652
   * - ``acq_reader`` and its CRC-32
     - 1,383
     - 1,383
     - 1,385
     - 1,389
     - 700
   * - ``acq_sdram``
     - 875
     - 886
     - 894
     - 888
     - 1,294
   * - ``acq_usb``
     - 387
     - 522
     - 523
     - 523
     - 399
   * - ``acq_manager`` (registers, window, input registers)
     - 485
     - 510
     - 520
     - 796
     - 903
   * - ``acq_directory`` (entry flags)
     - 0
     - 0
     - 0
     - 261
     - 137
   * - FIFOs and handshakes
     - 278
     - 276
     - 276
     - 276
     - 480
   * - Total
     - 8,894
     - 8,638
     - 10,189
     - 11,807
     -

The flattened synthesis of ``make acq-ooc`` gives 5,906 LUT4 and 1,467 CCU2C (8,840
LUT-equivalents) for commit 2797bab, 5,673 LUT4 and 1,463 CCU2C (8,599) for commit
8fb5871, and 6,679 LUT4 and 1,698 CCU2C (10,075) for commit feecbaa. The unit stays about
5,600 LUTs over its budget.

SDRAM bandwidth
---------------

The SDRAM bus is 32 bits wide at 125 MHz, a peak of 500 MB/s. The usable rate is taken
as 70 % of that, 350 MB/s. At R = 8 the cascade delivers 100 MS/s of 16-bit samples, so
acquisition writes 200 MB/s (50 M words/s). Live readout takes up to 120 MB/s, so the
load is 320 MB/s of the 350 MB/s available, with 30 MB/s to spare.

The 70 % holds when each turn between writing and reading moves at least 32 words. A
turn costs at most 12 clocks (write recovery 2, precharge 3, activate 3, CAS latency 3
and one clock of bus turnaround, with the assumed part figures). Refresh takes 8,192 rows
in 64 ms, one every 7.8 µs or 976 clocks. Each refresh costs a precharge of all banks,
the refresh itself and a new activate, 3 + 9 + 3 = 15 clocks, which is 1.5 % of the
time. With 32-word turns the efficiency is therefore 32 / (32 + 12) × 0.985 = 72 %.

Write FIFO depth
----------------

Outputs arrive at 50 M words/s, 0.4 words per memory clock. The controller keeps one
direction for at most 8 bursts of 8 words, and a write follows a read by at least 12
clocks. The longest time without a write is therefore a refresh, a read turn of 64 words
and the gap before the next write, 15 + 64 + 12 = 91 clocks, in which 37 words arrive.
With one 8-word block being assembled, the FIFO must hold 45 words. It holds 512 words in
one block RAM, more than ten times that. Reads also give way early once the FIFO holds
128 words.

In steady state at R = 8 with 120 MB/s of live readout, a read turn of 64 words lets
about 30 words collect, so write turns move about 32 words. The turns then average 48
words against 12 clocks of overhead each, which keeps the efficiency above the 70 %
assumed.

Readout
-------

Once acquisition stops, readout must sustain at least 200 MB/s. Reading alone, the
controller issues bursts back to back along open rows. A row change costs a precharge
and an activate (6 clocks) every 1,024 words, and refresh takes 1.5 %, so the SDRAM
gives 500 × 1,024 / 1,030 × 0.985 = 490 MB/s. The bridge peaks at 400 MB/s. A data
packet carries 4,096 words behind one header word, so framing costs 0.02 %, and the
header and end packets of a record add 19 words. The readout rate is therefore set by
the bridge and the host, which must accept a word on at least half of the clocks on
average (assumed, see the I/O timing chapter).

During acquisition at R = 8, live readout takes what the writes leave, up to the
120 MB/s of the budget. The readout FIFO to the USB clock holds one block RAM of 512
words. That covers a refresh, a write burst and two turns (about 100 clocks) at the full
bridge rate, so the bridge sees no gap from the SDRAM arbitration.

Memory depth
------------

The SDRAM holds 2^25 words, or 64 M samples. At R = 8 that is 0.67 s of signal, and the
depth doubles with each doubling of R. The directory holds 128 records, so the ring holds
at most 128 records whatever their length.
