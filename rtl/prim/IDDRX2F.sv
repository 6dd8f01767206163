`timescale 1ns / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q3,
    output logic Q2,
    output logic Q1,
    output logic Q0
);

    // Q0 is the oldest of the four bits taken on the edge clock edges before
    // the SCLK rising edge, Q3 the newest. SCLK must lag ECLK (see CLKDIVF).
    // ALIGNWD rising moves the four-bit window one bit back in time.
    logic [7:0] history = '0;
    logic [1:0] slip = '0;
    logic       align_last = 1'b0;

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST)
            history <= '0;
        else
            history <= {history[6:0], D};
    end

    logic [3:0] word = '0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            word       <= '0;
            slip       <= '0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (ALIGNWD && !align_last)
                slip <= slip + 1'b1;
            word <= history[{1'b0, slip} +: 4];
        end
    end

    assign {Q0, Q1, Q2, Q3} = word;

endmodule
