module dsp_window_store #(
    parameter int WIDTH = 714
) (
    input  logic             clk,
    input  logic             write_enable,
    input  logic [2:0]       write_address,
    input  logic [WIDTH-1:0] write_data,
    input  logic [2:0]       read_address,
    output logic [WIDTH-1:0] read_data
);

    // 36-bit pseudo dual-port block RAMs side by side, read data two clocks
    // after the address through the output register
    localparam int BLOCKS = (WIDTH + 35) / 36;

    logic [BLOCKS*36-1:0] write_word;
    logic [BLOCKS*36-1:0] read_word;
    logic [13:0]          write_port;
    logic [13:0]          read_port;

    assign write_word = (BLOCKS*36)'(write_data);
    assign read_data  = read_word[WIDTH-1:0];

    // word address in bits 13:5, byte enables in bits 3:0 of the write port
    assign write_port = {6'd0, write_address, 5'b01111};
    assign read_port  = {6'd0, read_address, 5'b00000};

    for (genvar b = 0; b < BLOCKS; b++) begin : blocks
        logic [35:0] din;
        logic [35:0] dout;

        assign din = write_word[36*b +: 36];
        assign read_word[36*b +: 36] = dout;

        DP16KD #(
            .DATA_WIDTH_A (36),
            .DATA_WIDTH_B (36),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .GSR          ("DISABLED")
        ) ram (
            .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(write_port[0]), .ADA1(write_port[1]), .ADA2(write_port[2]),
            .ADA3(write_port[3]), .ADA4(write_port[4]), .ADA5(write_port[5]),
            .ADA6(write_port[6]), .ADA7(write_port[7]), .ADA8(write_port[8]),
            .ADA9(write_port[9]), .ADA10(write_port[10]), .ADA11(write_port[11]),
            .ADA12(write_port[12]), .ADA13(write_port[13]),
            .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]),
            .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]),
            .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]),
            .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
            .DIB0(din[18]), .DIB1(din[19]), .DIB2(din[20]), .DIB3(din[21]),
            .DIB4(din[22]), .DIB5(din[23]), .DIB6(din[24]), .DIB7(din[25]),
            .DIB8(din[26]), .DIB9(din[27]), .DIB10(din[28]), .DIB11(din[29]),
            .DIB12(din[30]), .DIB13(din[31]), .DIB14(din[32]), .DIB15(din[33]),
            .DIB16(din[34]), .DIB17(din[35]),
            .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(read_port[0]), .ADB1(read_port[1]), .ADB2(read_port[2]),
            .ADB3(read_port[3]), .ADB4(read_port[4]), .ADB5(read_port[5]),
            .ADB6(read_port[6]), .ADB7(read_port[7]), .ADB8(read_port[8]),
            .ADB9(read_port[9]), .ADB10(read_port[10]), .ADB11(read_port[11]),
            .ADB12(read_port[12]), .ADB13(read_port[13]),
            .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]),
            .DOA4(dout[4]), .DOA5(dout[5]), .DOA6(dout[6]), .DOA7(dout[7]),
            .DOA8(dout[8]), .DOA9(dout[9]), .DOA10(dout[10]), .DOA11(dout[11]),
            .DOA12(dout[12]), .DOA13(dout[13]), .DOA14(dout[14]), .DOA15(dout[15]),
            .DOA16(dout[16]), .DOA17(dout[17]),
            .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]),
            .DOB4(dout[22]), .DOB5(dout[23]), .DOB6(dout[24]), .DOB7(dout[25]),
            .DOB8(dout[26]), .DOB9(dout[27]), .DOB10(dout[28]), .DOB11(dout[29]),
            .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]), .DOB15(dout[33]),
            .DOB16(dout[34]), .DOB17(dout[35])
        );
    end

endmodule
