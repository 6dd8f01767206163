I/O timing
==========

Each external interface has a timing budget below. Figures of the external parts and of
the ECP5 I/O cells that could not be read from a data sheet are marked assumed. Each
assumed figure must be replaced by the data-sheet figure before the budget is relied on,
and the margin recomputed. Times are in nanoseconds unless stated.

LVDS capture
------------

Each lane runs at 400 Mb/s, double data rate on the 200 MHz data clock, so one bit lasts
2.5 ns. The data clock enters on a PCLK pin and drives the slice's ECLKSYNCB, and each
lane passes a DELAYF before its IDDRX2F. Training places each lane's sampling point at
the centre of its eye, so static skew between a lane and the clock is removed and only
the eye width counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Note
   * - Bit period
     - 2,500
     -
   * - Converter clock-to-data skew, ±150 ps
     - -300
     - assumed
   * - Data and clock jitter, peak to peak
     - -100
     - assumed
   * - IDDRX2F setup plus hold window
     - -300
     - assumed
   * - DELAYF step quantization (25 ps step)
     - -25
     - assumed
   * - Drift of delay and skew between trainings, ±100 ps
     - -200
     - assumed
   * - Remaining eye
     - 1,575
     - ±787 ps around the centre

The DELAYF has 128 steps of 25 ps (assumed), a range of 3.2 ns. That exceeds one bit
period, so training always finds a whole eye. The bit-order and word-phase search then
absorbs whole-bit offsets between lanes, provided that the lane-to-lane skew at the pins
stays within one bit (±1.25 ns). The rate is half of the generic DDRX2 input rate assumed
for a speed grade 7 part (800 Mb/s). The lane results of training survive a slice
restart, so the drift term must cover the whole time between trainings, which the host
chooses.

SDRAM
-----

The SDRAM is two x16 512 Mb parts of the -6 or -7 speed class, run at 125 MHz (8 ns) with
CAS latency 3. Commands, addresses and write data leave from I/O registers in
``clk_mem``. Read data are captured by I/O registers in ``clk_mem``. The SDRAM clock is
``clk_mem_pin`` through an ODDRX1F, with a delay φ after ``clk_mem``.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - ns
     - Source
   * - SDRAM access time from clock, CAS 3 (tAC)
     - 5.4
     - part, assumed
   * - SDRAM output hold (tOH)
     - 2.7
     - part, assumed
   * - SDRAM input setup (tIS, tDS)
     - 1.5
     - part, assumed
   * - SDRAM input hold (tIH, tDH)
     - 0.8
     - part, assumed
   * - tRCD, tRP
     - 20
     - part, assumed
   * - tRAS, tRC, tRFC
     - 44, 66, 66
     - part, assumed
   * - tWR, tMRD
     - 15, 2 clocks
     - part, assumed
   * - ECP5 output register to pin, over pins and corners
     - 1.5 to 4.0
     - ECP5, assumed
   * - Spread of that delay between pins at one corner
     - 0.5
     - ECP5, assumed
   * - ECP5 input register setup and hold, PLL clock
     - 1.0, 1.0
     - ECP5, assumed
   * - Board trace, each way, matched
     - 0.5
     - assumed

Command and write data leave on a ``clk_mem`` edge, and the SDRAM samples them on the
``sdram_clk`` edge that follows by φ. Both leave through output cells of the same type,
so only their spread between pins counts.

::

   setup = φ - tIS - 0.5          hold = 8 - φ - tIH - 0.5

Read data leave the SDRAM tAC after its clock edge and are held until tOH after the next
one. At the FPGA pins the data of one clock are valid from φ + 4.0 + 0.5 + 5.4 + 0.5 =
φ + 10.4 to φ + 8 + 1.5 + 0.5 + 2.7 + 0.5 = φ + 13.2 after the ``clk_mem`` edge that
launched the clock. They are captured on the ``clk_mem`` edge 16 ns after it.

::

   setup = 16 - (φ + 10.4) - 1.0  hold = (φ + 13.2) - 16 - 1.0

Both read figures are positive for φ from 3.8 to 4.6 ns. φ is set to 4.0 ns (180°), two
cycles of the 500 MHz VCO.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
     - Hold slack
   * - Command, address, write data
     - 2.0
     - 2.7
   * - Read data
     - 0.6
     - 0.2

The read path is the tightest in the image. Its margin rests mainly on the assumed spread
of the output delay across corners, so it is the first figure to recheck against the
data sheets.

USB bridge
----------

The bridge is a 32-bit, 245-style synchronous FIFO at 100 MHz that drives its own clock.
It is assumed to sample WR_N, RD_N, OE_N and data on the rising ``usb_clk`` edge and to
drive data and flags so that they are valid at the next rising edge. Data, byte enables,
their output enables, RD_N and OE_N leave from I/O registers, and data, byte enables,
RXF_N and TXE_N are captured in I/O registers, all in ``clk_usb``.

The clock reaches the FPGA through the URC PLL. Its feedback is ``clk_usb`` itself, taken
from the ``clk_usb`` global network through two LUTs and general routing to CLKFB, and the
loop puts that feedback edge at CLKFB on the pin edge at CLKI. The global network's delay
is common to the feedback and to the bridge I/O registers, so it drops out, and the
registers' clock has the phase

::

   θ = d_pin - d_feedback

against the pin, where d_pin is the routed delay from the ``usb_clk`` pad to CLKI and
d_feedback that of the two LUTs and their routing. θ is negative when the internal clock
leads the pin. ``flow/bridge_clock.py`` reads both delays from every routed run, with the
LUT delay from the Trellis timing database at its slowest corner, and writes them to
``bridge_clock.json``. nextpnr models the global network as ideal, so its delays to the
feedback LUT and to the I/O cells are taken as equal, and their skew counts in the PLL's
phase error below.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 60 15 25

   * - Figure
     - ns
     - Source
   * - Bridge output valid after its clock edge, min and max
     - 1.0, 7.0
     - bridge, assumed
   * - Bridge input setup and hold
     - 3.0, 0.5
     - bridge, assumed
   * - PLL phase error against the pin, global network skew included
     - ±0.3
     - ECP5, assumed
   * - Feedback and pin delays at the fast corner, as a fraction of the routed figure
     - 0.6
     - ECP5, assumed
   * - ECP5 output register to pin, input setup and hold
     - 1.5 to 4.0, 1.0, 1.0
     - ECP5, assumed
   * - Board trace, each way (clock and data)
     - 0.5
     - assumed

Data are valid at the FPGA pin 1.5 to 7.5 ns after the bridge edge and are captured at
10.5 + θ ± 0.3 ns. The internal clock edge comes at 0.5 + θ ± 0.3 ns, and data reach the
bridge 1.5 to 4.0 ns and one trace later. The slacks are therefore

::

   input setup  = 1.7 + θ        input hold  = -0.3 - θ
   output setup = 1.7 - θ        output hold =  1.7 + θ

and all four hold for θ from -1.7 to -0.3 ns. ``scripts/pnr_summary.py`` fails a routed run
unless θ at the slow corner and 0.6 θ at the fast corner both lie in that range, and
unless the 38 input, 34 output and 36 output enable registers of the bridge pins sit in
their I/O cells. In the release run of commit 7491408 (``runs/2026-12-22-f-release``) θ
lies in -1.26 to -0.75 ns over both corners on the three seeds that met every clock, which
leaves at least 0.44 ns of input setup, 0.45 ns of input hold, 2.45 ns of output setup and
0.44 ns of output hold.

WR_N is gated in the fabric after its register, so that a word refused at one edge is
never followed by the next word. Its output delay is longer than the register-to-pin
figure and is not covered by this budget (known issues). The data bus is turned around
with one idle clock in each direction, and OE_N is asserted one clock before RD_N.

