module stage_crcs (
    input  logic         clk,
    input  logic         rst,

    input  logic [127:0] cap_word,
    input  logic         cap_valid,
    input  logic [63:0]  cap_ts,

    input  logic [127:0] lut_code,
    input  logic         lut_valid,
    input  logic [63:0]  lut_ts,

    input  logic [135:0] y_data,
    input  logic         y_valid,
    input  logic [63:0]  y_ts,

    input  logic         out_valid,
    input  logic [15:0]  out_data,
    input  logic [63:0]  out_index,
    input  logic [3:0]   ratio_log2,

    input  logic         crc_mem_valid,
    input  logic [31:0]  crc_mem_word,
    input  logic [63:0]  crc_mem_first_index,

    input  logic         rb_sel,
    input  logic         rb_we,
    input  logic [15:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err
);

    localparam int STAGES = 5;

    localparam logic [15:0] CONTROL    = 16'h0000;
    localparam logic [15:0] START_LOW  = 16'h0001;
    localparam logic [15:0] START_HIGH = 16'h0002;
    localparam logic [15:0] PERIOD     = 16'h0003;
    localparam logic [15:0] LENGTH     = 16'h0008;
    localparam logic [15:0] RESULT     = 16'h0010;
    localparam logic [15:0] STATUS     = 16'h0018;

    // registers
    logic [63:0]        start;
    logic [31:0]        period;
    logic [31:0]        length [STAGES];
    logic               arm;
    logic               disarm;
    logic               bus_write;
    logic [2:0]         stage_select;

    assign bus_write    = rb_sel && rb_we;
    assign stage_select = rb_addr[2:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            start  <= '0;
            period <= '0;
            arm    <= 1'b0;
            disarm <= 1'b0;
            for (int stage = 0; stage < STAGES; stage++)
                length[stage] <= 32'd1024;
        end else begin
            arm    <= bus_write && rb_addr == CONTROL && rb_wdata[0];
            disarm <= bus_write && rb_addr == CONTROL && rb_wdata[1];
            if (bus_write) begin
                case (rb_addr)
                    START_LOW:  start[31:0]  <= rb_wdata;
                    START_HIGH: start[63:32] <= rb_wdata;
                    PERIOD:     period       <= rb_wdata;
                    default: ;
                endcase
                if (rb_addr[15:3] == LENGTH[15:3] && stage_select < 3'(STAGES))
                    length[stage_select] <= rb_wdata;
            end
        end
    end

    // lanes in order, slice s holding lanes s and s+4
    logic [127:0] capture_lanes;
    logic [127:0] lookup_lanes;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            capture_lanes[16 * lane +: 16] = cap_word[32 * (lane % 4) + 16 * (lane / 4) +: 16];
            lookup_lanes[16 * lane +: 16]  = lut_code[32 * (lane % 4) + 16 * (lane / 4) +: 16];
        end
    end

    logic [31:0] result [STAGES];
    logic [15:0] windows [STAGES];
    logic        armed [STAGES];
    logic        running [STAGES];

    stage_crc_lanes #(.LANES(8), .WIDTH(16)) capture_stage (
        .clk (clk), .rst (rst),
        .data (capture_lanes), .valid (cap_valid), .ts (cap_ts),
        .arm (arm), .disarm (disarm), .start (start), .length (length[0]), .period (period),
        .result (result[0]), .windows (windows[0]), .armed (armed[0]), .running (running[0])
    );

    stage_crc_lanes #(.LANES(8), .WIDTH(16)) lookup_stage (
        .clk (clk), .rst (rst),
        .data (lookup_lanes), .valid (lut_valid), .ts (lut_ts),
        .arm (arm), .disarm (disarm), .start (start), .length (length[1]), .period (period),
        .result (result[1]), .windows (windows[1]), .armed (armed[1]), .running (running[1])
    );

    stage_crc_lanes #(.LANES(8), .WIDTH(17)) correction_stage (
        .clk (clk), .rst (rst),
        .data (y_data), .valid (y_valid), .ts (y_ts),
        .arm (arm), .disarm (disarm), .start (start), .length (length[2]), .period (period),
        .result (result[2]), .windows (windows[2]), .armed (armed[2]), .running (running[2])
    );

    stage_crc_serial #(.WIDTH(16)) cascade_stage (
        .clk (clk), .rst (rst),
        .data (out_data), .valid (out_valid), .index (out_index), .ratio_log2 (ratio_log2),
        .arm (arm), .disarm (disarm), .start (start), .length (length[3]), .period (period),
        .result (result[3]), .windows (windows[3]), .armed (armed[3]), .running (running[3])
    );

    stage_crc_serial #(.WIDTH(32)) memory_stage (
        .clk (clk), .rst (rst),
        .data (crc_mem_word), .valid (crc_mem_valid), .index (crc_mem_first_index),
        .ratio_log2 (ratio_log2),
        .arm (arm), .disarm (disarm), .start (start), .length (length[4]), .period (period),
        .result (result[4]), .windows (windows[4]), .armed (armed[4]), .running (running[4])
    );

    // bus response
    logic [31:0] read_value;
    logic        mapped;
    logic        stage_valid;

    assign stage_valid = stage_select < 3'(STAGES);

    always_comb begin
        mapped     = 1'b1;
        read_value = 32'd0;
        if (rb_addr == CONTROL)
            read_value = 32'd0;
        else if (rb_addr == START_LOW)
            read_value = start[31:0];
        else if (rb_addr == START_HIGH)
            read_value = start[63:32];
        else if (rb_addr == PERIOD)
            read_value = period;
        else if (rb_addr[15:3] == LENGTH[15:3] && stage_valid)
            read_value = length[stage_select];
        else if (rb_addr[15:3] == RESULT[15:3] && stage_valid)
            read_value = result[stage_select];
        else if (rb_addr[15:3] == STATUS[15:3] && stage_valid)
            read_value = {14'd0, running[stage_select], armed[stage_select],
                          windows[stage_select]};
        else
            mapped = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_err   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= rb_sel;
            rb_err   <= rb_sel && !mapped;
            rb_rdata <= rb_sel && !rb_we ? read_value : 32'd0;
        end
    end

endmodule
