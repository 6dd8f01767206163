module ooc_dsp_engine (
    input  logic        clk,
    input  logic        flush_next,
    input  logic [3:0]  ratio_log2,
    input  logic [16:0] pair_even,
    input  logic [16:0] pair_odd,
    input  logic [1:0]  pair_valid,
    input  logic [19:0] pair_tag,
    input  logic [16:0] stage3_data,
    input  logic        stage3_valid,
    input  logic [19:0] stage3_tag,
    output logic        result_strobe,
    output logic [16:0] result_data,
    output logic        result_valid,
    output logic [19:0] result_tag,
    output logic        overrun
);

    `include "halfband_coeffs.svh"

    dsp_halfband_engine #(
        .N_INNER            (HBB_N),
        .N_LAST             (HBC_N),
        .COEFFICIENTS_INNER (HBB_H),
        .COEFFICIENTS_LAST  (HBC_H)
    ) engine (.*);

endmodule
