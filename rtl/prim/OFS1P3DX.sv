`timescale 1ns / 1ps

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  logic CD,
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    output logic Q
);

    // output register of the I/O cell with asynchronous clear
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule
