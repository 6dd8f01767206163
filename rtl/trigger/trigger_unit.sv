module trigger_unit (
    input  logic         clk,
    input  logic         rst,

    input  logic [135:0] y_data,
    input  logic         y_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  y_ts,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         y_flush,

    output logic         event_valid,
    output logic [63:0]  event_ts,

    input  logic         rb_sel,
    input  logic         rb_we,
    input  logic [15:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err
);

    localparam int LANES = 8;

    localparam logic [15:0] MODE       = 16'h0000;
    localparam logic [15:0] POLARITY   = 16'h0001;
    localparam logic [15:0] LEVEL      = 16'h0002;
    localparam logic [15:0] HYST       = 16'h0003;
    localparam logic [15:0] LOW        = 16'h0004;
    localparam logic [15:0] HIGH       = 16'h0005;
    localparam logic [15:0] WIDTH      = 16'h0006;
    localparam logic [15:0] WIDTH_MODE = 16'h0007;
    localparam logic [15:0] EVENTS     = 16'h0008;
    localparam logic [15:0] LAST_LOW   = 16'h0009;
    localparam logic [15:0] LAST_HIGH  = 16'h000A;

    localparam logic [1:0] MODE_OFF    = 2'd0;
    localparam logic [1:0] MODE_EDGE   = 2'd1;
    localparam logic [1:0] MODE_WINDOW = 2'd2;
    localparam logic [1:0] MODE_PULSE  = 2'd3;

    // configuration
    logic [1:0]         mode;
    logic               polarity;
    logic signed [16:0] level;
    logic [16:0]        hysteresis;
    logic signed [16:0] low;
    logic signed [16:0] high;
    logic [31:0]        width;
    logic               width_shorter;
    logic [31:0]        events;
    logic [63:0]        last_ts;
    logic               bus_write;

    assign bus_write = rb_sel && rb_we;

    always_ff @(posedge clk) begin
        if (rst) begin
            mode          <= MODE_OFF;
            polarity      <= 1'b0;
            level         <= '0;
            hysteresis    <= '0;
            low           <= '0;
            high          <= '0;
            width         <= '0;
            width_shorter <= 1'b0;
        end else if (bus_write) begin
            case (rb_addr)
                MODE:       mode          <= rb_wdata[1:0];
                POLARITY:   polarity      <= rb_wdata[0];
                LEVEL:      level         <= rb_wdata[16:0];
                HYST:       hysteresis    <= rb_wdata[16:0];
                LOW:        low           <= rb_wdata[16:0];
                HIGH:       high          <= rb_wdata[16:0];
                WIDTH:      width         <= rb_wdata;
                WIDTH_MODE: width_shorter <= rb_wdata[0];
                default: ;
            endcase
        end
    end

    // every condition is y >= first or y >= second, each optionally inverted.
    // The thresholds have 19 bits, so level minus or plus hysteresis never wraps.
    logic signed [18:0] first_threshold;
    logic signed [18:0] second_threshold;
    logic               invert_first;
    logic               invert_second;
    logic signed [18:0] level_wide;
    logic signed [18:0] hysteresis_wide;

    assign level_wide      = 19'(level);
    assign hysteresis_wide = {2'b00, hysteresis};

    always_ff @(posedge clk) begin
        case (mode)
            MODE_EDGE: begin
                first_threshold  <= polarity ? level_wide + hysteresis_wide + 19'sd1 : level_wide - hysteresis_wide;
                second_threshold <= polarity ? level_wide + 19'sd1 : level_wide;
                invert_first     <= !polarity;
                invert_second    <= polarity;
            end
            MODE_WINDOW: begin
                first_threshold  <= 19'(low);
                second_threshold <= 19'(high) + 19'sd1;
                invert_first     <= 1'b0;
                invert_second    <= 1'b1;
            end
            default: begin
                first_threshold  <= polarity ? level_wide + 19'sd1 : level_wide;
                second_threshold <= level_wide;
                invert_first     <= polarity;
                invert_second    <= 1'b0;
            end
        endcase
    end

    // short width settings for runs that start inside one clock
    logic [3:0] width_small;
    logic [3:0] width_plus_one_small;

    always_ff @(posedge clk) begin
        width_small          <= width > 32'd15 ? 4'd15 : width[3:0];
        width_plus_one_small <= width > 32'd14 ? 4'd15 : width[3:0] + 4'd1;
    end

    // input register
    logic [135:0] data_in;
    logic         valid_in;
    logic [63:3]  ts_in;

    always_ff @(posedge clk) begin
        data_in  <= y_data;
        ts_in    <= y_ts[63:3];
        valid_in <= rst ? 1'b0 : y_valid;
    end

    // lane conditions
    logic [LANES-1:0] first_met;
    logic [LANES-1:0] second_met;
    logic             valid_compared;
    logic [63:3]      ts_compared;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic signed [18:0] sample;
            sample = 19'(signed'(data_in[17 * lane +: 17]));
            first_met[lane]  <= (sample >= first_threshold) ^ invert_first;
            second_met[lane] <= (sample >= second_threshold) ^ invert_second;
        end
        ts_compared    <= ts_in;
        valid_compared <= rst ? 1'b0 : valid_in;
    end

    // lane scans, used once for the state carried to the next clock and once,
    // a clock later, for the lanes that fire
    function automatic logic [LANES:0] edge_scan(input logic start, input logic [LANES-1:0] arm,
                                                 input logic [LANES-1:0] trigger);
        logic             state;
        logic [LANES-1:0] fires;
        state = start;
        for (int lane = 0; lane < LANES; lane++) begin
            fires[lane] = state && trigger[lane];
            if (arm[lane])
                state = 1'b1;
            else if (trigger[lane])
                state = 1'b0;
        end
        return {state, fires};
    endfunction

    function automatic logic [4*LANES-1:0] run_lengths(input logic [LANES-1:0] meeting);
        logic [4*LANES-1:0] lengths;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!meeting[lane])
                lengths[4 * lane +: 4] = 4'd0;
            else if (lane == 0)
                lengths[4 * lane +: 4] = 4'd1;
            else
                lengths[4 * lane +: 4] = lengths[4 * (lane - 1) +: 4] + 4'd1;
        end
        return lengths;
    endfunction

    // state is cleared at a segment start, on an invalid clock and after any
    // register write. The samples of the flush clock are the last of the segment
    // before, so the flush clears the state after them.
    logic flush_after;
    logic clear_in;
    logic clear_compared;

    always_ff @(posedge clk) begin
        flush_after    <= y_flush;
        clear_in       <= rst || bus_write || flush_after || !y_valid;
        clear_compared <= rst || bus_write || clear_in;
    end

    // state at the start of each clock
    logic               armed;
    logic               inside_last;
    logic               inside_known;
    logic               run_meeting;
    logic               run_valid;
    logic               sample_seen;
    logic signed [33:0] remaining;

    logic               edge_start;
    logic               known_start;
    logic               meeting_before;
    logic               start_valid;
    logic signed [33:0] remaining_start;

    assign edge_start      = armed && !clear_compared;
    assign known_start     = inside_known && !clear_compared;
    assign meeting_before  = run_meeting && !clear_compared;
    assign start_valid     = meeting_before ? run_valid : sample_seen && !clear_compared;
    assign remaining_start = meeting_before ? remaining : {2'b00, width};

    // next state, where remaining is width minus the length of the run so far
    logic [LANES:0]     edge_result;
    logic [3:0]         trailing;
    logic               all_meeting;

    assign edge_result = edge_scan(edge_start, first_met, second_met);
    assign all_meeting = &first_met;

    // run length at the last lane, found from the last lane that does not meet
    always_comb begin
        trailing = 4'(LANES);
        for (int lane = 0; lane < LANES; lane++)
            if (!first_met[lane])
                trailing = 4'(LANES - 1 - lane);
    end

    // both candidates of the run carried on are formed from registers
    logic signed [33:0] remaining_less;
    logic signed [33:0] width_less;

    assign remaining_less = remaining - 34'sd8;
    assign width_less     = {2'b00, width} - 34'sd8;

    always_ff @(posedge clk) begin
        if (rst || !valid_compared) begin
            armed        <= 1'b0;
            inside_known <= 1'b0;
            run_meeting  <= 1'b0;
            run_valid    <= 1'b0;
            sample_seen  <= 1'b0;
        end else begin
            armed        <= edge_result[LANES];
            inside_last  <= first_met[LANES - 1] && second_met[LANES - 1];
            inside_known <= 1'b1;
            sample_seen  <= 1'b1;
            run_meeting  <= first_met[LANES - 1];
            run_valid    <= all_meeting ? start_valid : 1'b1;
            if (!all_meeting)
                remaining <= {2'b00, width} - 34'(trailing);
            else if (!remaining_start[33])
                remaining <= meeting_before ? remaining_less : width_less;
            else
                remaining <= remaining_start;
        end
    end

    // scan stage
    logic [LANES-1:0]   first_scan;
    logic [LANES-1:0]   second_scan;
    logic               valid_scan;
    logic [63:3]        ts_scan;
    logic               edge_start_scan;
    logic               previous_scan;
    logic               known_scan;
    logic               meeting_scan;
    logic               start_valid_scan;
    logic signed [33:0] remaining_scan;

    always_ff @(posedge clk) begin
        first_scan       <= first_met;
        second_scan      <= second_met;
        ts_scan          <= ts_compared;
        valid_scan       <= !rst && valid_compared;
        edge_start_scan  <= edge_start;
        previous_scan    <= inside_last;
        known_scan       <= known_start;
        meeting_scan     <= meeting_before;
        start_valid_scan <= start_valid;
        remaining_scan   <= remaining_start;
    end

    // edge
    logic [LANES-1:0] edge_fire;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES:0]   edge_scan_result;
    /* verilator lint_on UNUSEDSIGNAL */

    assign edge_scan_result = edge_scan(edge_start_scan, first_scan, second_scan);
    assign edge_fire        = edge_scan_result[LANES-1:0];

    // window
    logic [LANES-1:0] in_window;
    logic [LANES-1:0] window_fire;
    logic [LANES-1:0] in_window_before;
    logic [LANES-1:0] known_before;

    assign in_window        = first_scan & second_scan;
    assign in_window_before = {in_window[LANES-2:0], previous_scan};
    assign known_before     = {{(LANES - 1){1'b1}}, known_scan};
    assign window_fire      = known_before & (polarity ? in_window_before & ~in_window
                                                       : ~in_window_before & in_window);

    // pulse width
    logic [LANES:0]     carried;
    logic [4*LANES-1:0] lengths;
    logic [LANES-1:0]   pulse_fire;
    logic               remaining_small;

    // carried[i] when lanes 0 to i-1 all continue the run from the last clock
    assign carried[0] = 1'b1;

    for (genvar lane = 0; lane < LANES; lane++) begin : run_carry
        assign carried[lane + 1] = carried[lane] && first_scan[lane];
    end

    assign lengths         = run_lengths(first_scan);
    assign remaining_small = remaining_scan[33:3] == 31'd0;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (!width_shorter) begin
                if (carried[lane + 1])
                    pulse_fire[lane] = start_valid_scan && remaining_small && remaining_scan[2:0] == 3'(lane);
                else
                    pulse_fire[lane] = first_scan[lane] && lengths[4 * lane +: 4] == width_plus_one_small;
            end else if (first_scan[lane]) begin
                pulse_fire[lane] = 1'b0;
            end else if (carried[lane]) begin
                pulse_fire[lane] = start_valid_scan && (meeting_scan || lane != 0)
                                && !remaining_scan[33]
                                && (!remaining_small || remaining_scan[2:0] > 3'(lane));
            end else begin
                pulse_fire[lane] = lengths[4 * (lane - 1) +: 4] != 4'd0
                                && lengths[4 * (lane - 1) +: 4] < width_small;
            end
        end
    end

    // fired lanes
    logic [LANES-1:0] fire;
    logic [63:3]      ts_fired;

    always_ff @(posedge clk) begin
        ts_fired <= ts_scan;
        if (rst || !valid_scan) begin
            fire <= '0;
        end else begin
            case (mode)
                MODE_EDGE:   fire <= edge_fire;
                MODE_WINDOW: fire <= window_fire;
                MODE_PULSE:  fire <= pulse_fire;
                default:     fire <= '0;
            endcase
        end
    end

    // earliest lane, on a clock whose lane 0 timestamp is a multiple of eight
    always_ff @(posedge clk) begin
        logic [2:0] first_lane;
        first_lane = 3'd0;
        for (int lane = LANES - 1; lane >= 0; lane--)
            if (fire[lane])
                first_lane = 3'(lane);
        event_valid <= !rst && |fire;
        event_ts    <= {ts_fired, first_lane};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            events  <= '0;
            last_ts <= '0;
        end else if (event_valid) begin
            events  <= events + 32'd1;
            last_ts <= event_ts;
        end
    end

    // bus response
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (rb_addr)
            MODE:       read_value = {30'd0, mode};
            POLARITY:   read_value = {31'd0, polarity};
            LEVEL:      read_value = 32'(level);
            HYST:       read_value = {15'd0, hysteresis};
            LOW:        read_value = 32'(low);
            HIGH:       read_value = 32'(high);
            WIDTH:      read_value = width;
            WIDTH_MODE: read_value = {31'd0, width_shorter};
            EVENTS:     read_value = events;
            LAST_LOW:   read_value = last_ts[31:0];
            LAST_HIGH:  read_value = last_ts[63:32];
            default: begin
                read_value = 32'd0;
                mapped     = 1'b0;
            end
        endcase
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
