Interface
=========

This chapter specifies what is seen at the ports of ``ellesmere_top``, on the host
protocol and on the register bus. The pin sites are given in the pins chapter.

Top-level ports
---------------

LVDS ports are named by their true (P) pin, and the complement pin is implied by the
pair. Slice s (0 to 3) is converter s. Slices 0 and 1 are on bank 6 (left) and slices 2
and 3 on bank 3 (right).

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 12 10 35

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Function
   * - ``ref_clk``
     - in
     - 1
     - LVCMOS33
     - 7
     - 100 MHz reference, ULC PLL input (site C2)
   * - ``adc0_dclk`` to ``adc3_dclk``
     - in
     - 1 each
     - LVDS
     - 6, 3
     - 200 MHz DDR data clock of slice s, on a PCLK true pin of its bank
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 8 each
     - LVDS
     - 6, 3
     - lane l carries bit 2l+1 and then bit 2l of each word
   * - ``adc_sync``
     - out
     - 2
     - LVDS
     - 6 (bit 0), 3 (bit 1)
     - SYNC of each side, true LVDS output
   * - ``adc_spi_sclk``
     - out
     - 2
     - LVCMOS25
     - 6, 3
     - SPI clock of each side
   * - ``adc_spi_mosi``
     - out
     - 2
     - LVCMOS25
     - 6, 3
     - SPI data to the converters of each side
   * - ``adc_spi_miso``
     - in
     - 2
     - LVCMOS25
     - 6, 3
     - SPI data from the converters of each side (4-wire SPI)
   * - ``adc_spi_cs_n``
     - out
     - 4
     - LVCMOS25
     - 6 (0, 1), 3 (2, 3)
     - chip select of each converter
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - 7
     - SDRAM clock, from the memory pin clock through an ODDRX1F
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 7
     - SDRAM command
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
     - 7
     - SDRAM bank address
   * - ``sdram_a``
     - out
     - 13
     - LVCMOS33
     - 7
     - SDRAM address
   * - ``sdram_dqm``
     - out
     - 4
     - LVCMOS33
     - 7
     - SDRAM byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - 0
     - SDRAM data, two x16 devices side by side
   * - ``usb_clk``
     - in
     - 1
     - LVCMOS33
     - 1
     - 100 MHz bridge clock, URC PLL input (site A24)
   * - ``usb_data``
     - inout
     - 32
     - LVCMOS33
     - 1
     - bridge data
   * - ``usb_be``
     - inout
     - 4
     - LVCMOS33
     - 1
     - bridge byte enables, all ones on writes
   * - ``usb_txe_n``, ``usb_rxf_n``
     - in
     - 1 each
     - LVCMOS33
     - 2
     - bridge has room to accept a word, bridge holds a word to read
   * - ``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``, ``usb_reset_n``
     - out
     - 1 each
     - LVCMOS33
     - 2
     - bridge write, read, output enable and reset
   * - ``tick_in``
     - in
     - 1
     - LVCMOS33
     - 2
     - instrument timebase tick, synchronized on rising DSP clock edges, each level held
       for at least 10 ns plus the input setup time
   * - ``trig_in``
     - in
     - 1
     - LVCMOS33
     - 2
     - external trigger, sampled on both DSP clock edges (IDDRX1F), low for at least
       10 ns and then high for at least 5 ns for each edge, each plus the input setup time
   * - ``trig_out``
     - out
     - 1
     - LVCMOS33
     - 2
     - trigger output
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - 2
     - front-panel LEDs

Banks 0, 1, 2, 4, 7 and 8 run at 3.3 V and banks 3 and 6 at 2.5 V. Bank 4 is spare and
bank 8 holds the configuration flash.

Host protocol
-------------

The host and the image exchange 32-bit words over the bridge. A request from the host is
a header word, an address word and, for writes, the data words.

.. list-table:: Request words
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - opcode
   * - 0
     - 23:16
     - tag, returned in the reply
   * - 0
     - 15:0
     - count of data words
   * - 1
     - 31:0
     - register-bus word address of the first access
   * - 2 onward
     - 31:0
     - write data, count words

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 15 85

   * - Opcode
     - Request
   * - 0x01
     - write count words to address, address+1, and so on
   * - 0x02
     - read count words from address, address+1, and so on
   * - 0x03
     - write count words to the same address (a table port)
   * - 0x04
     - read count words from the same address

