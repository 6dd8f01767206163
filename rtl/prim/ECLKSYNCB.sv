`timescale 1ns / 1ps

module ECLKSYNCB (
    input  logic ECLKI,
    input  logic STOP,
    output logic ECLKO
);

    // stop is taken while the clock is low, so the output never glitches
    logic stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule
