`timescale 1ns / 1ps

module dp16kd_narrow_tb;

    int errors = 0;

    logic        clk = 1'b0;
    logic [13:0] address = '0;
    logic        write = 1'b0;
    logic        data_in = 1'b0;
    logic [17:0] data_out;

    always #5 clk = ~clk;

    // Yosys writes INITVAL of a 1-bit port with 16 data bits in each 20-bit slot, at bits 0
    // to 7 and 9 to 16, so this word sets addresses 256 to 511 and nothing else
    DP16KD #(
        .DATA_WIDTH_A (1), .DATA_WIDTH_B (1),
        .INITVAL_01   ({16{20'h1FEFF}})
    ) ram (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (address[13]), .ADA12 (address[12]), .ADA11 (address[11]), .ADA10 (address[10]),
        .ADA9 (address[9]), .ADA8 (address[8]), .ADA7 (address[7]), .ADA6 (address[6]),
        .ADA5 (address[5]), .ADA4 (address[4]), .ADA3 (address[3]), .ADA2 (address[2]),
        .ADA1 (address[1]), .ADA0 (address[0]),
        .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
        .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0), .DIA7 (1'b0), .DIA6 (1'b0),
        .DIA5 (1'b0), .DIA4 (1'b0), .DIA3 (1'b0), .DIA2 (1'b0), .DIA1 (1'b0), .DIA0 (data_in),
        .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
        .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
        .DOA9 (data_out[9]), .DOA8 (data_out[8]), .DOA7 (data_out[7]), .DOA6 (data_out[6]),
        .DOA5 (data_out[5]), .DOA4 (data_out[4]), .DOA3 (data_out[3]), .DOA2 (data_out[2]),
        .DOA1 (data_out[1]), .DOA0 (data_out[0]),
        .CLKB (1'b0), .CEB (1'b0), .OCEB (1'b0), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (1'b0), .ADB12 (1'b0), .ADB11 (1'b0), .ADB10 (1'b0), .ADB9 (1'b0), .ADB8 (1'b0),
        .ADB7 (1'b0), .ADB6 (1'b0), .ADB5 (1'b0), .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0),
        .ADB1 (1'b0), .ADB0 (1'b0),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
        .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
        .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (),
        .DOB9 (), .DOB8 (), .DOB7 (), .DOB6 (), .DOB5 (), .DOB4 (), .DOB3 (), .DOB2 (), .DOB1 (),
        .DOB0 ()
    );

    task automatic expect_bit(input int at, input logic value);
        address = 14'(at);
        @(posedge clk);
        #1;
        if (data_out[0] !== value) begin
            if (errors < 8)
                $display("error: address %0d reads %b, expected %b", at, data_out[0], value);
            errors++;
        end
    endtask

    initial begin
        // initial contents
        for (int at = 0; at < 1024; at++)
            expect_bit(at, at >= 256 && at < 512);

        // a write across two rows keeps its neighbours
        write = 1'b1;
        for (int at = 1016; at < 1032; at++) begin
            address = 14'(at);
            data_in = at[0];
            @(posedge clk);
            #1;
        end
        write = 1'b0;
        for (int at = 1008; at < 1040; at++)
            expect_bit(at, at >= 1016 && at < 1032 ? at[0] : 1'b0);

        $display("dp16kd_narrow_tb: %0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
