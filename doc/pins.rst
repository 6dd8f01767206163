Pins and banks
==============

The image uses 156 ports on 194 pins of the LFE5U-85F in the CABGA554 package. Every port
has its site and I/O type in ``constraints/ellesmere.lpf``, which is arranged by clock and
interface, and the pinout is frozen: no pin, bank or I/O standard moves. Sites, banks and
pin functions are those of the Trellis device database for this package. An LVDS port is
constrained on its true pin (PIO A or C of a pair), and its complement (PIO B or D of the
same pair) is implied.

Bank plan
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 8 8 50

   * - Bank
     - Side
     - Pins
     - VCCIO
     - Used
     - Contents
   * - 0
     - top, left
     - 32
     - 3.3 V
     - 32
     - SDRAM data
   * - 1
     - top, right
     - 40
     - 3.3 V
     - 37
     - bridge clock, data and byte enables
   * - 2
     - right, upper
     - 32
     - 3.3 V
     - 13
     - bridge control, tick, trigger input and output, LEDs
   * - 3
     - right, lower
     - 48
     - 2.5 V
     - 43
     - slices 2 and 3, SYNC and SPI of the right side
   * - 4
     - bottom
     - 14
     - 3.3 V
     - 0
     - spare
   * - 6
     - left, lower
     - 48
     - 2.5 V
     - 43
     - slices 0 and 1, SYNC and SPI of the left side
   * - 7
     - left, upper
     - 32
     - 3.3 V
     - 26
     - reference clock, SDRAM clock, command, address and masks
   * - 8
     - bottom, left
     - 13
     - 3.3 V
     - 0
     - configuration flash

The SDRAM needs 57 pins (32 data, 13 address, 2 bank address, 4 masks, 5 command and clock
enable, and the clock) and the bridge needs 43 (32 data, 4 byte enables, 6 control and the
clock). With the reference clock, the tick, both trigger pins and the four LEDs, 108 pins
run at 3.3 V. The top banks 0 and 1 hold 72 pins and the spare bottom bank 4 holds 14,
which is 86 and 22 short, so the upper bank of each side (7 and 2) is set to 3.3 V as well.
Bank 8 carries the configuration flash and is not used by the image.

The converters need 36 LVDS input pairs and two true LVDS output pairs (one SYNC per side),
76 pins, plus 10 SPI pins. True LVDS outputs need a 2.5 V bank, so the lower bank of each
side (6 and 3) runs at 2.5 V and the SPI pins sharing those banks are LVCMOS25. These two
banks hold 96 pins, of which 86 are used.

Clock pins
----------

Each data clock enters on a PCLK true pin of its bank, which reaches both ECLKSYNCB of the
bank on dedicated routing. The reference and bridge clocks enter on the dedicated inputs of
the upper-left and upper-right PLLs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 12 32

   * - Port
     - Site
     - Pin function
     - MHz
     - Drives
   * - ``ref_clk``
     - C2
     - ULC_GPLL0T_IN
     - 100
     - ULC PLL
   * - ``usb_clk``
     - A24
     - URC_GPLL1T_IN
     - 100
     - URC PLL and the USB clock monitor's count
   * - ``adc0_dclk``
     - H2
     - PCLKT6_0
     - 200
     - ECLKSYNCB and CLKDIVF of slice 0
   * - ``adc1_dclk``
     - H3
     - PCLKT6_1
     - 200
     - ECLKSYNCB and CLKDIVF of slice 1
   * - ``adc2_dclk``
     - H25
     - PCLKT3_0
     - 200
     - ECLKSYNCB and CLKDIVF of slice 2
   * - ``adc3_dclk``
     - H24
     - PCLKT3_1
     - 200
     - ECLKSYNCB and CLKDIVF of slice 3

Every clock port carries a FREQUENCY constraint at the rate in this table. The slice
clocks that CLKDIVF derives are 100 MHz.

Converter banks
---------------

