# bank supplies
# nextpnr ignores BANK statements and derives each bank supply from the I/O types placed in it.
# scripts/check_pins.py reads them and holds every IO_TYPE to these supplies.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 3.3 V;
BANK 8 VCCIO 3.3 V;

# reference clock
LOCATE COMP "ref_clk" SITE "C2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 100 MHZ;

# slice 0 converter
LOCATE COMP "adc0_dclk" SITE "H2";
IOBUF PORT "adc0_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc0_dclk" 200 MHZ;
LOCATE COMP "adc0_data[0]" SITE "K2";
IOBUF PORT "adc0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[1]" SITE "K3";
IOBUF PORT "adc0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[2]" SITE "L2";
IOBUF PORT "adc0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[3]" SITE "K1";
IOBUF PORT "adc0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[4]" SITE "N1";
IOBUF PORT "adc0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[5]" SITE "N3";
IOBUF PORT "adc0_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[6]" SITE "P4";
IOBUF PORT "adc0_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_data[7]" SITE "P6";
IOBUF PORT "adc0_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# slice 1 converter
LOCATE COMP "adc1_dclk" SITE "H3";
IOBUF PORT "adc1_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc1_dclk" 200 MHZ;
LOCATE COMP "adc1_data[0]" SITE "T3";
IOBUF PORT "adc1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[1]" SITE "R3";
IOBUF PORT "adc1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[2]" SITE "P2";
IOBUF PORT "adc1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[3]" SITE "T2";
IOBUF PORT "adc1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[4]" SITE "V1";
IOBUF PORT "adc1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[5]" SITE "U1";
IOBUF PORT "adc1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[6]" SITE "V3";
IOBUF PORT "adc1_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_data[7]" SITE "W2";
IOBUF PORT "adc1_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# converter control, left side
LOCATE COMP "adc_sync[0]" SITE "R4";
IOBUF PORT "adc_sync[0]" IO_TYPE=LVDS;
LOCATE COMP "adc_spi_sclk[0]" SITE "V4";
IOBUF PORT "adc_spi_sclk[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_mosi[0]" SITE "U5";
IOBUF PORT "adc_spi_mosi[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_miso[0]" SITE "U6";
IOBUF PORT "adc_spi_miso[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "adc_spi_cs_n[0]" SITE "U4";
IOBUF PORT "adc_spi_cs_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_cs_n[1]" SITE "W4";
IOBUF PORT "adc_spi_cs_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# slice 2 converter
LOCATE COMP "adc2_dclk" SITE "H25";
IOBUF PORT "adc2_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc2_dclk" 200 MHZ;
LOCATE COMP "adc2_data[0]" SITE "K25";
IOBUF PORT "adc2_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[1]" SITE "K24";
IOBUF PORT "adc2_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[2]" SITE "L25";
IOBUF PORT "adc2_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[3]" SITE "K26";
IOBUF PORT "adc2_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[4]" SITE "N26";
IOBUF PORT "adc2_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[5]" SITE "N24";
IOBUF PORT "adc2_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[6]" SITE "P23";
IOBUF PORT "adc2_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc2_data[7]" SITE "P21";
IOBUF PORT "adc2_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# slice 3 converter
LOCATE COMP "adc3_dclk" SITE "H24";
IOBUF PORT "adc3_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc3_dclk" 200 MHZ;
LOCATE COMP "adc3_data[0]" SITE "T24";
IOBUF PORT "adc3_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[1]" SITE "R24";
IOBUF PORT "adc3_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[2]" SITE "P25";
IOBUF PORT "adc3_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[3]" SITE "T25";
IOBUF PORT "adc3_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[4]" SITE "V26";
IOBUF PORT "adc3_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[5]" SITE "U26";
IOBUF PORT "adc3_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[6]" SITE "V24";
IOBUF PORT "adc3_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc3_data[7]" SITE "W25";
IOBUF PORT "adc3_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# converter control, right side
LOCATE COMP "adc_sync[1]" SITE "R23";
IOBUF PORT "adc_sync[1]" IO_TYPE=LVDS;
LOCATE COMP "adc_spi_sclk[1]" SITE "V23";
IOBUF PORT "adc_spi_sclk[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_mosi[1]" SITE "U22";
IOBUF PORT "adc_spi_mosi[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_miso[1]" SITE "U21";
IOBUF PORT "adc_spi_miso[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "adc_spi_cs_n[2]" SITE "U23";
IOBUF PORT "adc_spi_cs_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_spi_cs_n[3]" SITE "W23";
IOBUF PORT "adc_spi_cs_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# sdram command and address
LOCATE COMP "sdram_dqm[0]" SITE "D4";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "D3";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "B1";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "B3";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "D2";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E1";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "E3";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "D1";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "F2";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "F1";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "E4";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "F3";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "F5";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "F4";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "H5";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "H6";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "J6";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "K6";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "H4";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "L5";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "K5";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "J4";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "M6";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "M4";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "K4";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram data
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[4]" SITE "D5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[5]" SITE "C5";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[6]" SITE "E6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[7]" SITE "D6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[8]" SITE "C6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[9]" SITE "B6";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[10]" SITE "A5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[11]" SITE "A6";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[12]" SITE "A8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[13]" SITE "A9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[14]" SITE "B8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[15]" SITE "C8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[16]" SITE "E8";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[17]" SITE "D8";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[18]" SITE "D9";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[19]" SITE "C9";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[20]" SITE "E10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[21]" SITE "D10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[22]" SITE "C10";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[23]" SITE "B10";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[24]" SITE "A10";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[25]" SITE "A11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[26]" SITE "C11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[27]" SITE "B11";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[28]" SITE "E11";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[29]" SITE "D11";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[30]" SITE "A12";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[31]" SITE "A13";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# usb bridge clock
LOCATE COMP "usb_clk" SITE "A24";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "usb_clk" 100 MHZ;

# usb bridge data
LOCATE COMP "usb_data[0]" SITE "D13";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[1]" SITE "D14";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[2]" SITE "C13";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[3]" SITE "C14";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[4]" SITE "B13";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[5]" SITE "B14";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[6]" SITE "A14";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[7]" SITE "A15";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[8]" SITE "D16";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[9]" SITE "E16";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[10]" SITE "B16";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[11]" SITE "C16";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[12]" SITE "A16";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[13]" SITE "A17";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[14]" SITE "B17";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[15]" SITE "C17";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[16]" SITE "D17";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[17]" SITE "E17";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[18]" SITE "C18";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[19]" SITE "D18";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[20]" SITE "E19";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[21]" SITE "D19";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[22]" SITE "C19";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[23]" SITE "B19";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[24]" SITE "A18";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[25]" SITE "A19";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[26]" SITE "A21";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[27]" SITE "A22";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[28]" SITE "B21";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[29]" SITE "C21";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[30]" SITE "D21";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_data[31]" SITE "E21";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_be[0]" SITE "C22";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_be[1]" SITE "D22";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_be[2]" SITE "A23";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "usb_be[3]" SITE "B23";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# usb bridge control
LOCATE COMP "usb_rxf_n" SITE "C23";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "C24";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "D23";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "D24";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "B26";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_reset_n" SITE "B24";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# timebase and trigger
LOCATE COMP "tick_in" SITE "F22";
IOBUF PORT "tick_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "trig_in" SITE "F23";
IOBUF PORT "trig_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "trig_out" SITE "H21";
IOBUF PORT "trig_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# leds
LOCATE COMP "led[0]" SITE "J21";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "K21";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "H23";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "L22";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
