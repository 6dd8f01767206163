`timescale 1ns / 1ps

module crc32_parallel_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // the same eight bytes fed 8, 16 and 32 bits a clock
    localparam logic [63:0] MESSAGE = 64'h3837_3635_3433_3231;

    logic        init;
    logic        enable;
    logic [7:0]  data8;
    logic [15:0] data16;
    logic [31:0] data32;
    logic [31:0] crc8;
    logic [31:0] crc16;
    logic [31:0] crc32;

    crc32_parallel #(.WIDTH(8))  engine8  (.clk, .rst, .init, .enable, .data(data8),  .crc(crc8));
    crc32_parallel #(.WIDTH(16)) engine16 (.clk, .rst, .init, .enable, .data(data16), .crc(crc16));
    crc32_parallel #(.WIDTH(32)) engine32 (.clk, .rst, .init, .enable, .data(data32), .crc(crc32));

    // registered data part, the same signatures a clock later
    logic [31:0] crc16_late;
    logic [31:0] crc32_late;

    crc32_parallel #(.WIDTH(16), .DATA_PARTS(1)) engine16_late (
        .clk, .rst, .init, .enable, .data(data16), .crc(crc16_late));
    crc32_parallel #(.WIDTH(32), .DATA_PARTS(3)) engine32_late (
        .clk, .rst, .init, .enable, .data(data32), .crc(crc32_late));

    int errors = 0;

    task automatic check(input logic [31:0] value, input logic [31:0] expected, input string name);
        if (~value !== expected) begin
            $display("error: %s gives %h, expected %h", name, ~value, expected);
            errors++;
        end
    endtask

    initial begin
        init   = 1'b0;
        enable = 1'b0;
        data8  = '0;
        data16 = '0;
        data32 = '0;
        repeat (2) @(posedge clk);
        rst <= 1'b0;

        // garbage first, so the restart by init is tested
        @(posedge clk);
        enable <= 1'b1;
        data8  <= 8'hA5;
        data16 <= 16'h5AA5;
        data32 <= 32'hDEAD_BEEF;

        // eight bytes, two words of 32 bits and four of 16 run side by side
        for (int i = 0; i < 8; i++) begin
            @(posedge clk);
            init   <= i == 0;
            enable <= 1'b1;
            data8  <= MESSAGE[8*i +: 8];
            data16 <= MESSAGE[16*(i % 4) +: 16];
            data32 <= MESSAGE[32*(i % 2) +: 32];
            if (i == 3) begin
                check(crc32, 32'h9AE0DAAF, "32-bit");
            end
            if (i == 4) begin
                check(crc32_late, 32'h9AE0DAAF, "32-bit registered");
            end
            if (i == 5) begin
                check(crc16, 32'h9AE0DAAF, "16-bit");
            end
            if (i == 6) begin
                check(crc16_late, 32'h9AE0DAAF, "16-bit registered");
            end
        end
        @(posedge clk);
        enable <= 1'b0;
        @(posedge clk);
        check(crc8, 32'h9AE0DAAF, "8-bit");

        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
