module stage_crcs (
    input  logic         clk,
    input  logic         rst,

    input  logic [127:0] cap_word,
    input  logic         cap_valid,
    input  logic [63:0]  cap_ts,

    input  logic [127:0] lut_code,
    input  logic [3:0]   lut_valid,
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

    // unit input registers, kept apart from the same taps in other units
    logic [127:0] cap_word_in;
    logic         cap_valid_in;
    logic [63:0]  cap_ts_in;
    logic [127:0] lut_code_in;
    logic [3:0]   lut_valid_in;
    logic [63:0]  lut_ts_in;
    logic [135:0] y_data_in;
    logic         y_valid_in;
    logic [63:0]  y_ts_in;
    logic         out_valid_in;
    logic [15:0]  out_data_in;
    logic [63:0]  out_index_in;
    logic [3:0]   ratio_log2_in;
    logic         crc_mem_valid_in;
    logic [31:0]  crc_mem_word_in;
    logic [63:0]  crc_mem_first_index_in;

    (* keep *) always_ff @(posedge clk) begin
        cap_word_in            <= cap_word;
        cap_valid_in           <= !rst && cap_valid;
        cap_ts_in              <= cap_ts;
        lut_code_in            <= lut_code;
        lut_valid_in           <= rst ? 4'd0 : lut_valid;
        lut_ts_in              <= lut_ts;
        y_data_in              <= y_data;
        y_valid_in             <= !rst && y_valid;
        y_ts_in                <= y_ts;
        out_valid_in           <= !rst && out_valid;
        out_data_in            <= out_data;
        out_index_in           <= out_index;
        ratio_log2_in          <= ratio_log2;
        crc_mem_valid_in       <= !rst && crc_mem_valid;
        crc_mem_word_in        <= crc_mem_word;
        crc_mem_first_index_in <= crc_mem_first_index;
    end

    logic        bus_sel;
    logic        bus_we;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;

    always_ff @(posedge clk) begin
        bus_sel   <= !rst && rb_sel;
        bus_we    <= rb_we;
        bus_addr  <= rb_addr;
        bus_wdata <= rb_wdata;
    end

    // Write decode is registered with the bus, because the settings registers sit
    // near the stages that read them, far from the bus registers.
    logic               write_control;
    logic               write_start_low;
    logic               write_start_high;
    logic               write_period;
    logic [STAGES-1:0]  write_length;
    logic               rb_write;

    assign rb_write = !rst && rb_sel && rb_we;

    always_ff @(posedge clk) begin
        write_control    <= rb_write && rb_addr == CONTROL;
        write_start_low  <= rb_write && rb_addr == START_LOW;
        write_start_high <= rb_write && rb_addr == START_HIGH;
        write_period     <= rb_write && rb_addr == PERIOD;
        for (int stage = 0; stage < STAGES; stage++)
            write_length[stage] <= rb_write && rb_addr == LENGTH + 16'(stage);
    end

    // Registers land with the acknowledge. The stages take them only at an arm, so one
    // copy serves all five.
    logic [63:0] start;
    logic [31:0] period;
    logic [31:0] lengths [STAGES];

    always_ff @(posedge clk) begin
        if (rst) begin
            start  <= '0;
            period <= '0;
            for (int stage = 0; stage < STAGES; stage++)
                lengths[stage] <= 32'd1024;
        end else begin
            if (write_start_low)
                start[31:0] <= bus_wdata;
            if (write_start_high)
                start[63:32] <= bus_wdata;
            if (write_period)
                period <= bus_wdata;
            for (int stage = 0; stage < STAGES; stage++)
                if (write_length[stage])
                    lengths[stage] <= bus_wdata;
        end
    end

    // own reset, arm and disarm for each stage
    for (genvar stage = 0; stage < STAGES; stage++) begin : copy
        logic reset;
        logic arm;
        logic disarm;

        (* keep *) always_ff @(posedge clk) begin
            reset  <= rst;
            arm    <= !rst && write_control && bus_wdata[0];
            disarm <= !rst && write_control && bus_wdata[1];
        end
    end

    // lanes in order, slice s holding lanes s and s+4
    logic [127:0] capture_lanes;
    logic [127:0] lookup_lanes;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            capture_lanes[16 * lane +: 16] = cap_word_in[32 * (lane % 4) + 16 * (lane / 4) +: 16];
            lookup_lanes[16 * lane +: 16]  = lut_code_in[32 * (lane % 4) + 16 * (lane / 4) +: 16];
        end
    end

    logic [31:0] result [STAGES];
    logic [15:0] windows [STAGES];
    logic        armed [STAGES];
    logic        running [STAGES];

    stage_crc_lanes #(.LANES(8), .WIDTH(16)) capture_stage (
        .clk (clk), .rst (copy[0].reset),
        .data (capture_lanes), .valid (cap_valid_in), .ts (cap_ts_in),
        .arm (copy[0].arm), .disarm (copy[0].disarm), .start (start),
        .length (lengths[0]), .period (period),
        .result (result[0]), .windows (windows[0]), .armed (armed[0]), .running (running[0])
    );

    stage_crc_lanes #(.LANES(8), .WIDTH(16)) lookup_stage (
        .clk (clk), .rst (copy[1].reset),
        .data (lookup_lanes), .valid (&lut_valid_in), .ts (lut_ts_in),
        .arm (copy[1].arm), .disarm (copy[1].disarm), .start (start),
        .length (lengths[1]), .period (period),
        .result (result[1]), .windows (windows[1]), .armed (armed[1]), .running (running[1])
    );

    stage_crc_lanes #(.LANES(8), .WIDTH(17)) correction_stage (
        .clk (clk), .rst (copy[2].reset),
        .data (y_data_in), .valid (y_valid_in), .ts (y_ts_in),
        .arm (copy[2].arm), .disarm (copy[2].disarm), .start (start),
        .length (lengths[2]), .period (period),
        .result (result[2]), .windows (windows[2]), .armed (armed[2]), .running (running[2])
    );

    stage_crc_serial #(.WIDTH(16)) cascade_stage (
        .clk (clk), .rst (copy[3].reset),
        .data (out_data_in), .valid (out_valid_in), .index (out_index_in), .ratio_log2 (ratio_log2_in),
        .arm (copy[3].arm), .disarm (copy[3].disarm), .start (start),
        .length (lengths[3]), .period (period),
        .result (result[3]), .windows (windows[3]), .armed (armed[3]), .running (running[3])
    );

    stage_crc_serial #(.WIDTH(32)) memory_stage (
        .clk (clk), .rst (copy[4].reset),
        .data (crc_mem_word_in), .valid (crc_mem_valid_in), .index (crc_mem_first_index_in),
        .ratio_log2 (ratio_log2_in),
        .arm (copy[4].arm), .disarm (copy[4].disarm), .start (start),
        .length (lengths[4]), .period (period),
        .result (result[4]), .windows (windows[4]), .armed (armed[4]), .running (running[4])
    );

    // bus response
    logic [31:0] read_value;
    logic        mapped;
    logic        stage_valid;
    logic [2:0]  stage_select;

    assign stage_select = bus_addr[2:0];
    assign stage_valid = stage_select < 3'(STAGES);

    always_comb begin
        mapped     = 1'b1;
        read_value = 32'd0;
        if (bus_addr == CONTROL)
            read_value = 32'd0;
        else if (bus_addr == START_LOW)
            read_value = start[31:0];
        else if (bus_addr == START_HIGH)
            read_value = start[63:32];
        else if (bus_addr == PERIOD)
            read_value = period;
        else if (bus_addr[15:3] == LENGTH[15:3] && stage_valid)
            read_value = lengths[stage_select];
        else if (bus_addr[15:3] == RESULT[15:3] && stage_valid)
            read_value = result[stage_select];
        else if (bus_addr[15:3] == STATUS[15:3] && stage_valid)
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
            rb_ack   <= bus_sel;
            rb_err   <= bus_sel && !mapped;
            rb_rdata <= bus_sel && !bus_we ? read_value : 32'd0;
        end
    end

endmodule
