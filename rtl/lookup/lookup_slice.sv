module lookup_slice (
    input  logic        clk,
    input  logic        rst,
    input  logic        hold,
    input  logic        tick,

    input  logic [31:0] cap_word,
    input  logic        cap_valid,
    input  logic [63:0] cap_ts,

    output logic [31:0] lut_code,
    output logic [3:0]  lut_flags,
    output logic        lut_valid,
    output logic [63:0] lut_ts,

    input  logic        table_rb_sel,
    input  logic        table_rb_we,
    input  logic [15:0] table_rb_addr,
    input  logic [31:0] table_rb_wdata,
    output logic        table_rb_ack,
    output logic [31:0] table_rb_rdata,
    output logic        table_rb_err,

    input  logic        histogram_rb_sel,
    input  logic        histogram_rb_we,
    input  logic [15:0] histogram_rb_addr,
    input  logic [31:0] histogram_rb_wdata,
    output logic        histogram_rb_ack,
    output logic [31:0] histogram_rb_rdata,
    output logic        histogram_rb_err
);

    lookup_table linearity (
        .clk       (clk),
        .rst       (rst),
        .hold      (hold),
        .cap_word  (cap_word),
        .cap_valid (cap_valid),
        .cap_ts    (cap_ts),
        .lut_code  (lut_code),
        .lut_flags (lut_flags),
        .lut_valid (lut_valid),
        .lut_ts    (lut_ts),
        .rb_sel    (table_rb_sel),
        .rb_we     (table_rb_we),
        .rb_addr   (table_rb_addr),
        .rb_wdata  (table_rb_wdata),
        .rb_ack    (table_rb_ack),
        .rb_rdata  (table_rb_rdata),
        .rb_err    (table_rb_err)
    );

    code_histogram histogram (
        .clk             (clk),
        .rst             (rst),
        .tick            (tick),
        .raw_word        (cap_word),
        .raw_valid       (cap_valid && !hold),
        .corrected_code  (lut_code),
        .corrected_valid (lut_valid),
        .rb_sel          (histogram_rb_sel),
        .rb_we           (histogram_rb_we),
        .rb_addr         (histogram_rb_addr),
        .rb_wdata        (histogram_rb_wdata),
        .rb_ack          (histogram_rb_ack),
        .rb_rdata        (histogram_rb_rdata),
        .rb_err          (histogram_rb_err)
    );

endmodule
