`timescale 1ns / 1ps

// The TRELLIS_IO of the Yosys cell library compares T with z, which Verilator rejects as a
// tristate at the top level. The netlist always drives T, so the pad is modelled here.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire  B,
    input  logic I,
    input  logic T,
    output logic O
);

    if (DIR == "INPUT") begin : input_pad
        assign B = 1'bz;
        assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
        assign B = T ? 1'bz : I;
        assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidir_pad
        assign B = T ? 1'bz : I;
        assign O = B;
    end else begin : unknown_pad
        $error("TRELLIS_IO: unknown DIR %s", DIR);
    end

endmodule
