module trigger_block (
    input  logic         clk,
    input  logic         rst,

    input  logic [135:0] y_data,
    input  logic         y_valid,
    input  logic [63:0]  y_ts,
    input  logic         y_flush,

    input  logic         trig_rise_sample,
    input  logic         trig_fall_sample,
    input  logic [63:0]  clock_count,
    input  logic         launch_marker_valid,
    input  logic [63:0]  launch_marker_ts,
    input  logic [63:0]  launch_marker_count,

    input  logic [63:0]  trig_arm_ts,
    input  logic         trig_accept,
    input  logic [63:0]  trig_accept_ts,
    input  logic         trig_retract,
    output logic         trig_valid,
    output logic [63:0]  trig_ts,
    output logic [2:0]   trig_source,
    output logic         trig_out,

    input  logic         rb_we,
    input  logic [15:0]  rb_addr,
    input  logic [31:0]  rb_wdata,

    input  logic         a_rb_sel,
    output logic         a_rb_ack,
    output logic [31:0]  a_rb_rdata,
    output logic         a_rb_err,

    input  logic         b_rb_sel,
    output logic         b_rb_ack,
    output logic [31:0]  b_rb_rdata,
    output logic         b_rb_err,

    input  logic         combiner_rb_sel,
    output logic         combiner_rb_ack,
    output logic [31:0]  combiner_rb_rdata,
    output logic         combiner_rb_err
);

    // reset copies, one for each unit, a clock behind rst
    logic rst_a;
    logic rst_b;
    logic rst_external;
    logic rst_combiner;

    (* keep *) always_ff @(posedge clk) begin
        rst_a        <= rst;
        rst_b        <= rst;
        rst_external <= rst;
        rst_combiner <= rst;
    end

    logic        a_valid;
    logic [63:0] a_ts;
    logic        b_valid;
    logic [63:0] b_ts;

    trigger_unit unit_a (
        .clk         (clk),
        .rst         (rst_a),
        .y_data      (y_data),
        .y_valid     (y_valid),
        .y_ts        (y_ts),
        .y_flush     (y_flush),
        .event_valid (a_valid),
        .event_ts    (a_ts),
        .rb_sel      (a_rb_sel),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (a_rb_ack),
        .rb_rdata    (a_rb_rdata),
        .rb_err      (a_rb_err)
    );

    trigger_unit unit_b (
        .clk         (clk),
        .rst         (rst_b),
        .y_data      (y_data),
        .y_valid     (y_valid),
        .y_ts        (y_ts),
        .y_flush     (y_flush),
        .event_valid (b_valid),
        .event_ts    (b_ts),
        .rb_sel      (b_rb_sel),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (b_rb_ack),
        .rb_rdata    (b_rb_rdata),
        .rb_err      (b_rb_err)
    );

    logic        ext_edge;
    logic        ext_valid;
    logic [63:0] ext_ts;
    logic [31:0] ext_offset;

    external_trigger external (
        .clk          (clk),
        .rst          (rst_external),
        .rise_sample  (trig_rise_sample),
        .fall_sample  (trig_fall_sample),
        .clock_count  (clock_count),
        .marker_valid (launch_marker_valid),
        .marker_ts    (launch_marker_ts),
        .marker_count (launch_marker_count),
        .offset       (ext_offset),
        .edge_seen    (ext_edge),
        .ext_valid    (ext_valid),
        .ext_ts       (ext_ts)
    );

    trigger_combiner combiner (
        .clk            (clk),
        .rst            (rst_combiner),
        .current_ts     (y_ts),
        .a_valid        (a_valid),
        .a_ts           (a_ts),
        .b_valid        (b_valid),
        .b_ts           (b_ts),
        .ext_edge       (ext_edge),
        .ext_valid      (ext_valid),
        .ext_ts         (ext_ts),
        .ext_reference  (launch_marker_valid),
        .ext_offset     (ext_offset),
        .trig_arm_ts    (trig_arm_ts),
        .trig_accept    (trig_accept),
        .trig_accept_ts (trig_accept_ts),
        .trig_retract   (trig_retract),
        .trig_valid     (trig_valid),
        .trig_ts        (trig_ts),
        .trig_source    (trig_source),
        .trig_out       (trig_out),
        .rb_sel         (combiner_rb_sel),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (combiner_rb_ack),
        .rb_rdata       (combiner_rb_rdata),
        .rb_err         (combiner_rb_err)
    );

endmodule
