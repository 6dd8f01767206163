`timescale 1ns / 1ps

module housekeeping_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [1:0]   pll_locked = 2'b10;
    logic [3:0]   slice_aligned = 4'b1011, slice_faulted = 4'b0100;
    logic         memory_ready = 1'b1, usb_ready = 1'b0, tick = 1'b0;
    logic [63:12] ts_preset;
    logic [6:0]   reset_request;
    logic [3:0]   led;
    logic         rb_sel = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
    logic [15:0]  rb_addr = '0;
    logic [31:0]  rb_wdata = '0, rb_rdata;

    housekeeping dut (
        .clk (clk), .rst (rst),
        .pll_locked (pll_locked), .slice_aligned (slice_aligned), .slice_faulted (slice_faulted),
        .memory_ready (memory_ready), .usb_ready (usb_ready), .tick (tick),
        .ts_preset (ts_preset), .reset_request (reset_request), .led (led),
        .rb_sel (rb_sel), .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .rb_ack (rb_ack), .rb_rdata (rb_rdata), .rb_err (rb_err)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic error);
        @(negedge clk);
        rb_sel   = 1'b1;
        rb_we    = write;
        rb_addr  = address;
        rb_wdata = data;
        @(negedge clk);
        rb_sel = 1'b0;
        while (!rb_ack) @(negedge clk);
        read_data = rb_rdata;
        error     = rb_err;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] read_data;
        logic        error;
        bus(1'b0, address, 32'd0, read_data, error);
        if (error || read_data != value)
            fail($sformatf("offset %h read %h, expected %h", address, read_data, value));
    endtask

    // reset request lengths
    int request_clocks [7];
    int request_start [7];
    int clock_number = 0;

    always @(posedge clk) begin
        clock_number++;
        for (int domain = 0; domain < 7; domain++) begin
            if (reset_request[domain]) begin
                if (request_clocks[domain] == 0)
                    request_start[domain] = clock_number;
                request_clocks[domain]++;
            end
        end
    end

    logic [31:0] read_data;
    logic        error;

    initial begin
        for (int domain = 0; domain < 7; domain++)
            request_clocks[domain] = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        expect_read(16'h0, 32'hE11E_5DEC);
        expect_read(16'h1, 32'h0001_0000);
        expect_read(16'h2, {18'd0, 1'b0, 1'b1, 4'b0100, 4'b1011, 2'd0, 2'b10});

        // lock bits pass a two-flop synchronizer, so a change half a clock before the
        // read is not seen yet, and three clocks later it is
        @(negedge clk);
        rb_sel     = 1'b1;
        rb_we      = 1'b0;
        rb_addr    = 16'h2;
        pll_locked = 2'b01;
        @(negedge clk);
        rb_sel = 1'b0;
        while (!rb_ack) @(negedge clk);
        if (rb_rdata[1:0] != 2'b10)
            fail($sformatf("lock bits %b read in the clock of their change", rb_rdata[1:0]));
        repeat (2) @(negedge clk);
        expect_read(16'h2, {18'd0, 1'b0, 1'b1, 4'b0100, 4'b1011, 2'd0, 2'b01});
        pll_locked = 2'b10;
        repeat (3) @(negedge clk);

        // preset keeps only bits 63 to 12
        bus(1'b1, 16'h4, 32'hFFFF_FFFF, read_data, error);
        bus(1'b1, 16'h5, 32'h0000_0001, read_data, error);
        expect_read(16'h4, 32'hFFFF_F000);
        expect_read(16'h5, 32'h0000_0001);
        if (ts_preset != 52'h0_0001_FFFF_F)
            fail("preset output");

        // leds and scratch
        bus(1'b1, 16'h8, 32'h0000_00A5, read_data, error);
        if (led != 4'h5) fail("led output");
        bus(1'b1, 16'h9, 32'h1234_5678, read_data, error);
        expect_read(16'h9, 32'h1234_5678);
        bus(1'b1, 16'h0, 32'h0, read_data, error);
        if (error) fail("write to the read-only id gave err");
        expect_read(16'h0, 32'hE11E_5DEC);
        bus(1'b0, 16'h20, 32'h0, read_data, error);
        if (!error) fail("unmapped offset accepted");

        // software resets clear themselves; the dsp one is left out here
        bus(1'b1, 16'h3, 32'h0000_003F, read_data, error);
        repeat (40) @(negedge clk);
        for (int domain = 0; domain < 6; domain++)
            if (request_clocks[domain] != 16)
                fail($sformatf("reset request %0d held %0d clocks", domain, request_clocks[domain]));
        expect_read(16'h3, 32'h0);

        // tick period
        for (int i = 0; i < 3; i++) begin
            @(negedge clk) tick = 1'b1;
            @(negedge clk) tick = 1'b0;
            repeat (122) @(negedge clk);
        end
        expect_read(16'h6, 32'd124);
        expect_read(16'h7, 32'd3);

        if (errors == 0)
            $display("PASS housekeeping_tb");
        else
            $display("FAIL housekeeping_tb, %0d errors", errors);
        $finish;
    end

endmodule
