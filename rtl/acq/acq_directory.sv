module acq_directory #(
    parameter int ADDRESS_BITS = 11
) (
    input  logic                    clk_a,
    input  logic                    rst_a,
    input  logic                    write_a,
    input  logic [ADDRESS_BITS-1:0] address_a,
    input  logic [31:0]             wdata_a,
    output logic [31:0]             rdata_a,
    output logic                    filled_a,

    input  logic                    clk_b,
    input  logic [ADDRESS_BITS-1:0] address_b,
    output logic [31:0]             rdata_b
);

    // Four 2,048 by 9 block RAMs, one byte each. Both ports read through the block
    // RAM's output register, two clocks after the address, because the unregistered
    // output leaves about 5 ns after the clock. The reader only reads an entry after
    // its close token has passed through the write fifo, long after it was written.
    logic [13:0] port_a;
    logic [13:0] port_b;

    assign port_a = 14'({address_a, 3'b000});
    assign port_b = 14'({address_b, 3'b000});

    // Clearing the block RAM after a reset would take 2,048 clocks, so each entry has a
    // flag in registers instead, set by a write to it. filled_a follows rdata_a and tells
    // whether its entry was written since the reset. Port B has no flag.
    localparam int ENTRY_BITS = ADDRESS_BITS - 4;

    logic [2**ENTRY_BITS-1:0] filled;
    logic [ENTRY_BITS-1:0]    entry_last;
    logic                     write_last;

    always_ff @(posedge clk_a or posedge rst_a) begin
        if (rst_a) begin
            filled     <= '0;
            entry_last <= '0;
            write_last <= 1'b0;
            filled_a   <= 1'b0;
        end else begin
            entry_last <= address_a[ADDRESS_BITS-1:4];
            write_last <= write_a;
            if (write_last)
                filled[entry_last] <= 1'b1;
            filled_a <= filled[entry_last];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        logic [7:0] din;
        logic [7:0] dout_a;
        logic [7:0] dout_b;

        assign din = wdata_a[8*lane +: 8];
        assign rdata_a[8*lane +: 8] = dout_a;
        assign rdata_b[8*lane +: 8] = dout_b;

        DP16KD #(
            .DATA_WIDTH_A (9),
            .DATA_WIDTH_B (9),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .WRITEMODE_A  ("READBEFOREWRITE"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .GSR          ("DISABLED")
        ) ram (
            .CLKA(clk_a), .CEA(1'b1), .OCEA(1'b1), .WEA(write_a), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(port_a[0]), .ADA1(port_a[1]), .ADA2(port_a[2]), .ADA3(port_a[3]),
            .ADA4(port_a[4]), .ADA5(port_a[5]), .ADA6(port_a[6]), .ADA7(port_a[7]),
            .ADA8(port_a[8]), .ADA9(port_a[9]), .ADA10(port_a[10]), .ADA11(port_a[11]),
            .ADA12(port_a[12]), .ADA13(port_a[13]),
            .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]),
            .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(1'b0),
            .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
            .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
            .CLKB(clk_b), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(port_b[0]), .ADB1(port_b[1]), .ADB2(port_b[2]), .ADB3(port_b[3]),
            .ADB4(port_b[4]), .ADB5(port_b[5]), .ADB6(port_b[6]), .ADB7(port_b[7]),
            .ADB8(port_b[8]), .ADB9(port_b[9]), .ADB10(port_b[10]), .ADB11(port_b[11]),
            .ADB12(port_b[12]), .ADB13(port_b[13]),
            .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
            .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
            .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0),
            .DIB17(1'b0),
            .DOA0(dout_a[0]), .DOA1(dout_a[1]), .DOA2(dout_a[2]), .DOA3(dout_a[3]),
            .DOA4(dout_a[4]), .DOA5(dout_a[5]), .DOA6(dout_a[6]), .DOA7(dout_a[7]),
            .DOA8(), .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(),
            .DOA15(), .DOA16(), .DOA17(),
            .DOB0(dout_b[0]), .DOB1(dout_b[1]), .DOB2(dout_b[2]), .DOB3(dout_b[3]),
            .DOB4(dout_b[4]), .DOB5(dout_b[5]), .DOB6(dout_b[6]), .DOB7(dout_b[7]),
            .DOB8(), .DOB9(), .DOB10(), .DOB11(), .DOB12(), .DOB13(), .DOB14(),
            .DOB15(), .DOB16(), .DOB17()
        );
    end

endmodule
