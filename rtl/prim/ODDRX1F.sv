`timescale 1ns / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    // D0 goes out while SCLK is high and D1 while it is low
    logic first = 1'b0;
    logic second = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    logic second_held = 1'b0;

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_held <= 1'b0;
        else
            second_held <= second;
    end

    assign Q = SCLK ? first : second_held;

endmodule