TXE_N for an edge is valid at the pin at most 7.5 ns after the bridge edge before it, and
the internal edge at 10.5 + θ ns both captures it and launches the word for the next
bridge edge from the output registers. To choose that word from TXE_N, the flag would have
to pass from its pin through the fabric to 36 output registers in 3.0 + θ ns less their
1.0 ns setup, which is 0.75 to 1.39 ns over that range of θ. The word on the bus at an
edge is therefore chosen before the acceptance of the word at the edge before is known.
Only WR_N, gated after its register, follows that acceptance.

The peak rate of the bridge is 400 MB/s. Readout needs at least 200 MB/s once
acquisition stops, so the bridge must accept a word on at least half of the clocks on
average. That figure is assumed for the bridge and the host and has not been checked
against a data sheet. Because the word after a refusal is already on the bus, a bridge
whose TXE_N is high on each clock independently with probability q carries at most
(1 - q)/(1 + q) words a clock (host port chapter, Bridge cycles), and 200 MB/s of record
data then needs q of 0.333 or less.

Converter SPI
-------------

The SPI clock of each side is ``clk_dsp`` divided by 2·(DIVIDER + 1), 10 MHz by default
and at most 25 MHz. SCLK, MOSI and the chip selects are driven straight from flops in
``clk_dsp``, so the SCLK port carries the divided clock itself and MOSI changes on its
falling edge, a known phase of it. The converter samples MOSI on the rising edge and
drives MISO after the falling edge. The master samples MISO at the end of the high half,
on the ``clk_dsp`` edge that makes the next falling edge, so MISO has a whole SCLK
period less its round trip.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Figure
     - ns
     - Source
   * - Converter output delay after SCLK falling (tDO), max
     - 20
     - converter, assumed
   * - Converter input setup and hold
     - 5, 5
     - converter, assumed
   * - ECP5 output delay, input setup, board each way
     - 4.0, 1.0, 0.5
     - assumed

MISO arrives at most 4.0 + 0.5 + 20 + 0.5 = 25 ns after the ``clk_dsp`` edge that made
the falling SCLK edge.

.. list-table::
   :header-rows: 1

   * - SCLK
     - MOSI setup
     - MOSI hold
     - MISO setup
   * - 10 MHz (default)
     - 44
     - 44
     - 74
   * - 25 MHz (DIVIDER = 1)
     - 14
     - 14
     - 14

The figures are slacks in nanoseconds. MOSI setup and hold are each half a period less
the output skew of 1 ns and the converter's setup or hold. MISO setup is a period less
25 ns and the input setup. MISO hold is met because the converter changes MISO only
after the falling edge made by the same ``clk_dsp`` edge has reached it, which leaves
1.5 + 0.5 + 0.5 - 1.0 = 1.5 ns even with a tDO of zero. All divider settings meet the
budget, provided that the converter accepts 25 MHz (assumed).

SYNC launch
-----------

Each side's SYNC leaves through an ODDRX1F in ``clk_dsp`` and an output DELAYF, on a true
LVDS output. Only the A/B pair of a group of four PIOs has a true LVDS driver (ECP5 and
ECP5-5G sysI/O Usage Guide, section sysIO Buffer Overview), and the pin plan puts each
SYNC on PIO A. The converter registers SYNC with its 200 MHz sampling clock, which shares
the reference of ``clk_dsp``, so the launch phase is stable apart from drift.

The two converters of a side sample 1.25 ns apart. Each has a setup and hold window for
SYNC of 0.5 ns, launch drift included (assumed). Within the 5 ns period the two windows
and the 0.75 ns gap between them span 1.75 ns, which leaves one stable region of 3.25 ns
for both converters. The output delay has 128 steps of 25 ps, a range of 3.2 ns
(assumed). Any 3.2 ns range overlaps the stable region by at least 1.45 ns, so SYNC can
always be parked at least 0.7 ns from either converter's window.

Calibration takes both slices of the side out of the aligned stream, sweeps the delay
over its range and records the positions of both markers over several launches at each
setting. It parks SYNC at the centre of the longest run of settings on which both markers
kept their positions. The two sides can then mark samples one slice sample apart, which
the per-slice offset corrects. After calibration any marker displacement faults the
slice, as described in the faults chapter.
