module capture_reader #(
    parameter int LEVEL_WIDTH = 10,
    parameter int FILL_LEVEL  = 4,
    parameter int MAX_HOLD    = 400
) (
    input  logic                   clk,
    input  logic                   rst,

    output logic                   fifo_read,
    output logic                   fifo_flush,
    input  logic [31:0]            fifo_data,
    input  logic                   fifo_empty,
    input  logic [LEVEL_WIDTH-1:0] fifo_level,

    input  logic                   slice_ready,
    input  logic                   leave,
    input  logic                   join_enable,

    input  logic [31:0]            clock_low,
    input  logic [31:0]            launch_clock,
    input  logic                   launch_pulse,
    input  logic                   launch_tick,
    input  logic [15:0]            align_delay,
    input  logic signed [7:0]      offset,
    input  logic [30:0]            tick_clock,
    input  logic [LEVEL_WIDTH-1:0] level_tolerance,

    output logic [31:0]            out_pair,
    output logic                   out_valid,
    output logic                   running,
    output logic                   streaming,
    output logic [2:0]             state_code,

    output logic                   marker_seen,
    output logic signed [15:0]     marker_position,
    output logic signed [15:0]     marker_need,
    output logic                   marker_pass,
    output logic                   late,

    output logic                   fault_level,
    output logic                   fault_underflow,
    output logic                   fault_displaced,
    output logic                   fault_missing,

    output logic [31:0]            tick_interval,
    output logic [31:0]            tick_offset,
    output logic [LEVEL_WIDTH-1:0] nominal_level
);

    typedef enum logic [2:0] {OFF, FILL, STREAM, HOLD, RUN} state_t;

    state_t state;

    assign state_code = state;
    assign running    = state == RUN;
    assign streaming  = state == STREAM || state == HOLD || state == RUN;

    // leave, join and offset arrive through a register of the slice and are held once
    // more here, so the read decision can take their next values from local flops
    logic              leave_held;
    logic              join_held;
    logic signed [7:0] offset_held;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            leave_held  <= 1'b0;
            join_held   <= 1'b0;
            offset_held <= '0;
        end else begin
            leave_held  <= leave;
            join_held   <= join_enable;
            offset_held <= offset;
        end
    end

    // fifo reset when the permission to join is withdrawn (REALIGN). The entries held
    // for the old alignment would otherwise count as arrival delay in the new D.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            fifo_flush <= 1'b0;
        else
            fifo_flush <= join_held && !join_enable;
    end

    // fifo read enable, decided a clock ahead. The block RAM port and the head
    // registers each have their own copy, and a read is issued only when the level
    // a clock earlier guarantees an entry, so the fifo takes every read issued.
    logic read_next;
    logic head_read;
    logic available;
    logic available_next;

    assign available_next = slice_ready
                            && (fifo_level > LEVEL_WIDTH'(1) || (fifo_level != '0 && !fifo_read));

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst)
            fifo_read <= 1'b0;
        else
            fifo_read <= read_next;
    end

    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst)
            head_read <= 1'b0;
        else
            head_read <= read_next;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            available <= 1'b0;
        else
            available <= available_next;
    end

    // read pipeline: fifo output, a fetch register, head and previous entry, all
    // advance on a read. The block RAM output is slow, so the decisions below look
    // no further ahead than the fetch register.
    logic [31:0] fetched;
    logic [31:0] head;
    logic [15:0] previous_word1;
    logic        previous_marker0;
    logic        fifo_data_valid;
    logic        fetched_valid;
    logic        head_valid;
    logic        previous_valid;
    logic        head_new;
    logic        advance;

    assign advance = head_read;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetched          <= '0;
            head             <= '0;
            previous_word1   <= '0;
            previous_marker0 <= 1'b0;
            fifo_data_valid  <= 1'b0;
            fetched_valid    <= 1'b0;
            head_valid       <= 1'b0;
            previous_valid   <= 1'b0;
            head_new         <= 1'b0;
        end else if (state == OFF) begin
            fifo_data_valid <= 1'b0;
            fetched_valid   <= 1'b0;
            head_valid      <= 1'b0;
            previous_valid  <= 1'b0;
            head_new        <= 1'b0;
        end else begin
            head_new <= advance && fetched_valid;
            if (advance) begin
                previous_word1   <= head[31:16];
                previous_marker0 <= head[15];
                previous_valid   <= head_valid;
                head             <= fetched;
                head_valid       <= fetched_valid;
                fetched          <= fifo_data;
                fetched_valid    <= fifo_data_valid;
                fifo_data_valid  <= 1'b1;
            end
        end
    end

    // target clock of the marker for the latest launch. The distance to it is
    // registered, and the compares look a clock ahead and pass a second register, so
    // the read decision has the next values at hand.
    logic signed [16:0] target_shift;
    logic [31:0]        target_clock;
    logic signed [31:0] distance_ahead;
    logic               at_target_ahead;
    logic               in_window_ahead;
    logic               past_target_ahead;
    logic               at_target;
    logic               in_window;
    logic               past_target;
    logic               armed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            target_shift      <= '0;
            target_clock      <= '0;
            distance_ahead    <= '0;
            at_target_ahead   <= 1'b0;
            in_window_ahead   <= 1'b0;
            past_target_ahead <= 1'b1;
            at_target         <= 1'b0;
            in_window         <= 1'b0;
            past_target       <= 1'b1;
            armed             <= 1'b0;
        end else begin
            target_shift      <= $signed({1'b0, align_delay}) + 17'(offset_held >>> 1);
            target_clock      <= launch_clock + 32'(target_shift);
            distance_ahead    <= $signed(target_clock - clock_low - 32'd3);
            at_target_ahead   <= distance_ahead == 0;
            in_window_ahead   <= distance_ahead >= 0 && distance_ahead <= MAX_HOLD;
            past_target_ahead <= distance_ahead < 0;
            at_target         <= at_target_ahead;
            in_window         <= in_window_ahead;
            past_target       <= past_target_ahead;
            // the target still refers to the previous launch for five clocks, so
            // the flag is dropped only once its own marker clock has passed
            if (launch_pulse)
                armed <= 1'b1;
            else if (at_target)
                armed <= 1'b0;
        end
    end

    // marker at the head, placed as the offset asks
    logic head_marker;
    logic head_word;
    logic marker_ready;
    logic shift_now;
    logic extra_clock;

    assign head_marker = head_valid && (head[15] || head[31]);
    assign head_word   = !head[15];
    assign extra_clock = head_word && !offset_held[0];

    // the entry before the head holds a word1 marker that the offset takes, formed a
    // clock ahead from the next entry and offset
    logic earlier_marker;
    logic earlier_next;

    assign earlier_next = advance ? head_valid && head[31] && !head[15] && !offset[0]
                                  : previous_valid && previous_word1[15] && !previous_marker0 && !offset[0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            earlier_marker <= 1'b0;
        else if (state == OFF)
            earlier_marker <= 1'b0;
        else
            earlier_marker <= earlier_next;
    end

    always_comb begin
        marker_ready = 1'b0;
        shift_now    = 1'b0;
        if (head_marker && !extra_clock) begin
            marker_ready = 1'b1;
            shift_now    = head_word ^ offset_held[0];
        end else if (earlier_marker && head_valid && !head_marker) begin
            marker_ready = 1'b1;
            shift_now    = 1'b1;
        end
    end

    logic hold_ok;
    logic join_now;
    logic word_shift;
    logic use_shift;

    assign hold_ok   = marker_ready && join_held && !leave_held && in_window;
    assign join_now  = (state == STREAM && hold_ok && at_target)
                       || (state == HOLD && at_target && !leave_held);
    assign use_shift = state == STREAM ? shift_now : word_shift;

    // hold_ok of the next clock, from the next head entry and the next held controls
    logic head_valid_next;
    logic head_low_next;
    logic head_high_next;
    logic marker_next;
    logic ready_next;
    logic hold_next;

    assign head_valid_next = advance ? fetched_valid : head_valid;
    assign head_low_next   = advance ? fetched[15] : head[15];
    assign head_high_next  = advance ? fetched[31] : head[31];
    assign marker_next     = head_valid_next && (head_low_next || head_high_next);
    assign ready_next      = (marker_next && (head_low_next || offset[0]))
                             || (earlier_next && head_valid_next && !marker_next);
    assign hold_next       = ready_next && join_enable && !leave && in_window_ahead;

    // fifo reads: fill to FILL_LEVEL, stream until a marker waits for its clock, hold,
    // then one a clock while aligned. A fault in RUN may read once more in OFF, which
    // is harmless because the fault resets the fifo.
    logic fill_ready;
    logic stream_read;
    logic read_wanted;

    assign fill_ready  = fifo_level >= LEVEL_WIDTH'(FILL_LEVEL);
    assign stream_read = !hold_next || at_target_ahead;

    always_comb begin
        case (state)
            FILL:    read_wanted = fifo_read ? stream_read : fill_ready;
            STREAM:  begin
                if (!available && !hold_ok)
                    read_wanted = fill_ready;
                else if (hold_ok)
                    read_wanted = at_target || at_target_ahead;
                else
                    read_wanted = stream_read;
            end
            HOLD:    begin
                if (leave_held || past_target)
                    read_wanted = stream_read;
                else
                    read_wanted = at_target || at_target_ahead;
            end
            RUN:     read_wanted = !leave_held || stream_read;
            default: read_wanted = 1'b0;
        endcase
    end

    assign read_next = read_wanted && available_next;

    // aligned output
    assign out_pair  = use_shift ? {head[15:0], previous_word1} : head;
    assign out_valid = state == RUN || join_now;

    // checks while aligned
    logic [2:0] run_age;
    logic       marker_expected;
    logic       expected_word;
    logic       output_marker;
    logic       output_in_place;
    logic [LEVEL_WIDTH-1:0] level_low;
    logic [LEVEL_WIDTH-1:0] level_high;

    assign expected_word   = offset_held[0];
    assign marker_expected = armed && at_target;
    assign output_marker   = out_pair[15] || out_pair[31];
    assign output_in_place = expected_word ? (out_pair[31] && !out_pair[15])
                                           : (out_pair[15] && !out_pair[31]);

    // level limits, formed a clock ahead from the next nominal level
    logic [LEVEL_WIDTH-1:0] nominal_next;

    assign nominal_next = state == RUN && run_age == 3'd6 ? fifo_level : nominal_level;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            level_low  <= '0;
            level_high <= '0;
        end else begin
            level_low  <= nominal_next - level_tolerance;
            level_high <= nominal_next + level_tolerance;
        end
    end

    // the checks of an aligned clock are registered and acted on a clock later. The
    // output of that clock has left already, and good_ts does not cover it.
    logic check_underflow;
    logic check_level;
    logic check_missing;
    logic check_displaced;
    logic run_fault;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            check_underflow <= 1'b0;
            check_level     <= 1'b0;
            check_missing   <= 1'b0;
            check_displaced <= 1'b0;
        end else begin
            check_underflow <= state == RUN && !leave_held && !available;
            check_level     <= state == RUN && !leave_held && available && run_age == 3'd7
                               && (fifo_level < level_low || fifo_level > level_high);
            check_missing   <= state == RUN && !leave_held && marker_expected && !output_marker;
            check_displaced <= state == RUN && !leave_held && output_marker
                               && !(marker_expected && output_in_place);
        end
    end

    assign run_fault = check_underflow || check_level || check_missing || check_displaced;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= OFF;
            word_shift      <= 1'b0;
            run_age         <= '0;
            nominal_level   <= '0;
            late            <= 1'b0;
            marker_pass     <= 1'b0;
            fault_level     <= 1'b0;
            fault_underflow <= 1'b0;
            fault_displaced <= 1'b0;
            fault_missing   <= 1'b0;
        end else begin
            late            <= 1'b0;
            marker_pass     <= 1'b0;
            fault_level     <= 1'b0;
            fault_underflow <= 1'b0;
            fault_displaced <= 1'b0;
            fault_missing   <= 1'b0;

            case (state)
                OFF: begin
                    if (slice_ready)
                        state <= FILL;
                end

                FILL: begin
                    if (fifo_read)
                        state <= STREAM;
                end

                STREAM: begin
                    run_age <= '0;
                    if (!available && !hold_ok) begin
                        state <= FILL;
                    end else if (hold_ok) begin
                        word_shift <= shift_now;
                        if (at_target) begin
                            state <= RUN;
                        end else begin
                            state <= HOLD;
                        end
                    end else if (marker_ready && join_held && head_new && past_target) begin
                        late <= 1'b1;
                    end
                end

                HOLD: begin
                    if (leave_held || past_target) begin
                        state <= STREAM;
                    end else if (at_target) begin
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (run_age != 3'd7)
                        run_age <= run_age + 1'b1;
                    if (run_age == 3'd6)
                        nominal_level <= fifo_level;
                    if (leave_held) begin
                        state <= STREAM;
                    end else if (run_fault) begin
                        state           <= OFF;
                        fault_underflow <= check_underflow;
                        fault_level     <= check_level;
                        fault_missing   <= check_missing;
                        fault_displaced <= check_displaced;
                    end else if (marker_expected && output_in_place) begin
                        marker_pass <= 1'b1;
                    end
                end

                default: state <= OFF;
            endcase

            if (!slice_ready)
                state <= OFF;
        end
    end

`ifndef SYNTHESIS
    // the fifo must take every read issued, and hold_ok must be the value foreseen a
    // clock earlier, or the head pipeline and the fifo part
    logic hold_foreseen;

    always_ff @(posedge clk)
        hold_foreseen <= hold_next;

    always_ff @(posedge clk) begin
        if (!rst && slice_ready && fifo_read && fifo_empty)
            $error("capture_reader: read issued to an empty fifo");
        if (!rst && state == STREAM && hold_foreseen != hold_ok)
            $error("capture_reader: hold decision not foreseen");
    end
`endif

    // marker reports and tick interval
    logic        report;
    logic        report_word;
    logic [31:0] marker_sample;
    logic [31:0] last_marker_sample;

    always_comb begin
        report      = 1'b0;
        report_word = 1'b0;
        if ((state == STREAM || state == HOLD) && head_new && head_marker) begin
            report      = 1'b1;
            report_word = head_word;
        end else if (out_valid && output_marker) begin
            report      = 1'b1;
            report_word = !out_pair[15];
        end
    end

    // the report is registered first and measured a clock later, against the
    // clock count of the clock it was seen on
    logic        report_held;
    logic        report_extra;
    logic [31:0] report_clock;
    logic        report_word_held;

    assign marker_sample = {report_clock[30:0], report_word_held};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            report_held        <= 1'b0;
            report_word_held   <= 1'b0;
            report_extra       <= 1'b0;
            report_clock       <= '0;
            marker_seen        <= 1'b0;
            marker_position    <= '0;
            marker_need        <= '0;
            tick_interval      <= '0;
            tick_offset        <= '0;
            last_marker_sample <= '0;
        end else begin
            report_held      <= report;
            report_word_held <= report_word;
            report_extra     <= extra_clock;
            report_clock     <= clock_low;
            marker_seen      <= report_held;
            if (report_held) begin
                marker_position    <= 16'(marker_sample - {launch_clock[30:0], 1'b0});
                marker_need        <= 16'(report_clock + 32'(report_extra) - launch_clock - 32'(offset_held >>> 1));
            end
            // only the markers of tick launches measure the tick
            if (report_held && launch_tick) begin
                tick_interval      <= marker_sample - last_marker_sample;
                tick_offset        <= marker_sample - {tick_clock, 1'b0};
                last_marker_sample <= marker_sample;
            end
        end
    end

endmodule