Each packet from the image starts with a header word holding type in bits 31:24, tag in
bits 23:16 and count in bits 15:0. Count words follow it.

.. list-table:: Packets to the host
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Packet
     - Payload
   * - 0x81
     - write reply
     - one status word
   * - 0x82
     - read reply
     - the n data words read, then one status word (count = n + 1)
   * - 0x90
     - record header
     - the record's 16-word directory entry
   * - 0x91
     - record data
     - up to 4,096 data words
   * - 0x92
     - record end
     - one word, the CRC-32 of all the record's data words in readout order
   * - 0xEE
     - protocol error
     - one word, the offending header word

The three record packets carry the low 8 bits of the record's sequence number as their
tag. Every word of a request is attempted in turn. The status word is 0 when all accesses
completed. It is 1 in bit 0 when an access ended with a bus error, and bits 31:16 then
hold the index of the first such word. An address above 0xFFFFFF is not put on the bus
and counts as a bus error, and a read of it returns 0. A request with count 0 makes no
access and still gets its reply. Register replies are sent between readout packets,
never inside one.

An unknown opcode, or a read of 65,535 words whose reply count would not fit, is answered
with a protocol error packet. Only the header word is consumed, and the next word is
taken as a new header. While the DSP domain is in reset, a request with data words is
answered with status 1 (an error at word 0) and makes no access, and a read reply then
carries count words of 0 before its status. A reply that a DSP reset cuts short is
completed with zero words and that status, so the framing holds. A USB reset drops the
request in progress without a reply, and the first word after the reset is read as a
header.

Register bus
------------

The host port is the only master. It makes one access at a time, in the order of the
requests, with a 24-bit word address and 32-bit data, in the DSP clock. The fabric
decodes the window and gives the unit these signals:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rb_sel``
     - to unit
     - 1
     - one-cycle strobe that starts an access
   * - ``rb_we``
     - to unit
     - 1
     - write when high, read when low
   * - ``rb_addr``
     - to unit
     - 16
     - word offset within the unit's window
   * - ``rb_wdata``
     - to unit
     - 32
     - write data
   * - ``rb_ack``
     - from unit
     - 1
     - one-cycle strobe that ends the access, 1 to 64 clocks after ``rb_sel``
   * - ``rb_rdata``
     - from unit
     - 32
     - read data, valid with ``rb_ack``
   * - ``rb_err``
     - from unit
     - 1
     - bus error, valid with ``rb_ack``

The fabric ends an access with an error when no acknowledge comes within 256 clocks.
Writes to read-only registers are acknowledged and ignored. An offset that is not
mapped is acknowledged with an error. An access to a unit whose clock domain is in reset
completes with an error and never hangs.

A register stage (``rtl/common/regbus_stage.sv``) sits between the fabric and every unit
port, with one register in each direction, so every access takes two more DSP clocks end
to end. The signals in the table are those at the unit port, behind the stage. A unit may
register the bus again at its own boundary. That register counts in its acknowledge
delay, which must stay within the 1 to 64 clocks above. The longest access therefore ends
68 clocks after the fabric's select, well inside the 256-clock time-out. The acknowledge
delay of each unit is listed with the register-bus fabric in the host port section.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Word address
     - Words
     - Contents
   * - 0x000000
     - 256
     - housekeeping: ID 0xE11E5DEC at 0x0, version at 0x1, status, reset control,
       tick and SYNC control, LEDs, TS_PRESET
   * - 0x000100
     - 256
     - converter SPI
   * - 0x000200
     - 256
     - stage CRCs
   * - 0x001000 + 0x100·s
     - 256
     - slice capture s: training, offsets, status, tick counter, clock monitor
   * - 0x002000 + 0x100·s
     - 256
     - slice correction s: OFFSET_s, coefficient banks, swap
   * - 0x003000
     - 256
     - cascade: log2 of the ratio, flush, status
   * - 0x004000, 0x004100
     - 256 each
     - trigger A, trigger B
   * - 0x004200
     - 256
     - trigger combiner, software and external trigger, holdoff
   * - 0x005000
     - 256
     - acquisition manager and SDRAM controller
   * - 0x005800
     - 2,048
     - record directory, 128 entries of 16 words
   * - 0x006000
     - 256
     - host port status
   * - 0x010000 + 0x4000·s
     - 16,384
     - linearity lookup table s, entry in bits 15:0
   * - 0x020000 + 0x1000·s
     - 4,096
     - histogram s: lane 0 bin b at 2b (bits 31:0) and 2b+1 (bits 35:32 in bits 3:0),
       lane 1 at +0x400

Each lookup table is accessible, for reads and writes, only while that slice's path is
held (capture register HOLD set). Otherwise the access completes with an error. Counters
wider than 32 bits are split over two words with the low word first, as the state
counters of the EVLA Correlator Station Board User Manual are in section 7.1.4 (INP FPGA
Memory Map).

Records and directory
---------------------

The SDRAM holds 2^25 words of 32 bits, formed by two x16 devices of 512 Mb (4 banks, 8,192
rows and 1,024 columns each). The word address is {row[12:0], bank[1:0], column[9:0]}.
A data word holds output j in bits 15:0 and output j+1 in bits 31:16, with j even, so
the pairing follows the absolute output index.

A record has PRE pre-trigger and POST post-trigger outputs. Both are registers, both are
even, and PRE + POST is at least 2. Its first output is j_first = j_trig - PRE and its
allocated length is PRE + POST. With a valid length V, the record's data are the words
floor(j_first/2) to floor((j_first + V - 1)/2) in output order, and a record with V = 0
has no data packets. The unused half of a first or last word holds whatever that output
was, or zero if it was never written. A trigger is accepted only once PRE outputs have
been written since arming and the holdoff has passed. Output j counts as written since
arming when j·R is at or after the arming timestamp, the timestamp of the corrected
stream on the clock on which the region is armed. The pre-trigger region is
circular. After a record that ends normally, the engine arms again at output
j_first + PRE + POST + 32, and the next record's region is written from that output on.

.. list-table:: Directory entry
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - sequence number, 0 after a DSP reset
   * - 1
     - flags (below)
   * - 2, 3
     - trigger timestamp t, low word first
   * - 4, 5
     - j_first, low word first
   * - 6
     - j_trig - j_first
   * - 7
     - valid length in outputs, from j_first
   * - 8
     - allocated length PRE + POST
   * - 9
     - word address of floor(j_first/2)
   * - 10
     - zero, reserved (the record's CRC-32 is carried by its end packet)
   * - 11
     - word address of the base of the record's ring region
   * - 12
     - size S of the record's ring region in words
   * - 13 to 15
     - zero

.. list-table:: Directory flags (word 1)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - closed
     - the record is complete and may be read
   * - 1
     - fault
     - a slice fault ended the record
   * - 2
     - suspect
     - the record extends beyond a later fault's good_ts
   * - 3
     - lost
     - a memory reset lost the record's data
   * - 4
     - overrange
     - a converter flagged overrange on a sample with timestamp j_first·R to
       (j_first + V)·R - 1, V being the valid length
   * - 5
     - truncated
     - a stop or a ratio change ended the post-trigger region early
   * - 11:8
     - log2(R)
     - the record's ratio
   * - 18:16
     - trigger source
     - 0 software, 1 A, 2 B, 3 A or B, 4 B after A, 5 external
   * - 27:24
     - faulted slices
     - one bit per slice

Records follow one another in a ring. The read pointer advances only over words that the
bridge has accepted, and an unread record is never overwritten. Each record takes a
region of S = PRE/2 + POST/2 + 33 words, which holds the extra half word of an odd
j_first and a margin of 32 words for trigger latency. A record starts only if its region
fits in the free space of the ring and a directory entry is free. Otherwise acquisition
stops and the ring-full flag is set. The record's words wrap within its region.

Readout stream
--------------

The acquisition manager frames the packets of types 0x90, 0x91 and 0x92 and hands them
to the host port in the USB clock. A record is sent as its header, its data packets and
its end packet, in that order.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 58

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``ro_data``
     - to host port
     - 32
     - packet word
   * - ``ro_last``
     - to host port
     - 1
     - last word of a packet
   * - ``ro_valid``
     - to host port
     - 1
     - a word is offered
   * - ``ro_open``
     - to host port
     - 1
     - the stream stands inside a packet, also after a rewind into the middle of one
   * - ``ro_ready``
     - from host port
     - 1
     - the word is taken when ``ro_valid`` and ``ro_ready`` are both high
   * - ``ro_accepted``
     - from host port
     - 32
     - count of stream words the bridge has accepted, modulo 2^32, not cleared by
       ``rst_usb``

A stream word counts as accepted when WR_N and TXE_N are both low at a ``usb_clk`` edge.
The acquisition manager owns the crossing of ``ro_accepted`` and uses only its steps.
After a USB reset it rewinds the stream to the first word that was not accepted and sends
again every word that was taken but never accepted. No word is lost or sent twice, also
when the bridge takes a word in the clock in which the reset is asserted.

Conflicts on one address or resource
------------------------------------

The table gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, the table says so and gives what holds in either order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Register write against table write
     - The register bus makes one access at a time, so the two do not overlap. They
       complete in the order of the host's requests, and the words of one request in
       address order. A table write that follows the write clearing HOLD completes with
       an error.
   * - Readout against acquisition on the ring
     - The reader advances only over words that the SDRAM has written, and the writer
       only over words whose readout the bridge has accepted. No word is read before it
       is written or overwritten before it is read. The order in which the SDRAM
       controller serves writes and reads is free, provided that the write FIFO does not
       overflow. A due refresh waits only for the burst in progress.
   * - Both triggers at once
     - With SOURCE set to A or B, the earlier timestamp wins and A wins a tie. With B
       after A, a B event at the same timestamp as the A event does not qualify. Within
       one unit the earliest lane of the clock is reported. Only the source that SOURCE
       selects can trigger a record.
   * - Histogram read-modify-write on one bin
     - All hits are counted in any pattern of hits (A, A or A, B, A), because each stage
       between read and write forwards its count. Each lane has its own RAM. A bin stops
       at 2^36 - 1.
   * - Coefficient swap during a stream
     - Writes go to the inactive bank only. A swap command while a segment is open is
       held, shown as pending in the status, and takes effect at the next flush. With no
       segment open it takes effect at once and applies to the next segment, unless that
       segment's first valid input reached the block before the command, in which case it
       is held as well. The clock-exact rule is given in the correction and cascade
       registers section.
   * - Lookup write while the path runs
     - The write completes with an error and the table is unchanged.
   * - Register access to a domain in reset
     - The access completes with an error within the fabric's 256-clock time-out and
       never hangs. A write that requests a software reset is acknowledged before the
       reset starts. A write that resets the DSP domain gets a write reply (0x81) with
       status 1, an error at word 0, because the reset cuts its reply short.
   * - Host read of a histogram while counting
     - The read completes with an error. Bins are read only once counting has frozen, so
       the two words of a bin always belong together.
   * - SPI access while a previous one runs
     - A start while the master is busy completes with an error and is not queued. The
       busy flag shows when the next transfer may start.
   * - Ratio change during a record
     - A write of a new ratio flushes the cascade, and the ratio changes at that flush.
       A write of the current ratio changes nothing, and a ratio outside 8 to 4,096
       completes with an error. A record open after its trigger is closed at the flush
       with the truncated flag, and arming starts again at the new ratio.
   * - Stop during post-trigger
     - The open record is closed with the outputs written so far as its valid length and
       with the truncated flag. It is read out like any other record.
   * - Memory reset during readout
     - All records not fully read are marked lost, including the one being read. A data
       packet already started is completed to its header count with zero words, so the
       framing holds. The record being read is then sent again as its header, with the
       lost flag, and its end packet, and the other lost records follow in the same way.

Unit registers
--------------

Each unit's registers are listed below with their offset, name, access, reset value
and description. The tables take the customary form of front-end register maps, as in
the memory maps of the EVLA Correlator Station Board User Manual, section 7.1, and the
control and status registers of the MS2005 Muon Sorter Specification, section 7. Offsets
are word offsets within the unit's window.

.. include:: registers/misc.rst

.. include:: registers/capture.rst

.. include:: registers/dsp.rst

.. include:: registers/trigger.rst

.. include:: registers/acq.rst

.. include:: registers/host.rst

.. include:: registers/lookup.rst
