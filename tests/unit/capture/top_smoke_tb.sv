`timescale 1ns / 1ps

module top_smoke_tb;

    logic        ref_clk = 1'b0;
    logic        usb_clk = 1'b0;
    logic [3:0]  adc_dclk = '0;
    logic [31:0] adc_data = '0;
    wire  [31:0] sdram_dq;
    wire  [31:0] usb_data;
    wire  [3:0]  usb_be;

    logic [1:0]  adc_sync;
    logic [1:0]  adc_spi_sclk;
    logic [1:0]  adc_spi_mosi;
    logic [3:0]  adc_spi_cs_n;
    logic        sdram_clk;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic        usb_wr_n;
    logic        usb_rd_n;
    logic        usb_oe_n;
    logic        usb_reset_n;
    logic        trig_out;
    logic [3:0]  led;

    always #5.0 ref_clk = ~ref_clk;
    always #4.99985 usb_clk = ~usb_clk;
    always #2.5 adc_dclk = ~adc_dclk;

    pullup sdram_pull [31:0] (sdram_dq);
    pullup usb_pull [31:0] (usb_data);
    pullup be_pull [3:0] (usb_be);

    ellesmere_top dut (
        .ref_clk      (ref_clk),
        .adc0_dclk    (adc_dclk[0]),
        .adc0_data    (adc_data[7:0]),
        .adc1_dclk    (adc_dclk[1]),
        .adc1_data    (adc_data[15:8]),
        .adc2_dclk    (adc_dclk[2]),
        .adc2_data    (adc_data[23:16]),
        .adc3_dclk    (adc_dclk[3]),
        .adc3_data    (adc_data[31:24]),
        .adc_sync     (adc_sync),
        .adc_spi_sclk (adc_spi_sclk),
        .adc_spi_mosi (adc_spi_mosi),
        .adc_spi_miso (2'b11),
        .adc_spi_cs_n (adc_spi_cs_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_be       (usb_be),
        .usb_txe_n    (1'b1),
        .usb_rxf_n    (1'b1),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_reset_n  (usb_reset_n),
        .tick_in      (1'b0),
        .trig_in      (1'b0),
        .trig_out     (trig_out),
        .led          (led)
    );

    int errors = 0;

    task automatic expect_known(input logic [127:0] value, input string name);
        if ($isunknown(value)) begin
            $display("error: %s is unknown: %b", name, value);
            errors++;
        end
    endtask

    int dsp_edges = 0;
    int mem_pin_edges = 0;

    always @(posedge dut.clk_dsp) dsp_edges++;
    always @(posedge sdram_clk) mem_pin_edges++;

    initial begin
        #4000;
        if (dut.rst_dsp !== 1'b0 || dut.rst_mem !== 1'b0 || dut.rst_usb !== 1'b0) begin
            $display("error: resets not released: dsp %b mem %b usb %b", dut.rst_dsp, dut.rst_mem, dut.rst_usb);
            errors++;
        end
        expect_known(adc_sync, "adc_sync");
        expect_known(adc_spi_sclk, "adc_spi_sclk");
        expect_known(adc_spi_mosi, "adc_spi_mosi");
        expect_known(adc_spi_cs_n, "adc_spi_cs_n");
        expect_known(sdram_clk, "sdram_clk");
        expect_known({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, "SDRAM command");
        expect_known({sdram_ba, sdram_a}, "SDRAM address");
        expect_known(sdram_dqm, "sdram_dqm");
        expect_known({usb_wr_n, usb_rd_n, usb_oe_n}, "bridge strobes");
        expect_known(usb_reset_n, "usb_reset_n");
        expect_known(trig_out, "trig_out");
        expect_known(led, "led");
        expect_known({dut.cap_valid, dut.cap_ts, dut.fault_slices, dut.good_ts}, "capture outputs");
        expect_known({dut.out_valid, dut.y_valid}, "cascade valid flags");
        expect_known(dut.trig_valid, "trig_valid");
        if (dsp_edges < 200 || mem_pin_edges < 200) begin
            $display("error: %0d dsp and %0d SDRAM clock edges", dsp_edges, mem_pin_edges);
            errors++;
        end
        $display("top_smoke_tb: %0d dsp edges, %0d SDRAM clock edges, %0d errors", dsp_edges, mem_pin_edges, errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
