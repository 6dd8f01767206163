module ooc_dsp_stages (
    input  logic            clk,
    input  logic            flush_next,
    input  logic [8*17-1:0] y_data,
    input  logic            y_valid,
    input  logic [19:0]     y_tag,
    output logic [2*17-1:0] stage2_data,
    output logic [1:0]      stage2_valid,
    output logic [19:0]     stage2_tag,
    output logic [16:0]     stage3_data,
    output logic            stage3_valid,
    output logic [19:0]     stage3_tag
);

    `include "halfband_coeffs.svh"

    logic [4*17-1:0] stage1_data;
    logic [3:0]      stage1_valid;
    logic [19:0]     stage1_tag;

    dsp_halfband_lanes #(.LANES(8), .N(HBA_N), .COEFFICIENTS(HBA_H)) stage1 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (y_data),
        .in_valid  ({8{y_valid}}),
        .in_tag    (y_tag),
        .out_data  (stage1_data),
        .out_valid (stage1_valid),
        .out_tag   (stage1_tag)
    );

    dsp_halfband_lanes #(.LANES(4), .N(HBB_N), .COEFFICIENTS(HBB_H)) stage2 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (stage1_data),
        .in_valid  (stage1_valid),
        .in_tag    (stage1_tag),
        .out_data  (stage2_data),
        .out_valid (stage2_valid),
        .out_tag   (stage2_tag)
    );

    dsp_halfband_lanes #(.LANES(2), .N(HBB_N), .COEFFICIENTS(HBB_H)) stage3 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (stage2_data),
        .in_valid  (stage2_valid),
        .in_tag    (stage2_tag),
        .out_data  (stage3_data),
        .out_valid (stage3_valid),
        .out_tag   (stage3_tag)
    );

endmodule
