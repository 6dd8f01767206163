`timescale 1ns / 1ps

module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);

    // global clock buffer, CE is taken as static
    assign CLKO = CLKI && CE;

endmodule
