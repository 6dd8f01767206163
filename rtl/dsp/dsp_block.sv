module dsp_block (
    input  logic             clk,
    input  logic             rst,

    input  logic [4*32-1:0]  lut_code,
    input  logic [3:0]       lut_valid,
    input  logic [63:0]      lut_ts,
    input  logic [3:0]       fault,
    input  logic             realign,

    output logic [8*17-1:0]  y_data,
    output logic             y_valid,
    output logic [63:0]      y_ts,

    output logic             flush,
    output logic             segment_open,
    output logic [63:0]      segment_ts,
    output logic             run_start,
    output logic [63:0]      run_ts,
    output logic [3:0]       ratio_log2,

    output logic             out_valid,
    output logic [15:0]      out_data,
    output logic [63:0]      out_index,
    output logic             out_tick,

    input  logic             correction_rb_sel,
    input  logic             correction_rb_we,
    input  logic [15:0]      correction_rb_addr,
    input  logic [31:0]      correction_rb_wdata,
    output logic             correction_rb_ack,
    output logic [31:0]      correction_rb_rdata,
    output logic             correction_rb_err,

    input  logic             cascade_rb_sel,
    input  logic             cascade_rb_we,
    input  logic [15:0]      cascade_rb_addr,
    input  logic [31:0]      cascade_rb_wdata,
    output logic             cascade_rb_ack,
    output logic [31:0]      cascade_rb_rdata,
    output logic             cascade_rb_err
);

    logic            x_valid;
    logic [63:0]     x_ts;
    logic            flush_next;
    logic            swap_allowed_next;

    dsp_correction correction (
        .clk               (clk),
        .rst               (rst),
        .lut_code          (lut_code),
        .lut_valid         (lut_valid),
        .lut_ts            (lut_ts),
        .flush_next        (flush_next),
        .swap_allowed_next (swap_allowed_next),
        .x_valid           (x_valid),
        .x_ts              (x_ts),
        .y_data            (y_data),
        .y_valid           (y_valid),
        .y_ts              (y_ts),
        .rb_sel            (correction_rb_sel),
        .rb_we             (correction_rb_we),
        .rb_addr           (correction_rb_addr),
        .rb_wdata          (correction_rb_wdata),
        .rb_ack            (correction_rb_ack),
        .rb_rdata          (correction_rb_rdata),
        .rb_err            (correction_rb_err)
    );

    dsp_cascade cascade (
        .clk               (clk),
        .rst               (rst),
        .x_valid           (x_valid),
        .x_ts              (x_ts),
        .fault             (fault),
        .realign           (realign),
        .y_data            (y_data),
        .y_valid           (y_valid),
        .y_ts              (y_ts),
        .flush             (flush),
        .flush_next        (flush_next),
        .swap_allowed_next (swap_allowed_next),
        .segment_open      (segment_open),
        .segment_ts        (segment_ts),
        .run_start         (run_start),
        .run_ts            (run_ts),
        .ratio_log2        (ratio_log2),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_index         (out_index),
        .out_tick          (out_tick),
        .rb_sel            (cascade_rb_sel),
        .rb_we             (cascade_rb_we),
        .rb_addr           (cascade_rb_addr),
        .rb_wdata          (cascade_rb_wdata),
        .rb_ack            (cascade_rb_ack),
        .rb_rdata          (cascade_rb_rdata),
        .rb_err            (cascade_rb_err)
    );

endmodule