Banks 6 and 3 are laid out alike, mirrored across the die. Both PCLK pairs of a bank sit in
its first PIC row (R47). The lanes of slice 0 (slice 2 on bank 3) take the next four rows,
R50 to R71, in DQS groups 53 and 77, with lane 2r on PIO A and lane 2r+1 on PIO C of each
row. The SYNC pair and the SPI pins take rows R74 to R80. The lanes of slice 1 (slice 3)
take the last four rows, R83 to R92, which form DQS group 89. Each slice therefore keeps
its own half of the bank. The SYNC output is on PIO A of row R74, because only PIO A of a
left or right bank has a true LVDS output driver.

Slice 1 and slice 3 lanes lie up to 45 PIC rows from their clock pin, since both PCLK pairs
of a bank are in row R47. The edge clock spans the whole bank, and the extra edge clock
delay to those lanes is taken up by the per-lane DELAYF training.

.. list-table:: Bank 6 (left, lower, 2.5 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``adc0_dclk``
     - H2
     - H1
     - LVDS
   * - ``adc0_data[7:0]``
     - K2 K3 L2 K1 N1 N3 P4 P6
     - J1 L3 M1 L1 N2 M3 P5 N4
     - LVDS
   * - ``adc1_dclk``
     - H3
     - J3
     - LVDS
   * - ``adc1_data[7:0]``
     - T3 R3 P2 T2 V1 U1 V3 W2
     - U3 P3 P1 R1 U2 T1 W1 W3
     - LVDS
   * - ``adc_sync[0]``
     - R4
     - T5
     - LVDS
   * - ``adc_spi_sclk[0]``
     - V4
     - -
     - LVCMOS25
   * - ``adc_spi_mosi[0]``
     - U5
     - -
     - LVCMOS25
   * - ``adc_spi_miso[0]``
     - U6
     - -
     - LVCMOS25
   * - ``adc_spi_cs_n[1:0]``
     - U4 W4
     - -
     - LVCMOS25

Spare pins of bank 6: R6, T4, V6, W5, W6.

.. list-table:: Bank 3 (right, lower, 2.5 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``adc2_dclk``
     - H25
     - H26
     - LVDS
   * - ``adc2_data[7:0]``
     - K25 K24 L25 K26 N26 N24 P23 P21
     - J26 L24 M26 L26 N25 M24 P22 N23
     - LVDS
   * - ``adc3_dclk``
     - H24
     - J24
     - LVDS
   * - ``adc3_data[7:0]``
     - T24 R24 P25 T25 V26 U26 V24 W25
     - U24 P24 P26 R26 U25 T26 W26 W24
     - LVDS
   * - ``adc_sync[1]``
     - R23
     - T22
     - LVDS
   * - ``adc_spi_sclk[1]``
     - V23
     - -
     - LVCMOS25
   * - ``adc_spi_mosi[1]``
     - U22
     - -
     - LVCMOS25
   * - ``adc_spi_miso[1]``
     - U21
     - -
     - LVCMOS25
   * - ``adc_spi_cs_n[3:2]``
     - U23 W23
     - -
     - LVCMOS25

Spare pins of bank 3: R21, T23, V21, W21, W22.

Memory and bridge banks
-----------------------

The SDRAM data bus fills bank 0 in column order from the corner next to bank 7, which
holds the address, command, masks and SDRAM clock. Row R11 of bank 7 carries only the
reference clock, so the SDRAM outputs keep one row away from it. The bridge data and byte
enables fill bank 1, and the bridge control pins sit at the top of bank 2 next to the
bridge clock on A24. The URC PLL input pair of bank 2 (C25, C26) is left spare.

.. list-table:: Bank 7 (left, upper, 3.3 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``ref_clk``
     - C2
     - -
     - LVCMOS33
   * - ``sdram_dqm[3:0]``
     - D4 D3 B1 B3
     - -
     - LVCMOS33
   * - ``sdram_clk``
     - D2
     - -
     - LVCMOS33
   * - ``sdram_cke``
     - E1
     - -
     - LVCMOS33
   * - ``sdram_cs_n``
     - E3
     - -
     - LVCMOS33
   * - ``sdram_ras_n``
     - D1
     - -
     - LVCMOS33
   * - ``sdram_cas_n``
     - F2
     - -
     - LVCMOS33
   * - ``sdram_we_n``
     - F1
     - -
     - LVCMOS33
   * - ``sdram_ba[1:0]``
     - E4 F3
     - -
     - LVCMOS33
   * - ``sdram_a[12:0]``
     - F5 F4 H5 H6 J6 K6 H4 L5 K5 J4 M6 M4 K4
     - -
     - LVCMOS33

Spare pins of bank 7: C1 (complement of the reference clock pin), C3, C4, L4, N5, N6.

.. list-table:: Bank 0 (top, left, 3.3 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``sdram_dq[31:0]``
     - A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 A12 A13
     - -
     - LVCMOS33

.. list-table:: Bank 1 (top, right, 3.3 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``usb_clk``
     - A24
     - -
     - LVCMOS33
   * - ``usb_data[31:0]``
     - D13 D14 C13 C14 B13 B14 A14 A15 D16 E16 B16 C16 A16 A17 B17 C17 D17 E17 C18 D18 E19 D19 C19 B19 A18 A19 A21 A22 B21 C21 D21 E21
     - -
     - LVCMOS33
   * - ``usb_be[3:0]``
     - C22 D22 A23 B23
     - -
     - LVCMOS33

Spare pins of bank 1: A25 (complement of the bridge clock pin), E13, E14.

.. list-table:: Bank 2 (right, upper, 3.3 V)
   :header-rows: 1
   :widths: 22 48 18 12

   * - Port
     - Sites, bit 0 first
     - Complements
     - I/O type
   * - ``usb_rxf_n``
     - C23
     - -
     - LVCMOS33
   * - ``usb_txe_n``
     - C24
     - -
     - LVCMOS33
   * - ``usb_rd_n``
     - D23
     - -
     - LVCMOS33
   * - ``usb_oe_n``
     - D24
     - -
     - LVCMOS33
   * - ``usb_wr_n``
     - B26
     - -
     - LVCMOS33
   * - ``usb_reset_n``
     - B24
     - -
     - LVCMOS33
   * - ``tick_in``
     - F22
     - -
     - LVCMOS33
   * - ``trig_in``
     - F23
     - -
     - LVCMOS33
   * - ``trig_out``
     - H21
     - -
     - LVCMOS33
   * - ``led[3:0]``
     - J21 K21 H23 L22
     - -
     - LVCMOS33

Spare pins of bank 2: C25, C26, D25, D26, E23, E24, E26, F24, F25, F26, H22, J23, K22, K23,
L23, M21, M23, N21, N22.

I/O settings
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 10 10 22

   * - Pins
     - I/O type
     - Drive
     - Slew
     - Pull
     - Termination
   * - data clocks and lanes
     - LVDS
     - -
     - -
     - -
     - 100 ohm on die
   * - ``adc_sync``
     - LVDS
     - -
     - -
     - -
     - at the converter
   * - ``adc_spi_sclk``, ``adc_spi_mosi``, ``adc_spi_cs_n``
     - LVCMOS25
     - default
     - slow
     - -
     - -
   * - ``adc_spi_miso``
     - LVCMOS25
     - -
     - -
     - up
     - -
   * - ``ref_clk``, ``usb_clk``
     - LVCMOS33
     - -
     - -
     - none
     - -
   * - SDRAM outputs, ``sdram_clk``
     - LVCMOS33
     - 8 mA
     - fast
     - -
     - -
   * - ``sdram_dq``, ``usb_data``, ``usb_be``
     - LVCMOS33
     - 8 mA
     - fast
     - down
     - -
   * - ``usb_rxf_n``, ``usb_txe_n``
     - LVCMOS33
     - -
     - -
     - up
     - -
   * - ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n``, ``trig_out``
     - LVCMOS33
     - 8 mA
     - fast
     - -
     - -
   * - ``usb_reset_n``, ``led``
     - LVCMOS33
     - 4 mA
     - slow
     - -
     - -
   * - ``tick_in``, ``trig_in``
     - LVCMOS33
     - -
     - -
     - down
     - -

The LVDS inputs use the on-die 100 ohm differential resistor (DIFFRESISTOR=100), so the
board needs no receiver termination. The bridge flags are pulled up, so an absent or
unpowered bridge reads as no data to read and no room to write. Trellis sets DRIVE only on
3.3 V pins, so the LVCMOS25 SPI outputs run at the default drive, and the pin check
rejects a DRIVE setting on any other standard.

Pin check
---------

``make pins-check`` runs ``scripts/check_pins.py`` on the constraints file and then the
tests of the check itself. The check takes the port list from the top level
(``rtl/top/ellesmere_top.sv``) and compares it with its own plan table, which names every
port's direction, width, I/O type, bank and clock rate. While the top level does not exist
the plan table alone is used. Every line of the constraints file must be a comment, a
blank line or one of the four statements ``BANK``, ``LOCATE COMP``, ``IOBUF PORT`` and
``FREQUENCY PORT``, each on one line. Any other line fails the check, because nextpnr
ignores statements it does not know and LOCATE statements for ports it does not find.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Fails when
   * - ports
     - the top level and the plan table differ in a port, its direction or width, a port
       bit has no site or no IO_TYPE, or a statement names an unknown port
   * - sites
     - a site is not an I/O pin of the package, or two ports share a site
   * - banks
     - a port is not on its planned bank, or a BANK statement is missing or differs from
       the planned supply
   * - supplies
     - an IO_TYPE differs from the plan or needs another supply than its bank (LVCMOS33
       3.3 V, LVCMOS25 and LVDS 2.5 V)
   * - LVDS
     - the pin is not PIO A or C of a left or right bank, an output is not on PIO A, the
       complement pin is missing from the package or used by another port
   * - clocks
     - a clock port is not on a PCLK true pin or a PLL input true pin, or its FREQUENCY is
       missing or differs from the plan
   * - attributes
     - an attribute or value is outside IO_TYPE, DRIVE, SLEWRATE, PULLMODE and
       DIFFRESISTOR, DRIVE is set on a pin other than LVCMOS33, or DIFFRESISTOR on a pin
       other than an LVDS input

The tests run the check on the committed file, which must pass, and on fourteen broken
copies, each of which must fail with its own message: a wrong bank, a missing port, LVDS
on a complement pin, a true LVDS output on PIO C, a data clock and the reference clock on
plain pins, an unparsable line, a supply mismatch, a shared site, a used complement, a
missing FREQUENCY, a changed bank supply, an unknown port and a site outside the package.
A top level that disagrees with the plan and a missing device database also fail.

Legality run
------------

``make pins-probe`` checks the pinout with the tools. A probe design
(``tests/pins/pin_probe.sv``) has the ports of the top level and puts on each pin the
primitive the image uses there: EHXPLLL on ``ref_clk`` and ``usb_clk``, a fabric flop on
``usb_clk`` ahead of its PLL, ECLKSYNCB and CLKDIVF on each data clock, DELAYF and IDDRX2F
on every lane, ODDRX1F and an output DELAYF on each SYNC, ODDRX1F on ``sdram_clk``,
IDDRX1F on ``trig_in`` and tristate buffers on both data buses. It is synthesized with
Yosys, placed and routed with nextpnr-ecp5 (``--85k --package CABGA554 --speed 7``)
against the committed constraints, and packed with ecppack.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - place, route and pack
     - pass, every probe clock meets its constraint
   * - PLL placement
     - reference PLL at EHXPLL_UL from C2, USB PLL at EHXPLL_UR from A24
   * - ``usb_clk`` ahead of the PLL
     - the toggle flop is clocked from the pin while the PLL takes the same pin
   * - IDDRX2F with DELAYF
     - all 32 lanes placed on their pins
   * - data clocks
     - each routes to its ECLKSYNCB on dedicated routing, four CLKDIVF in use
   * - true LVDS outputs
     - both SYNC pairs configured as LVDS outputs with an output delay
   * - DIFFRESISTOR=100
     - set on all 36 LVDS inputs
   * - bank supplies
     - 3.3 V on banks 0, 1, 2 and 7, 2.5 V on banks 3 and 6

The same run on broken copies shows which faults the tools themselves catch. A supply
mismatch in one bank and a data clock on a plain pin stop nextpnr, and an IDDRX2F lane on
a complement pin fails in routing. A true LVDS output on PIO C passes nextpnr and is
rejected only by ecppack. The probe's timing figures describe the probe and say nothing
about the image.

Board-level signal integrity, simultaneous switching output limits per bank, package skew
between the lanes of a slice and the signal levels of the converter SPI are not checked
here. The I/O timing of the SDRAM and bridge interfaces is given in the I/O timing chapter.
