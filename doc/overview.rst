Design overview
===============

Four converter slices sample one input at phases 0, 1.25, 2.5 and 3.75 ns of a common
5 ns period, 200 MS/s each. The image captures the four slices, corrects each one, merges
them into one 800 MS/s stream and decimates that stream by a host-selected ratio R. The
16-bit output samples are kept as records in SDRAM and read out over a 32-bit USB FIFO
bridge. Two full-rate trigger units, a software trigger and an external trigger input
place each record.

The ratio R is a power of two from 8 to 4,096 (R = 2^L, L = 3 to 12). A cascade of
half-band stages gives the same passband shape at every ratio, which host software relies
on when it overlays records taken at different ratios. Both ends of the required range
are powers of two.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 14 26

   * - Unit
     - Count
     - Clock
     - RTL
     - Register window
   * - Slice capture, word alignment, FIFO, tick counter, clock monitor
     - 4
     - slice, DSP
     - ``rtl/capture``
     - 0x001000 + 0x100·s
   * - Linearity lookup and code histogram
     - 4
     - DSP
     - ``rtl/lookup``
     - 0x010000 + 0x4000·s, 0x020000 + 0x1000·s
   * - Slice correction FIR (offset, gain, skew)
     - 4
     - DSP
     - ``rtl/dsp``
     - 0x002000 + 0x100·s
   * - Cross-slice combiner and decimating cascade
     - 1
     - DSP
     - ``rtl/dsp``
     - 0x003000
   * - Full-rate trigger (edge, window, pulse width)
     - 2
     - DSP
     - ``rtl/trigger``
     - 0x004000, 0x004100
   * - Trigger combiner, software and external trigger
     - 1
     - DSP
     - ``rtl/trigger``
     - 0x004200
   * - Acquisition manager and SDRAM controller
     - 1
     - DSP, memory, USB
     - ``rtl/acq``
     - 0x005000, 0x005800
   * - USB host port, register bus, readout
     - 1
     - USB, DSP
     - ``rtl/host``
     - 0x006000
   * - Stage CRCs, converter SPI, housekeeping
     - 1
     - DSP
     - ``rtl/misc``
     - 0x000200, 0x000100, 0x000000

The top level (``ellesmere_top`` in ``rtl/top``) holds the PLLs, the reset generation and
all I/O primitives. Shared synchronizers, dual-clock FIFOs, reset bridges and the CRC
engine are in ``rtl/common``.

Data flow
---------

Each slice arrives on eight LVDS lanes at 400 Mb/s with its own 200 MHz data clock. The
capture unit deserializes two 16-bit words a slice clock, aligns words and bit order by
training, and writes them into its capture FIFO. On the DSP side the four FIFOs are read
in step, aligned by the converters' sync markers, and each DSP clock then carries eight
full-rate samples with one 64-bit timestamp. From there on the whole path runs in the
100 MHz DSP clock.

The lookup maps each 14-bit code to a 16-bit corrected code, and the histogram counts
raw or corrected codes. The merge subtracts each slice's offset and forms the stream x
of eight 18-bit samples a clock. The correction FIR filters the merged stream into y,
which feeds the cascade, both trigger units and a stage CRC. The cascade produces one
16-bit output every R full-rate samples. The acquisition manager writes outputs into a
ring of records in SDRAM and streams closed records to the host port. The internal
streams and their widths are specified in the data path chapter.

The per-slice lookup, the code histograms used as state counters, the tick-interval
counters and the stage signatures follow customary practice for such front ends. The
lookup that maps any code to any other and the CRCs that stay constant for a repeating
test pattern are described in the EVLA Correlator Station Board User Manual, section 4
(Overview), its state counters in section 5.3 (Input FPGA Functions) and its tick
interval registers in section 7.1.3 (WBC FPGA Memory Map). The training pattern mode
and the host-adjustable clock phase resemble those of the MS2005 Muon Sorter
Specification, section 1 (Interface to Clock and Control Board).

Related chapters
----------------

The record ring, record engine and SDRAM controller are specified in the acquisition
chapter. The pin and bank plan is in the pins chapter, and the decimation response and
interleave spur results are in the results chapters. Each unit's registers are listed in
the interface chapter.
