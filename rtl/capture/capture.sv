module capture #(
    parameter int TRAIN_DWELL = 32
) (
    input  logic               clk_dsp,
    input  logic               rst_dsp,

    input  logic [3:0]         adc_dclk,
    input  logic [4*8-1:0]     adc_data,
    input  logic               tick_in,
    output logic [1:0]         adc_sync,

    input  logic [63:12]       ts_preset,
    input  logic [3:0]         slice_reset_request,

    input  logic [3:0]         rb_sel,
    input  logic               rb_we,
    input  logic [15:0]        rb_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]        rb_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]         rb_ack,
    output logic [4*32-1:0]    rb_rdata,
    output logic [3:0]         rb_err,

    output logic [4*32-1:0]    cap_word,
    output logic               cap_valid,
    output logic [63:0]        cap_ts,
    output logic               fault,
    output logic [3:0]         fault_slices,
    output logic               realign,
    output logic [63:0]        good_ts,
    output logic [3:0]         slice_hold,
    output logic [3:0]         slice_aligned,

    output logic [63:0]        clock_count,
    output logic               tick_pulse,
    output logic [63:0]        launch_count,
    output logic [63:0]        launch_marker_ts,
    output logic [63:0]        launch_marker_count,
    output logic               launch_marker_valid,

    output logic [3:0]         clk_slice,
    output logic [3:0]         rst_slice
);

    // register fields
    logic [3:0]        hold;
    logic [3:0][7:0]   offset;
    logic              sync_enable;
    logic [4:0]        calibration_step;
    logic [3:0]        calibration_ticks;
    logic [7:0]        align_margin;
    logic [9:0]        level_tolerance;
    logic [9:0]        clock_tolerance;
    logic [3:0]        train_command;
    logic [1:0]        calibrate_command;
    logic              realign_command;
    logic              realign_next;
    logic [3:0]        reset_command;
    logic [1:0]        delay_write;
    logic [6:0]        delay_value;

    // reset copies for the unit and for each slice, all released a clock after rst_dsp
    logic       rst;
    logic [3:0] rst_slices;

    (* keep *) always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            rst        <= 1'b1;
            rst_slices <= '1;
        end else begin
            rst        <= 1'b0;
            rst_slices <= '0;
        end
    end

    // clock count and monitor window
    logic [63:0] unit_clock;
    logic [7:0]  window_timer;
    logic        window_end;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            unit_clock   <= '0;
            window_timer <= '0;
            window_end   <= 1'b0;
        end else begin
            unit_clock   <= unit_clock + 1'b1;
            window_timer <= window_timer + 1'b1;
            window_end   <= window_timer == 8'hFF;
        end
    end

    // the output count is a copy of its own, so it can sit near its loads
    (* keep *) always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst)
            clock_count <= '0;
        else
            clock_count <= clock_count + 1'b1;
    end

    // SYNC launch and delay sequencers
    logic [63:0]     tick_count;
    logic            tick_ahead;
    logic            launch_ahead;
    logic            launch_tick_ahead;
    logic            launch_pulse;
    logic            delay_valid;
    logic [15:0]     align_delay;
    logic [3:0]      marker_seen;
    logic [4*16-1:0] marker_position;
    logic [3:0]      probe_request;
    logic [2*7-1:0]  sync_tap;
    logic [1:0]      calibrating;
    logic [1:0]      calibration_failed;
    logic [1:0]      calibration_leave_next;
    logic [3:0]      probe_done;
    logic [3:0]      probe_slip;

    capture_sync sync (
        .clk                (clk_dsp),
        .rst                (rst),
        .tick_in            (tick_in),
        .sync_pad           (adc_sync),
        .sync_enable        (sync_enable),
        .check_enable       (delay_valid),
        .align_delay        (align_delay),
        .clock_count        (unit_clock),
        .tick_pulse         (tick_pulse),
        .tick_ahead         (tick_ahead),
        .launch_ahead       (launch_ahead),
        .launch_tick_ahead  (launch_tick_ahead),
        .tick_count         (tick_count),
        .launch_pulse       (launch_pulse),
        .launch_count       (launch_count),
        .report             (marker_seen),
        .report_position    (marker_position),
        .delay_write        (delay_write),
        .delay_value        (delay_value),
        .calibrate          (calibrate_command),
        .step               (calibration_step),
        .ticks              (calibration_ticks),
        .probe_request      (probe_request),
        .tap                (sync_tap),
        .calibrating        (calibrating),
        .calibration_failed (calibration_failed),
        .leave_next         (calibration_leave_next),
        .probe_done         (probe_done),
        .probe_slip         (probe_slip)
    );

    // alignment delay from launch to marker clock, measured once
    logic        measuring;
    logic [9:0]  measure_timer;
    logic        measure_start;
    logic        measure_open;
    logic        measure_end;
    logic        measure_any;
    logic [15:0] measure_need;
    logic        numbering;
    logic        number_pending;
    logic [16:0] number_wait;
    logic        number_zero;
    logic [63:0] timestamp;
    logic [63:0] current_ts;
    logic        number_start;

    logic [3:0]        slice_streaming;
    logic [3:0]        slice_running;
    logic [3:0]        slice_out_valid;
    logic [3:0][31:0]  slice_pair;
    logic [3:0]        slice_pass;
    logic [3:0][15:0]  slice_need;
    logic [3:0]        slice_fault;
    logic [3:0][4:0]   slice_fault_cause;
    logic [3:0]        slice_late;
    logic [3:0]        needs_probe;
    logic [3:0]        join_enable;
    logic [3:0]        leave;

    // slice outputs, registered in the slice and again here, so that the delay
    // measurement, the aligned stream and good_ts start from flops of their own. The
    // logic behind them takes launch_pulse, realign_command, window_end and HOLD two
    // clocks late as well, so numbering, the stream, good_ts and the launch marker run
    // exactly as they would without the registers, two clocks later.
    logic [3:0][31:0]  stream_pair;
    logic [3:0]        stream_valid;
    logic [3:0]        stream_fault;
    logic [3:0]        stream_pass;
    logic [3:0]        measure_seen;
    logic [3:0][15:0]  measure_value;
    logic              measure_ready;
    logic              launch_delayed;
    logic              realign_delayed;
    logic              window_delayed;
    logic              hold_delayed;
    logic              stream_launch;
    logic              stream_realign;
    logic              stream_window_end;
    logic              stream_hold;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            stream_pair       <= '0;
            stream_valid      <= '0;
            stream_fault      <= '0;
            stream_pass       <= '0;
            measure_seen      <= '0;
            measure_value     <= '0;
            measure_ready     <= 1'b0;
            launch_delayed    <= 1'b0;
            realign_delayed   <= 1'b0;
            window_delayed    <= 1'b0;
            hold_delayed      <= 1'b0;
            stream_launch     <= 1'b0;
            stream_realign    <= 1'b0;
            stream_window_end <= 1'b0;
            stream_hold       <= 1'b0;
        end else begin
            stream_pair       <= slice_pair;
            stream_valid      <= slice_out_valid;
            stream_fault      <= slice_fault;
            stream_pass       <= slice_pass;
            measure_seen      <= marker_seen & slice_streaming & ~slice_running;
            measure_value     <= slice_need;
            measure_ready     <= slice_streaming == 4'hF;
            launch_delayed    <= launch_pulse;
            realign_delayed   <= realign_command;
            window_delayed    <= window_end;
            hold_delayed      <= hold != 4'h0;
            stream_launch     <= launch_delayed;
            stream_realign    <= realign_delayed;
            stream_window_end <= window_delayed;
            stream_hold       <= hold_delayed;
        end
    end

    // the marker clock is launch_count + align_delay and the first pending clock is
    // launch_count + 2, both seen here a clock late, so a count of align_delay - 2
    // clocks stands in for a 64-bit compare. A negative count never expires, as the
    // compare never matched. The zero flags equal count == 0 and are formed a clock
    // ahead.
    assign number_start = number_pending && number_zero;

    // the latest marker of each slice over the window, then the latest of all in two
    // steps of two registers each, which the window end waits for. When several slices report on
    // one clock, each is compared with its own latest, so the largest need is kept.
    logic [3:0]       slice_found;
    logic [3:0][15:0] slice_latest;
    logic [1:0]       pair_found;
    logic [1:0]       pair_first;
    logic [1:0][15:0] pair_latest;
    logic             need_first;

    assign measure_start = !delay_valid && !measuring && stream_launch && measure_ready;
    assign measure_open  = measuring && measure_timer < 10'd511;

    // a slice reports at most one marker a launch, so the compare of a report with the
    // slice's latest is registered and acted on a clock later
    logic [3:0]       measure_take;
    logic [3:0][15:0] measure_held;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            measure_take <= '0;
            measure_held <= '0;
            slice_found  <= '0;
            slice_latest <= '0;
            pair_found   <= '0;
            pair_first   <= '0;
            pair_latest  <= '0;
            need_first   <= 1'b0;
            measure_any  <= 1'b0;
            measure_need <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                measure_take[s] <= measure_open && measure_seen[s]
                                   && (!slice_found[s] || $signed(measure_value[s]) > $signed(slice_latest[s]));
                measure_held[s] <= measure_value[s];
                if (measure_start) begin
                    slice_found[s] <= 1'b0;
                end else if (measure_take[s]) begin
                    slice_found[s]  <= 1'b1;
                    slice_latest[s] <= measure_held[s];
                end
            end

            // each step compares in one clock and selects in the next
            for (int p = 0; p < 2; p++) begin
                pair_found[p]  <= slice_found[2*p] || slice_found[2*p + 1];
                pair_first[p]  <= slice_found[2*p] && (!slice_found[2*p + 1]
                                  || $signed(slice_latest[2*p]) > $signed(slice_latest[2*p + 1]));
                pair_latest[p] <= pair_first[p] ? slice_latest[2*p] : slice_latest[2*p + 1];
            end

            measure_any  <= pair_found != 2'b00;
            need_first   <= pair_found[0] && (!pair_found[1] || $signed(pair_latest[0]) > $signed(pair_latest[1]));
            measure_need <= need_first ? pair_latest[0] : pair_latest[1];
        end
    end

    assign current_ts = number_start ? {ts_preset, 12'h000} : timestamp;

    // timestamps are multiples of 8, so the last sample of a clock needs no adder
    logic [63:0] current_last;

    assign current_last = {current_ts[63:3], 3'b111};

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            delay_valid    <= 1'b0;
            align_delay    <= '0;
            measuring      <= 1'b0;
            measure_timer  <= '0;
            measure_end    <= 1'b0;
            numbering      <= 1'b0;
            number_pending <= 1'b0;
            number_wait    <= '0;
            number_zero    <= 1'b1;
            timestamp      <= '0;
        end else if (stream_realign) begin
            delay_valid    <= 1'b0;
            measuring      <= 1'b0;
            measure_end    <= 1'b0;
            numbering      <= 1'b0;
            number_pending <= 1'b0;
            timestamp      <= '0;
        end else begin
            // measure on a launch once every slice streams, over markers seen in the
            // first 511 clocks
            if (measure_start) begin
                measuring     <= 1'b1;
                measure_timer <= '0;
                measure_end   <= 1'b0;
            end else if (measuring) begin
                measure_timer <= measure_timer + 1'b1;
                measure_end   <= measure_timer == 10'd515;
                if (measure_end) begin
                    measuring <= 1'b0;
                    if (measure_any && !measure_need[15]) begin
                        delay_valid <= 1'b1;
                        align_delay <= measure_need + 16'(align_margin);
                    end
                end
            end

            // numbering starts at the marker clock of the first launch after measuring
            if (delay_valid && !numbering && !number_pending && stream_launch) begin
                number_pending <= 1'b1;
                number_wait    <= 17'(align_delay) - 17'd2;
                number_zero    <= align_delay == 16'd2;
            end else if (number_pending && !number_wait[16]) begin
                number_wait <= number_wait - 1'b1;
                number_zero <= number_wait == 17'd1;
            end
            if (number_start) begin
                number_pending <= 1'b0;
                numbering      <= 1'b1;
            end
            // the preset has its low 12 bits clear, so its successor needs no adder
            if (number_start)
                timestamp <= {ts_preset, 12'h008};
            else if (numbering)
                timestamp <= timestamp + 64'd8;
        end
    end

    // external trigger reference: launch clock and the timestamp of its marker
    logic        marker_pending;
    logic [16:0] marker_wait;
    logic        marker_zero;
    logic        marker_due;
    logic [63:0] pending_launch;

    assign marker_due = marker_pending && marker_zero;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            marker_pending      <= 1'b0;
            marker_wait         <= '0;
            marker_zero         <= 1'b1;
            pending_launch      <= '0;
            launch_marker_ts    <= '0;
            launch_marker_valid <= 1'b0;
        end else begin
            if (stream_launch && delay_valid) begin
                marker_pending <= 1'b1;
                marker_wait    <= 17'(align_delay) - 17'd2;
                marker_zero    <= align_delay == 16'd2;
                pending_launch <= launch_count;
            end else if (marker_due) begin
                marker_pending <= 1'b0;
                if (numbering || number_start) begin
                    launch_marker_ts    <= current_ts;
                    launch_marker_valid <= 1'b1;
                end
            end else if (marker_pending && !marker_wait[16]) begin
                marker_wait <= marker_wait - 1'b1;
                marker_zero <= marker_wait == 17'd1;
            end
            if (stream_realign)
                launch_marker_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst)
            launch_marker_count <= '0;
        else if (marker_due && (numbering || number_start))
            launch_marker_count <= pending_launch;
    end

    // slices
    logic [3:0]       slice_bit_late;
    logic [3:0]       slice_trained;
    logic [3:0]       slice_training;
    logic [3:0]       slice_train_failed;
    logic [3:0]       slice_up;
    logic [3:0]       slice_clock_ok;
    logic [3:0]       slice_fifo_up;
    logic [3:0][2:0]  slice_state;
    logic [3:0][9:0]  slice_clock_count;
    logic [3:0][9:0]  slice_level;
    logic [3:0][9:0]  slice_nominal;
    logic [3:0][31:0] slice_tick_interval;
    logic [3:0][31:0] slice_tick_offset;
    logic [3:0][55:0] slice_lane_tap;
    logic [3:0][55:0] slice_lane_width;
    logic [3:0][15:0] slice_lane_rotation;

    for (genvar s = 0; s < 4; s++) begin : slices
        // leave and join are sent from registers of each slice, and registered again
        // in the slice. Join is masked from the clock before a realign until delay_valid
        // has cleared, because the slice sees it three clocks late.
        (* keep *) always_ff @(posedge clk_dsp or posedge rst) begin
            if (rst)
                leave[s] <= 1'b0;
            else
                leave[s] <= calibration_leave_next[s / 2] || realign_next;
        end

        (* keep *) always_ff @(posedge clk_dsp or posedge rst) begin
            if (rst)
                join_enable[s] <= 1'b0;
            else
                join_enable[s] <= delay_valid && !needs_probe[s] && !realign_next && !realign_command
                                  && !realign_delayed && !stream_realign;
        end

        logic        gearing_stop;
        logic        gearing_reset;
        logic        delay_loadn;
        logic [7:0]  delay_move;
        logic        delay_direction;
        logic [31:0] lane_bits;

        // the slice's own copies of the low clock, launch and tick counts and of the
        // monitor window, equal to the unit's on every clock. The edges come from
        // registers a clock ahead.
        logic [31:0] slice_clock;
        logic [31:0] slice_launch;
        logic [30:0] slice_tick;
        logic        slice_window_end;
        logic        slice_tick_edge;
        logic        slice_launch_edge;
        logic        slice_launch_pulse;
        logic        slice_tick_launch_edge;
        logic        slice_launch_tick;

        (* keep *) always_ff @(posedge clk_dsp or posedge rst_slices[s]) begin
            if (rst_slices[s]) begin
                slice_clock        <= '0;
                slice_launch       <= '0;
                slice_tick         <= '0;
                slice_window_end   <= 1'b0;
                slice_tick_edge    <= 1'b0;
                slice_launch_edge  <= 1'b0;
                slice_launch_pulse <= 1'b0;
                slice_tick_launch_edge <= 1'b0;
                slice_launch_tick      <= 1'b0;
            end else begin
                slice_clock        <= slice_clock + 1'b1;
                slice_window_end   <= slice_clock[7:0] == 8'hFF;
                slice_tick_edge    <= tick_ahead;
                slice_launch_edge  <= launch_ahead;
                slice_launch_pulse <= slice_launch_edge;
                slice_tick_launch_edge <= launch_tick_ahead;
                if (slice_launch_edge) begin
                    slice_launch      <= slice_clock;
                    slice_launch_tick <= slice_tick_launch_edge;
                end
                if (slice_tick_edge)
                    slice_tick <= slice_clock[30:0];
            end
        end

        capture_lanes lanes (
            .data_clock      (adc_dclk[s]),
            .data            (adc_data[8*s +: 8]),
            .gearing_stop    (gearing_stop),
            .gearing_reset   (gearing_reset),
            .delay_loadn     (delay_loadn),
            .delay_move      (delay_move),
            .delay_direction (delay_direction),
            .delay_limit     (),
            .clk_slice       (clk_slice[s]),
            .lane_bits       (lane_bits)
        );

        capture_slice #(
            .TRAIN_DWELL (TRAIN_DWELL)
        ) slice (
            .clk_dsp         (clk_dsp),
            .rst_dsp         (rst_slices[s]),
            .clk_slice       (clk_slice[s]),
            .lane_bits       (lane_bits),
            .gearing_stop    (gearing_stop),
            .gearing_reset   (gearing_reset),
            .delay_loadn     (delay_loadn),
            .delay_move      (delay_move),
            .delay_direction (delay_direction),
            .train_start     (train_command[s]),
            .reset_request   (reset_command[s] || slice_reset_request[s]),
            .leave           (leave[s]),
            .join_enable     (join_enable[s]),
            .offset          (offset[s]),
            .level_tolerance (level_tolerance),
            .clock_tolerance (clock_tolerance),
            .window_end      (slice_window_end),
            .clock_low       (slice_clock),
            .launch_clock    (slice_launch),
            .launch_pulse    (slice_launch_pulse),
            .launch_tick     (slice_launch_tick),
            .align_delay     (align_delay),
            .tick_clock      (slice_tick),
            .rst_slice       (rst_slice[s]),
            .out_pair        (slice_pair[s]),
            .out_valid       (slice_out_valid[s]),
            .running         (slice_running[s]),
            .streaming       (slice_streaming[s]),
            .reader_state    (slice_state[s]),
            .marker_seen     (marker_seen[s]),
            .marker_position (marker_position[16*s +: 16]),
            .marker_need     (slice_need[s]),
            .marker_pass     (slice_pass[s]),
            .late            (slice_late[s]),
            .fault           (slice_fault[s]),
            .fault_cause     (slice_fault_cause[s]),
            .slice_up        (slice_up[s]),
            .clock_ok        (slice_clock_ok[s]),
            .clock_count     (slice_clock_count[s]),
            .fifo_up         (slice_fifo_up[s]),
            .level           (slice_level[s]),
            .nominal_level   (slice_nominal[s]),
            .tick_interval   (slice_tick_interval[s]),
            .tick_offset     (slice_tick_offset[s]),
            .bit_late        (slice_bit_late[s]),
            .trained         (slice_trained[s]),
            .training        (slice_training[s]),
            .train_failed    (slice_train_failed[s]),
            .lane_tap        (slice_lane_tap[s]),
            .lane_width      (slice_lane_width[s]),
            .lane_rotation   (slice_lane_rotation[s])
        );

        // a displaced marker is checked against a SYNC step before the slice may rejoin
        always_ff @(posedge clk_dsp or posedge rst) begin
            if (rst)
                needs_probe[s] <= 1'b0;
            else if (slice_fault[s] && slice_fault_cause[s][3])
                needs_probe[s] <= 1'b1;
            else if (probe_done[s] || realign_command)
                needs_probe[s] <= 1'b0;
        end

        // needs_probe falls a clock after probe_done, so the request is masked by its
        // answer to keep the side from starting the same probe again
        assign probe_request[s] = needs_probe[s] && !probe_done[s] && slice_streaming[s] && !slice_running[s];
    end

    // aligned stream
    logic all_valid;

    assign all_valid = stream_valid == 4'hF;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            cap_word      <= '0;
            cap_valid     <= 1'b0;
            cap_ts        <= '0;
            fault         <= 1'b0;
            fault_slices  <= '0;
            realign       <= 1'b0;
            slice_aligned <= '0;
        end else begin
            cap_word      <= stream_pair;
            cap_valid     <= (numbering || number_start) && all_valid && !stream_hold;
            cap_ts        <= (numbering || number_start) ? current_ts : 64'd0;
            fault         <= numbering && !all_valid;
            fault_slices  <= numbering ? ~stream_valid : 4'h0;
            realign       <= stream_realign && (numbering || number_start);
            slice_aligned <= slice_running;
        end
    end

    assign slice_hold = hold;

    // good_ts: the oldest of the latest passes of each check. The markers of a
    // launch count once all four have passed, from the clock of the first pass.
    logic [63:0] clock_good;
    logic [63:0] level_good;
    logic [63:0] marker_good;
    logic [63:0] first_pass;
    logic [3:0]  passed;
    logic [63:0] check_oldest;
    logic        numbered;

    assign numbered = numbering || number_start;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            clock_good   <= '0;
            level_good   <= '0;
            marker_good  <= '0;
            first_pass   <= '0;
            passed       <= '0;
            check_oldest <= '0;
            good_ts      <= '0;
        end else if (stream_realign) begin
            clock_good  <= '0;
            level_good  <= '0;
            marker_good <= '0;
            passed      <= '0;
            good_ts     <= '0;
        end else begin
            if (numbered && all_valid && stream_fault == 4'h0) begin
                level_good <= current_last;
                if (stream_window_end)
                    clock_good <= current_last;
            end

            if (stream_launch) begin
                passed <= '0;
            end else if (numbered && stream_pass != 4'h0) begin
                passed <= passed | stream_pass;
                if (passed == 4'h0)
                    first_pass <= current_last;
                if ((passed | stream_pass) == 4'hF)
                    marker_good <= passed == 4'h0 ? current_last : first_pass;
            end

            check_oldest <= clock_good < level_good ? clock_good : level_good;
            good_ts      <= marker_good < check_oldest ? marker_good : check_oldest;
        end
    end

    // sticky fault causes and counts
    logic [3:0][8:0]  fault_sticky;
    logic [3:0][15:0] fault_count;
    logic [3:0]       clear_command;

    for (genvar s = 0; s < 4; s++) begin : faults
        always_ff @(posedge clk_dsp or posedge rst) begin
            if (rst) begin
                fault_sticky[s] <= '0;
                fault_count[s]  <= '0;
            end else if (clear_command[s]) begin
                fault_sticky[s] <= '0;
                fault_count[s]  <= '0;
            end else begin
                fault_sticky[s][4:0] <= fault_sticky[s][4:0] | (slice_fault[s] ? slice_fault_cause[s] : 5'd0);
                if (slice_late[s])
                    fault_sticky[s][5] <= 1'b1;
                if (probe_done[s] && !probe_slip[s])
                    fault_sticky[s][6] <= 1'b1;
                if (slice_train_failed[s])
                    fault_sticky[s][7] <= 1'b1;
                if (probe_done[s] && probe_slip[s])
                    fault_sticky[s][8] <= 1'b1;
                if (slice_fault[s] && fault_count[s] != 16'hFFFF)
                    fault_count[s] <= fault_count[s] + 1'b1;
            end
        end
    end

    // register windows, one per slice
    logic [1:0]  reg_slice;
    logic [7:0]  reg_offset;
    logic        reg_side;
    logic        selected;
    logic        write_strobe;

    always_comb begin
        reg_slice = 2'd0;
        for (int s = 1; s < 4; s++) begin
            if (rb_sel[s])
                reg_slice = 2'(s);
        end
    end

    assign selected     = rb_sel != 4'h0;
    assign reg_offset   = rb_addr[7:0];
    assign reg_side     = reg_slice[1];
    assign write_strobe = selected && rb_we && rb_addr[15:8] == 8'd0;
    assign realign_next = write_strobe && reg_offset == 8'h01 && rb_wdata[2];

    // reads are answered two clocks later: the request and the decoded offset are
    // registered, then each field of the addressed slice is registered, cleared unless
    // its offset is addressed, and the fields are ORed last
    logic [3:0]  request_sel;
    logic        request_read;
    logic        request_mapped;
    logic [1:0]  request_slice;
    logic [7:0]  request_offset;
    logic        request_shared;
    logic        request_side;
    logic        offset_mapped;
    logic [10:0] offset_field;

    always_comb begin
        offset_field = '0;
        case (reg_offset)
            8'h00: offset_field[0] = 1'b1;
            8'h02: offset_field[1] = 1'b1;
            8'h03: offset_field[2] = 1'b1;
            8'h04: offset_field[3] = 1'b1;
            8'h05: offset_field[4] = 1'b1;
            8'h06: offset_field[5] = 1'b1;
            8'h07: offset_field[6] = 1'b1;
            8'h08: offset_field[7] = 1'b1;
            8'h09: offset_field[8] = 1'b1;
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
                   offset_field[9] = 1'b1;
            8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E, 8'h2F:
                   offset_field[10] = 1'b1;
            default: ;
        endcase
    end

    assign offset_mapped = rb_addr[15:8] == 8'd0 && (offset_field != '0 || reg_offset == 8'h01);

    // the slice fields are picked by one flag per field and slice (bit 4k + s), so the
    // next stage is an AND-OR of the four slices
    logic [39:0] request_pick;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            request_sel    <= '0;
            request_read   <= 1'b0;
            request_mapped <= 1'b0;
            request_slice  <= '0;
            request_offset <= '0;
            request_shared <= 1'b0;
            request_pick   <= '0;
        end else begin
            request_sel    <= rb_sel;
            request_read   <= selected && !rb_we;
            request_mapped <= offset_mapped;
            request_slice  <= reg_slice;
            request_offset <= reg_offset;
            request_shared <= rb_addr[15:8] == 8'd0 && offset_field[10];
            for (int k = 0; k < 10; k++) begin
                for (int s = 0; s < 4; s++)
                    request_pick[4*k + s] <= rb_addr[15:8] == 8'd0 && offset_field[k] && reg_slice == 2'(s);
            end
        end
    end

    // the lane of every slice is picked with the request, and the slice a clock later
    logic [3:0][17:0] request_lane;

    for (genvar s = 0; s < 4; s++) begin : lane_fields
        always_ff @(posedge clk_dsp or posedge rst) begin
            if (rst)
                request_lane[s] <= '0;
            else
                request_lane[s] <= {slice_lane_rotation[s][2*reg_offset[2:0] +: 2],
                                    1'b0, slice_lane_width[s][7*reg_offset[2:0] +: 7],
                                    1'b0, slice_lane_tap[s][7*reg_offset[2:0] +: 7]};
        end
    end

    assign request_side = request_slice[1];

    // fields of the addressed slice and side
    logic [31:0] pick_control;
    logic [31:0] pick_status;
    logic [8:0]  pick_sticky;
    logic [15:0] pick_count;
    logic [31:0] pick_levels;
    logic [9:0]  pick_clock;
    logic [31:0] pick_interval;
    logic [31:0] pick_tick_offset;
    logic [15:0] pick_position;
    logic [17:0] pick_lane;

    always_comb begin
        pick_control     = '0;
        pick_status      = '0;
        pick_sticky      = '0;
        pick_count       = '0;
        pick_levels      = '0;
        pick_clock       = '0;
        pick_interval    = '0;
        pick_tick_offset = '0;
        pick_position    = '0;
        pick_lane        = '0;
        for (int s = 0; s < 4; s++) begin
            pick_control     |= request_pick[0 + s] ? {16'd0, offset[s], 7'd0, hold[s]} : 32'd0;
            pick_status      |= request_pick[4 + s] ?
                                {13'd0, slice_state[s], 2'd0, slice_bit_late[s], numbering, delay_valid,
                                 calibration_failed[s / 2], calibrating[s / 2], needs_probe[s],
                                 slice_running[s], slice_streaming[s], slice_fifo_up[s], slice_up[s],
                                 slice_clock_ok[s], slice_train_failed[s], slice_training[s],
                                 slice_trained[s]} : 32'd0;
            pick_sticky      |= request_pick[8 + s] ? fault_sticky[s] : 9'd0;
            pick_count       |= request_pick[12 + s] ? fault_count[s] : 16'd0;
            pick_levels      |= request_pick[16 + s] ? {6'd0, slice_nominal[s], 6'd0, slice_level[s]} : 32'd0;
            pick_clock       |= request_pick[20 + s] ? slice_clock_count[s] : 10'd0;
            pick_interval    |= request_pick[24 + s] ? slice_tick_interval[s] : 32'd0;
            pick_tick_offset |= request_pick[28 + s] ? slice_tick_offset[s] : 32'd0;
            pick_position    |= request_pick[32 + s] ? marker_position[16*s +: 16] : 16'd0;
            pick_lane        |= request_pick[36 + s] ? request_lane[s] : 18'd0;
        end
    end

    logic [3:0]  read_sel;
    logic        read_request;
    logic        read_valid;
    logic [1:0]  read_slice;
    logic [31:0] read_control;
    logic [31:0] read_status;
    logic [8:0]  read_sticky;
    logic [15:0] read_count;
    logic [31:0] read_levels;
    logic [9:0]  read_clock;
    logic [31:0] read_interval;
    logic [31:0] read_tick_offset;
    logic [15:0] read_position;
    logic [17:0] read_lane;
    logic [31:0] read_shared;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            read_sel         <= '0;
            read_request     <= 1'b0;
            read_valid       <= 1'b0;
            read_slice       <= '0;
            read_control     <= '0;
            read_status      <= '0;
            read_sticky      <= '0;
            read_count       <= '0;
            read_levels      <= '0;
            read_clock       <= '0;
            read_interval    <= '0;
            read_tick_offset <= '0;
            read_position    <= '0;
            read_lane        <= '0;
            read_shared      <= '0;
        end else begin
            read_sel         <= request_sel;
            read_request     <= request_read;
            read_valid       <= request_mapped;
            read_slice       <= request_slice;
            read_control     <= pick_control;
            read_status      <= pick_status;
            read_sticky      <= pick_sticky;
            read_count       <= pick_count;
            read_levels      <= pick_levels;
            read_clock       <= pick_clock;
            read_interval    <= pick_interval;
            read_tick_offset <= pick_tick_offset;
            read_position    <= pick_position;
            read_lane        <= pick_lane;
            read_shared      <= '0;
            if (request_shared) begin
                case (request_offset)
                    8'h20:   read_shared <= {12'd0, calibration_ticks, 3'd0, calibration_step, 7'd0, sync_enable};
                    8'h21:   read_shared <= {25'd0, sync_tap[7*request_side +: 7]};
                    8'h22:   read_shared <= {24'd0, align_margin};
                    8'h23:   read_shared <= {delay_valid, 15'd0, align_delay};
                    8'h24:   read_shared <= {6'd0, clock_tolerance, 6'd0, level_tolerance};
                    8'h28:   read_shared <= launch_marker_count[31:0];
                    8'h29:   read_shared <= launch_marker_count[63:32];
                    8'h2A:   read_shared <= launch_marker_ts[31:0];
                    8'h2B:   read_shared <= launch_marker_ts[63:32];
                    8'h2C:   read_shared <= good_ts[31:0];
                    8'h2D:   read_shared <= good_ts[63:32];
                    8'h2E:   read_shared <= tick_count[31:0];
                    8'h2F:   read_shared <= tick_count[63:32];
                    default: read_shared <= '0;
                endcase
            end
        end
    end

    logic [31:0] read_data;

    assign read_data = read_control | read_status | {23'd0, read_sticky} | {16'd0, read_count}
                       | read_levels | {22'd0, read_clock} | read_interval | read_tick_offset
                       | {{16{read_position[15]}}, read_position} | {14'd0, read_lane} | read_shared;

    always_ff @(posedge clk_dsp or posedge rst) begin
        if (rst) begin
            rb_ack            <= '0;
            rb_err            <= '0;
            rb_rdata          <= '0;
            hold              <= '0;
            offset            <= '0;
            sync_enable       <= 1'b0;
            calibration_step  <= 5'd4;
            calibration_ticks <= 4'd2;
            align_margin      <= 8'd16;
            level_tolerance   <= 10'd2;
            clock_tolerance   <= 10'd1;
            train_command     <= '0;
            calibrate_command <= '0;
            realign_command   <= 1'b0;
            reset_command     <= '0;
            clear_command     <= '0;
            delay_write       <= '0;
            delay_value       <= '0;
        end else begin
            rb_ack            <= read_sel;
            rb_err            <= read_valid ? 4'h0 : read_sel;
            rb_rdata          <= '0;
            if (read_request)
                rb_rdata[32*read_slice +: 32] <= read_data;
            train_command     <= '0;
            calibrate_command <= '0;
            realign_command   <= 1'b0;
            reset_command     <= '0;
            clear_command     <= '0;
            delay_write       <= '0;

            if (write_strobe) begin
                case (reg_offset)
                    8'h00: begin
                        hold[reg_slice]   <= rb_wdata[0];
                        offset[reg_slice] <= rb_wdata[15:8];
                    end
                    8'h01: begin
                        train_command[reg_slice]    <= rb_wdata[0];
                        calibrate_command[reg_side] <= rb_wdata[1];
                        realign_command             <= rb_wdata[2];
                        clear_command[reg_slice]    <= rb_wdata[3];
                        reset_command[reg_slice]    <= rb_wdata[4];
                    end
                    8'h03: clear_command[reg_slice] <= |rb_wdata[8:0];
                    8'h20: begin
                        sync_enable       <= rb_wdata[0];
                        calibration_step  <= rb_wdata[12:8] == 5'd0 ? 5'd1 : rb_wdata[12:8];
                        calibration_ticks <= rb_wdata[19:16] == 4'd0 ? 4'd1 : rb_wdata[19:16];
                    end
                    8'h21: begin
                        delay_write[reg_side] <= 1'b1;
                        delay_value           <= rb_wdata[6:0];
                    end
                    8'h22: align_margin <= rb_wdata[7:0];
                    8'h24: begin
                        level_tolerance <= rb_wdata[9:0];
                        clock_tolerance <= rb_wdata[25:16];
                    end
                    default: ;
                endcase
            end
        end
    end

endmodule
