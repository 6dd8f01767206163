`timescale 1ns / 1ps

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  logic PD,
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    output logic Q
);

    // output register of the I/O cell with asynchronous preset
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule
