`timescale 1ns / 1ps

module BB (
    input  logic I,
    input  logic T,
    output logic O,
    inout  wire  B
);

    // the Yosys cells_io.vh buffer does not build in Verilator, so the pad is modelled here
    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
