Acquisition manager
===================

The acquisition registers live in the DSP clock, so they answer during a memory or USB
reset. Writes to read-only registers are acknowledged and ignored, and unmapped offsets
answer with an error.

Word address 0x005000 + offset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - COMMAND
     - w
     - 0
     - Bit 0 ARM starts taking records. Bit 1 STOP ends acquisition. A stop before the
       trigger drops the open record and returns its allocation. A stop after the
       trigger closes the record with the truncated flag. A memory reset ends
       acquisition too, and an ARM written before the ring restart takes effect at it.
       Reads as 0.
   * - 0x01
     - PRE
     - rw
     - 1024
     - Pre-trigger outputs. Bit 0 is forced to 0.
   * - 0x02
     - POST
     - rw
     - 1024
     - Post-trigger outputs. Bit 0 is forced to 0. With PRE and POST both 0, POST is
       taken as 2.
   * - 0x03
     - NUM_RECORDS
     - rw
     - 1
     - Records to take after ARM. 0 takes records until STOP or a full ring.
   * - 0x04
     - STATUS
     - r
     - (state)
     - Bit 0 armed, bit 1 waiting for a trigger, bit 2 post-trigger, bit 3 ring full
       (sticky until the next ARM), bit 4 token staging overflow (sticky until a DSP
       reset), bit 5 SDRAM initialized, bit 6 ring running (clear from a memory reset
       until the ring restart), bit 7 unknown write token seen by the SDRAM controller,
       bit 8 suspect walk running, bit 9 suspect walk cut short by a reused directory
       entry (clear at the next fault).
   * - 0x05
     - RECORDS_TAKEN
     - r
     - 0
     - Records closed since the last ARM.
   * - 0x06
     - SEQUENCE
     - r
     - 0
     - Sequence number of the next record.
   * - 0x07
     - OLDEST
     - r
     - 0
     - Sequence number of the oldest record not yet fully accepted by the bridge.
   * - 0x08
     - ALLOC_POINTER
     - r
     - 0
     - Ring word address where the next region starts, with the wrap bit in bit 25.
   * - 0x09
     - RELEASE_POINTER
     - r
     - 0
     - End of the last region released, same form as ALLOC_POINTER.
   * - 0x0A
     - ACCEPTED
     - r
     - 0
     - Readout stream words accepted by the bridge since the last DSP reset.
   * - 0x0B
     - RECORDS_LOST
     - r
     - 0
     - Records marked lost by memory resets since the last DSP reset.
   * - 0x0C
     - LATE_TRIGGERS
     - r
     - 0
     - Triggers dropped because the start of their record had already been overwritten
       in the pre-trigger region, or would be before the record closes.
   * - 0x0D
     - SUSPECT_FIRST
     - r
     - 0
     - Sequence number of the oldest record that reaches beyond the good_ts of the
       latest fault.
   * - 0x0E
     - SUSPECT_END
     - r
     - 0
     - Sequence number above the newest record that the latest fault's suspect walk
       examined. Records SUSPECT_FIRST to SUSPECT_END - 1 are suspect.

The record directory is read at word address 0x005800 + 16·entry + word, entry 0 to 127.
It is read-only, and a write is acknowledged and ignored. The lost flag of a record that
a memory reset overtook is added to word 1 as it is read.
