module capture_slice #(
    parameter int TRAIN_DWELL = 32
) (
    input  logic               clk_dsp,
    input  logic               rst_dsp,

    input  logic               clk_slice,
    input  logic [31:0]        lane_bits,
    output logic               gearing_stop,
    output logic               gearing_reset,
    output logic               delay_loadn,
    output logic [7:0]         delay_move,
    output logic               delay_direction,

    input  logic               train_start,
    input  logic               reset_request,
    input  logic               leave,
    input  logic               join_enable,
    input  logic signed [7:0]  offset,
    input  logic [9:0]         level_tolerance,
    input  logic [9:0]         clock_tolerance,
    input  logic               window_end,
    input  logic [31:0]        clock_low,
    input  logic [31:0]        launch_clock,
    input  logic               launch_pulse,
    input  logic               launch_tick,
    input  logic [15:0]        align_delay,
    input  logic [30:0]        tick_clock,

    output logic               rst_slice,

    output logic [31:0]        out_pair,
    output logic               out_valid,
    output logic               running,
    output logic               streaming,
    output logic [2:0]         reader_state,

    output logic               marker_seen,
    output logic signed [15:0] marker_position,
    output logic signed [15:0] marker_need,
    output logic               marker_pass,
    output logic               late,

    output logic               fault,
    output logic [4:0]         fault_cause,
    output logic               slice_up,
    output logic               clock_ok,
    output logic [9:0]         clock_count,
    output logic               fifo_up,
    output logic [9:0]         level,
    output logic [9:0]         nominal_level,
    output logic [31:0]        tick_interval,
    output logic [31:0]        tick_offset,

    output logic               bit_late,
    output logic               trained,
    output logic               training,
    output logic               train_failed,
    output logic [8*7-1:0]     lane_tap,
    output logic [8*7-1:0]     lane_width,
    output logic [8*2-1:0]     lane_rotation
);

    // controls from the middle of the unit, registered on arrival
    logic              leave_in;
    logic              join_in;
    logic signed [7:0] offset_in;
    logic [15:0]       delay_in;
    logic [9:0]        level_tolerance_in;
    logic [9:0]        clock_tolerance_in;
    logic              reset_request_in;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            leave_in           <= 1'b0;
            join_in            <= 1'b0;
            offset_in          <= '0;
            delay_in           <= '0;
            level_tolerance_in <= '0;
            clock_tolerance_in <= '0;
            reset_request_in   <= 1'b0;
        end else begin
            leave_in           <= leave;
            join_in            <= join_enable;
            offset_in          <= offset;
            delay_in           <= align_delay;
            level_tolerance_in <= level_tolerance;
            clock_tolerance_in <= clock_tolerance;
            reset_request_in   <= reset_request;
        end
    end

    // slice clock resets: rst_slice follows faults, keep only a dsp reset
    logic fault_reset;
    logic slice_reset_source;
    logic rst_keep;

    assign slice_reset_source = fault_reset || rst_dsp;

    reset_bridge slice_reset (.clk(clk_slice), .arst(slice_reset_source), .rst(rst_slice));
    reset_bridge keep_reset  (.clk(clk_slice), .arst(rst_dsp),            .rst(rst_keep));

    // training and word assembly
    logic        slice_train_start;
    logic        slice_bit_late;
    logic [31:0] word_pair;
    logic        word_valid;
    logic        slice_trained;
    logic        slice_training;
    logic        slice_train_failed;

    cdc_pulse train_crossing (
        .src_clk   (clk_dsp),
        .src_rst   (rst_dsp),
        .pulse_in  (train_start),
        .dst_clk   (clk_slice),
        .dst_rst   (slice_reset_source),
        .pulse_out (slice_train_start)
    );

    // lane results are static outside training, so they are read without a synchronizer
    capture_train #(
        .DWELL (TRAIN_DWELL)
    ) train (
        .clk             (clk_slice),
        .rst             (rst_slice),
        .rst_keep        (rst_keep),
        .train_start     (slice_train_start),
        .bit_late        (slice_bit_late),
        .lane_bits       (lane_bits),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .word_pair       (word_pair),
        .word_valid      (word_valid),
        .trained         (slice_trained),
        .training        (slice_training),
        .train_failed    (slice_train_failed),
        .lane_tap        (lane_tap),
        .lane_width      (lane_width),
        .lane_rotation   (lane_rotation)
    );

    cdc_sync #(.WIDTH(3)) status_sync (
        .clk (clk_dsp),
        .d   ({slice_trained, slice_training, slice_train_failed}),
        .q   ({trained, training, train_failed})
    );

    // slice clock count for the clock monitor
    logic [9:0] slice_count;
    logic [9:0] slice_count_gray;

    always_ff @(posedge clk_slice or posedge rst_keep) begin
        if (rst_keep) begin
            slice_count      <= '0;
            slice_count_gray <= '0;
        end else begin
            slice_count      <= slice_count + 1'b1;
            slice_count_gray <= (slice_count + 1'b1) ^ ((slice_count + 1'b1) >> 1);
        end
    end

    // capture fifo. It is emptied while the slice trains and at a REALIGN, because
    // entries left from the aligned stream would delay every later marker past its
    // target clock.
    logic        fifo_read;
    logic        fifo_flush;
    logic [31:0] fifo_data;
    logic        fifo_empty;
    logic        fifo_full;

    async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (9)
    ) fifo (
        .wr_clk               (clk_slice),
        .wr_rst               (slice_reset_source || training || fifo_flush),
        .wr_en                (word_valid && !fifo_full),
        .wr_data              (word_pair),
        .wr_full              (fifo_full),
        .wr_level             (),
        .wr_both_out_of_reset (),
        .rd_clk               (clk_dsp),
        .rd_rst               (rst_dsp),
        .rd_en                (fifo_read),
        .rd_data              (fifo_data),
        .rd_empty             (fifo_empty),
        .rd_level             (level),
        .rd_both_out_of_reset (fifo_up)
    );

    // clock monitor over the dsp window
    logic [9:0] count_gray;
    logic [9:0] count_decoded;
    logic [9:0] count_binary;
    logic [9:0] count_last;
    logic [9:0] window_count;
    logic [9:0] count_low;
    logic [9:0] count_high;
    logic       count_in_range;

    cdc_sync #(.WIDTH(10)) count_sync (.clk(clk_dsp), .d(slice_count_gray), .q(count_gray));

    for (genvar i = 0; i < 10; i++) begin : gray_to_binary
        assign count_decoded[i] = ^count_gray[9:i];
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            count_binary <= '0;
            count_low    <= '0;
            count_high   <= '0;
        end else begin
            count_binary <= count_decoded;
            count_low    <= 10'd256 - clock_tolerance_in;
            count_high   <= 10'd256 + clock_tolerance_in;
        end
    end

    assign count_in_range = window_count >= count_low && window_count <= count_high;

    // the count is taken a clock after the window ends and judged a clock later
    logic window_checked;
    logic window_judged;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            count_last     <= '0;
            window_count   <= '0;
            clock_count    <= '0;
            clock_ok       <= 1'b0;
            window_checked <= 1'b0;
            window_judged  <= 1'b0;
        end else begin
            window_count   <= count_binary - count_last;
            window_checked <= window_end;
            window_judged  <= window_checked;
            if (window_end)
                count_last <= count_binary;
            if (window_checked) begin
                clock_count <= window_count;
                clock_ok    <= count_in_range;
            end
        end
    end

    // aligned reader
    logic [31:0]        reader_pair;
    logic               reader_valid;
    logic               reader_running;
    logic               reader_streaming;
    logic [2:0]         reader_code;
    logic               reader_seen;
    logic signed [15:0] reader_position;
    logic signed [15:0] reader_need;
    logic               reader_pass;
    logic               reader_late;
    logic               reader_fault_level;
    logic               reader_fault_underflow;
    logic               reader_fault_displaced;
    logic               reader_fault_missing;

    capture_reader reader (
        .clk             (clk_dsp),
        .rst             (rst_dsp),
        .fifo_read       (fifo_read),
        .fifo_flush      (fifo_flush),
        .fifo_data       (fifo_data),
        .fifo_empty      (fifo_empty),
        .fifo_level      (level),
        .slice_ready     (slice_up && fifo_up && trained && !training),
        .leave           (leave_in),
        .join_enable     (join_in),
        .clock_low       (clock_low),
        .launch_clock    (launch_clock),
        .launch_pulse    (launch_pulse),
        .launch_tick     (launch_tick),
        .align_delay     (delay_in),
        .offset          (offset_in),
        .tick_clock      (tick_clock),
        .level_tolerance (level_tolerance_in),
        .out_pair        (reader_pair),
        .out_valid       (reader_valid),
        .running         (reader_running),
        .streaming       (reader_streaming),
        .state_code      (reader_code),
        .marker_seen     (reader_seen),
        .marker_position (reader_position),
        .marker_need     (reader_need),
        .marker_pass     (reader_pass),
        .late            (reader_late),
        .fault_level     (reader_fault_level),
        .fault_underflow (reader_fault_underflow),
        .fault_displaced (reader_fault_displaced),
        .fault_missing   (reader_fault_missing),
        .tick_interval   (tick_interval),
        .tick_offset     (tick_offset),
        .nominal_level   (nominal_level)
    );

    // bit phase search. A converter that restarts a bit period early or late sends
    // every lane one bit off the stored rotations, and then shows no marker. A slice
    // that streams through a whole launch period without a marker therefore takes its
    // bits one bit older, or back. A change of word phase is taken up by the reader.
    logic period_marker;
    logic period_streaming;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            bit_late         <= 1'b0;
            period_marker    <= 1'b0;
            period_streaming <= 1'b0;
        end else if (train_start) begin
            bit_late         <= 1'b0;
            period_marker    <= 1'b0;
            period_streaming <= 1'b0;
        end else if (launch_pulse) begin
            if (period_streaming && !period_marker)
                bit_late <= !bit_late;
            period_marker    <= 1'b0;
            period_streaming <= reader_streaming;
        end else begin
            if (reader_seen)
                period_marker <= 1'b1;
            if (!reader_streaming)
                period_streaming <= 1'b0;
        end
    end

    cdc_sync bit_sync (.clk(clk_slice), .d(bit_late), .q(slice_bit_late));

    logic       clock_fault;
    logic       fault_now;
    logic [4:0] cause_now;

    assign cause_now = {reader_fault_missing, reader_fault_displaced, reader_fault_underflow,
                        reader_fault_level, clock_fault};
    assign fault_now = cause_now != 5'd0;

    // outputs to the middle of the unit, registered before they leave the slice
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            out_pair        <= '0;
            out_valid       <= 1'b0;
            running         <= 1'b0;
            streaming       <= 1'b0;
            reader_state    <= '0;
            marker_seen     <= 1'b0;
            marker_position <= '0;
            marker_need     <= '0;
            marker_pass     <= 1'b0;
            late            <= 1'b0;
            fault           <= 1'b0;
            fault_cause     <= '0;
        end else begin
            out_pair        <= reader_pair;
            out_valid       <= reader_valid;
            running         <= reader_running;
            streaming       <= reader_streaming;
            reader_state    <= reader_code;
            marker_seen     <= reader_seen;
            marker_position <= reader_position;
            marker_need     <= reader_need;
            marker_pass     <= reader_pass;
            late            <= reader_late;
            fault           <= fault_now;
            fault_cause     <= cause_now;
        end
    end

    // recovery: hold the slice in reset until its clock has run for two
    // windows, then restart the gearing and release
    typedef enum logic [2:0] {DOWN, GEAR_STOP, GEAR_RESET, GEAR_RELEASE, GEAR_START, UP} recovery_t;

    recovery_t  recovery;
    logic [3:0] gear_count;
    logic [1:0] good_windows;
    logic       monitor_armed;

    assign clock_fault = recovery == UP && monitor_armed && window_judged && !clock_ok;
    assign slice_up    = recovery == UP;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            recovery      <= DOWN;
            fault_reset   <= 1'b1;
            gearing_stop  <= 1'b0;
            gearing_reset <= 1'b0;
            gear_count    <= '0;
            good_windows  <= '0;
            monitor_armed <= 1'b0;
        end else begin
            case (recovery)
                DOWN: begin
                    fault_reset <= 1'b1;
                    if (window_judged) begin
                        if (!clock_ok)
                            good_windows <= '0;
                        else if (good_windows != 2'd2)
                            good_windows <= good_windows + 1'b1;
                    end
                    if (good_windows == 2'd2) begin
                        recovery     <= GEAR_STOP;
                        gearing_stop <= 1'b1;
                        gear_count   <= '0;
                    end
                end

                GEAR_STOP, GEAR_RESET, GEAR_RELEASE, GEAR_START: begin
                    gear_count <= gear_count + 1'b1;
                    if (gear_count == 4'd15) begin
                        case (recovery)
                            GEAR_STOP: begin
                                gearing_reset <= 1'b1;
                                recovery      <= GEAR_RESET;
                            end
                            GEAR_RESET: begin
                                gearing_reset <= 1'b0;
                                recovery      <= GEAR_RELEASE;
                            end
                            GEAR_RELEASE: begin
                                gearing_stop <= 1'b0;
                                recovery     <= GEAR_START;
                            end
                            default: begin
                                fault_reset   <= 1'b0;
                                monitor_armed <= 1'b0;
                                recovery      <= UP;
                            end
                        endcase
                    end
                end

                UP: begin
                    if (window_judged)
                        monitor_armed <= 1'b1;
                    if (fault_now || reset_request_in) begin
                        recovery     <= DOWN;
                        fault_reset  <= 1'b1;
                        good_windows <= '0;
                    end
                end

                default: recovery <= DOWN;
            endcase
        end
    end

endmodule
