`timescale 1ns / 1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  logic CLKI,
    input  logic RST,
    input  logic ALIGNWD,
    output logic CDIVX
);

    // Only DIV "2.0" is modelled. The output follows the input edge by 0.1 ns so
    // that gearing registers on both clocks see a settled edge clock sample.
    // ALIGNWD rising swallows one input clock, moving the divided clock by one
    // edge clock cycle.
    logic divided = 1'b0;
    logic align_last = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided    <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last))
                divided <= !divided;
        end
    end

    assign #0.1 CDIVX = divided;

    initial begin
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF model supports DIV 2.0 only");
    end

endmodule
