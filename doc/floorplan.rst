Floorplan
=========

The whole image is placed with regions for the DSP block only, set by
``flow/ooc_dsp_floorplan.py``, which nextpnr-ecp5 runs with ``--pre-place`` before its
static placer (``flow/run_pnr.sh``). The slice filters sit on the outer multiplier rows and
the cascade on the middle row, and the placer is free elsewhere. Without regions it puts
the acquisition manager along the top edge beside the SDRAM, the host port at the top
right, the DSP block across the middle and the captures and lookups along the bottom
(``runs/2026-12-21-p-release``, placement picture of the release run).

A plan with one region for each unit, ``flow/image_floorplan.py``, is kept and chosen with
``PNR_FLOORPLAN=flow/image_floorplan.py``. Each of its regions lies beside the pins, block
RAM rows and multiplier rows that its unit uses, and units that trade data have
overlapping regions. It legalises, but on the same netlist it placed with 10 % more wire
than the DSP regions alone and routed far more slowly (``runs/2026-12-21-g-integration``),
so the flow does not use it. The rest of this chapter describes that plan.

Device
------

Logic tiles span x = 2 to 124 and y = 2 to 93, with y = 0 at the top edge, and each holds
eight LUTs and eight flip-flops. Rows 10, 34 and 58 hold the multipliers and rows 22, 46,
70 and 82 the block RAMs, 52 sites in each row. The pins that fix the plan are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Position
   * - SDRAM data (bank 0)
     - top edge, x = 4 to 65
   * - SDRAM address, command and clock (bank 7)
     - left edge, y = 14 to 44
   * - bridge data and byte enables (bank 1)
     - top edge, x = 71 to 119, bridge clock at x = 121
   * - bridge control, tick, triggers, LEDs (bank 2)
     - right edge, y = 11 to 38
   * - slices 0 and 1 (bank 6)
     - left edge, y = 47 to 71 and 83 to 92
   * - slices 2 and 3 (bank 3)
     - right edge, y = 47 to 71 and 83 to 92

Regions
-------

Regions are keyed on the instance names of the first level under ``ellesmere_top``. A
unit whose parts sit at different pins or taps is split further: the SDRAM side of the
acquisition manager, the four capture slices, the five stage CRCs, and in the DSP block
the multipliers of the four correction filters, the rest of the correction and the
cascade, which are named under the block's instance (``DSP_INSTANCE``, ``dsp.``). The
longest matching name wins.
The register bus stages, the top level's own logic, the converter SPI and the registers
of the stage CRC unit itself are held by no region.

The table gives each region's own cells against its sites, from the netlist of commit
96f7bc2. Logic cells count a CCU2C as two.

.. list-table::
   :header-rows: 1
   :widths: 15 27 24 20 14

   * - Region
     - Cells under
     - Rectangles (x0, y0, x1, y1)
     - Logic cells, flip-flops / sites
     - RAMs, multipliers / sites
   * - memory
     - ``acquisition.memory``, ``acquisition.write_fifo``
     - (2, 2, 34, 26)
     - 2,473, 2,035 / 6,072
     - 1 / 14
   * - acquisition
     - rest of ``acquisition``
     - (24, 2, 100, 31)
     - 6,813, 5,146 / 17,248
     - 7 / 34
   * - host
     - ``host``
     - (90, 2, 124, 26)
     - 2,250, 1,605 / 6,440
     - 2 / 14
   * - crc_memory
     - ``crcs.memory_stage``
     - (24, 2, 70, 31)
     - 1,791, 781 / 10,528
     -
   * - cascade
     - ``dsp.cascade``
     - (2, 22, 104, 46)
     - 6,611, 9,737 / 18,128
     - 20 / 88, 41 / 44
   * - crc_cascade
     - ``crcs.cascade_stage``
     - (30, 22, 96, 46)
     - 1,644, 749 / 11,792
     -
   * - fabric
     - ``fabric``, ``housekeeping``
     - (105, 23, 124, 45)
     - 1,286, 438 / 3,520
     -
   * - triggers
     - ``triggers``
     - (2, 35, 90, 57)
     - 3,781, 2,680 / 15,664
     -
   * - crc_correction
     - ``crcs.correction_stage``
     - (20, 35, 104, 57)
     - 2,542, 1,137 / 14,960
     -
   * - correction
     - ``dsp.correction``, filter multipliers excepted
     - (2, 47, 124, 69)
     - 4,457, 6,545 / 21,648
     -
   * - filter0 to 3
     - multipliers of ``dsp.correction.slices[s]``
     - (2, 58, 33, 58), (34, 58, 63, 58), (98, 58, 124, 58) and (105, 34, 124, 34),
       (64, 58, 97, 58)
     -
     - 14 / 14, 14 / 14, 14 / 18, 14 / 14
   * - capture_slice0 to 3
     - ``capture.slices[s]``
     - (2, 47, 34, 71), (2, 72, 34, 93), (92, 47, 124, 71), (92, 72, 124, 93)
     - 2,079, 1,349 / 6,072 (slice 0)
     - 1 / 13 to 14
   * - lookup0 to 3
     - ``lookups[s]``
     - (2, 59, 60, 71), (2, 71, 60, 93), (66, 59, 124, 71), (66, 71, 124, 93)
     - 997, 1,182 / 5,664 (lookup 0)
     - 18 / 24 to 26
   * - capture
     - rest of ``capture``
     - (30, 71, 96, 93)
     - 4,242, 2,454 / 11,792
     -
   * - crc_capture
     - ``crcs.capture_stage``
     - (30, 71, 96, 93)
     - 2,449, 1,106 / 11,792
     -
   * - crc_lookup
     - ``crcs.lookup_stage``
     - (30, 59, 96, 81)
     - 2,449, 1,106 / 11,792
     -

The image needs 97 multipliers and rows 34 and 58 hold 104, so both middle rows are used
almost fully. The cascade takes 41 of the 44 sites of row 34 left of x = 105. The
multipliers of each correction filter have their own stretch of row 58 with exactly its
14 sites, except those of slice 2's filter, which also have the right end of row 34,
because the row holds only 52. A single region for all four filters let the legaliser
spread each filter's multipliers along the whole row, which tripled the filters' wire
length. The filters' logic stays in the correction region, because stretches that held
it as well crowded the capture slice corners, and their legalisation did not end. Each
lookup's 18 block RAMs lie on row 70 (upper slices) or row 82 (lower slices) beside its
capture slice, whose FIFO RAM shares the row. The cascade's window store uses rows 22
and 46 on either side of its multipliers.

The DSP block's out-of-context floorplan (``flow/ooc_dsp_floorplan.py``) stays as it is
for ``make dsp-ooc``. The whole image does not use it, because it puts two correction
filters on multiplier row 10, where the acquisition manager and the host port need the
fabric beside their pins.

Rules of the script
-------------------

Only logic, flip-flop, distributed RAM, block RAM and multiplier cells are held. I/O,
edge-clock and clock cells keep their fixed sites, because the legaliser never ends when
one of them is held in a logic region.

The packer ties a flip-flop to the LUT on its DI input, carry LUTs into chains and
distributed RAM to its write port, and the legaliser cannot place such a group across two
regions that do not overlap. Each group therefore takes the region that most of its cells
want. In the netlist of commit 96f7bc2 this moved 2,983 of the 100,980 held cells.

The script stops with an error when a key matches no cell, so that a renamed instance is
seen at once, and when a region's own cells exceed 85 % of its logic, flip-flop or
distributed RAM sites, or any of its block RAM or multiplier sites. Regions overlap, so a
region within these limits can still run short, but one beyond them never legalises.
``make flow-test`` runs the script on a model device and shows both errors.

Placement
---------

.. figure:: ../runs/2026-12-21-f-floorplan/placement.png

   Placement of commit df67502, seed 2, one colour per first-level instance.

With the present plan, seed 2 of the static placer legalised and ended placement with a
wire length of 598,484, against 539,905 for the run of commit 10c9c73 with only the DSP
block's regions and 691,804 for the first plan. Seed 1 had not legalised its logic after
15 minutes. No run with the regions has been routed to the end, so the plan's effect on
the routed clocks is not known (``runs/2026-12-21-f-floorplan``).
