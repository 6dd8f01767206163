module acq_memory #(
    parameter int DIR_LOG2         = 7,
    parameter int INIT_CYCLES      = 25000,
    parameter int REFRESH_INTERVAL = 937,
    parameter int READ_LATENCY     = 5
) (
    input  logic                 clk,
    input  logic                 rst_power,
    input  logic                 rst,
    output logic                 ready,
    output logic                 token_error,

    // write fifo read side
    input  logic                 token_empty,
    input  logic [9:0]           token_level,
    output logic                 token_pop,
    input  logic [33:0]          token_data,
    input  logic                 token_link,

    // directory port B, and the suspect walk's busy flag from its synchronizer
    output logic [DIR_LOG2+3:0]  dir_address,
    input  logic [31:0]          dir_data,
    input  logic                 walk_busy,

    // requests to clk_dsp and its answers
    input  logic                 request_ready,
    output logic                 request_valid,
    output logic                 request_restart,
    input  logic                 answer_valid,
    input  logic [109:0]         answer,

    // readout fifo write side
    input  logic                 out_link_up,
    input  logic [9:0]           out_level,
    output logic                 out_push,
    output logic [33:0]          out_word,

    // pins
    output logic                 sdram_cke,
    output logic                 sdram_cs_n,
    output logic                 sdram_ras_n,
    output logic                 sdram_cas_n,
    output logic                 sdram_we_n,
    output logic [1:0]           sdram_ba,
    output logic [12:0]          sdram_a,
    output logic [3:0]           sdram_dqm,
    output logic [31:0]          sdram_dq_out,
    output logic                 sdram_dq_oe,
    input  logic [31:0]          sdram_dq_in
);

    // reset copies for the controller and the reader, released a clock after rst
    logic rst_sdram;
    logic rst_reader;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rst_sdram  <= 1'b1;
            rst_reader <= 1'b1;
        end else begin
            rst_sdram  <= 1'b0;
            rst_reader <= 1'b0;
        end
    end

    logic        close_done;
    logic        token_enable;
    logic        read_request;
    logic [21:0] read_block;
    logic        read_accept;
    logic        read_valid;
    logic [31:0] read_data;

    acq_sdram #(
        .INIT_CYCLES      (INIT_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .READ_LATENCY     (READ_LATENCY)
    ) sdram (
        .clk          (clk),
        .rst_power    (rst_power),
        .rst          (rst_sdram),
        .ready        (ready),
        .token_empty  (token_empty),
        .token_level  (token_level),
        .token_pop    (token_pop),
        .token_data   (token_data),
        .token_enable (token_enable),
        .token_link   (token_link),
        .close_done   (close_done),
        .token_error  (token_error),
        .read_request (read_request),
        .read_block   (read_block),
        .read_accept  (read_accept),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq_out (sdram_dq_out),
        .sdram_dq_oe  (sdram_dq_oe),
        .sdram_dq_in  (sdram_dq_in)
    );

    acq_reader #(
        .DIR_LOG2   (DIR_LOG2),
        .OUT_DEPTH  (512),
        .LEVEL_BITS (10)
    ) reader (
        .clk             (clk),
        .rst             (rst_reader),
        .memory_ready    (ready),
        .close_done      (close_done),
        .token_enable    (token_enable),
        .read_request    (read_request),
        .read_block      (read_block),
        .read_accept     (read_accept),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .dir_address     (dir_address),
        .dir_data        (dir_data),
        .walk_busy       (walk_busy),
        .ring_link_up    (token_link),
        .request_ready   (request_ready),
        .request_valid   (request_valid),
        .request_restart (request_restart),
        .answer_valid    (answer_valid),
        .answer_restart  (answer[109]),
        .answer_pad      (answer[108:96]),
        .answer_seq      (answer[95:64]),
        .answer_offset   (answer[63:32]),
        .answer_closed   (answer[31:0]),
        .out_link_up     (out_link_up),
        .out_level       (out_level),
        .out_push        (out_push),
        .out_word        (out_word)
    );

endmodule
