`timescale 1ns / 1ps

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    // Q0 is the rising-edge sample and Q1 the falling-edge sample after it,
    // both presented on the next rising edge
    logic rise_sample = 1'b0;
    logic fall_sample = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule
