`timescale 1ns / 1ps

module capture_tb;

    localparam logic [15:0] TRAIN_A = 16'hB38F;
    localparam logic [15:0] TRAIN_B = 16'h4C70;
    localparam real         TICK_PERIOD = 12000.0;
    localparam real         SAMPLE_PHASE = 0.3;
    localparam int          CONVERTER_LATENCY = 7;

    logic clk_dsp = 1'b0;
    logic rst_dsp = 1'b1;

    always #5 clk_dsp = ~clk_dsp;

    // converter models
    logic [3:0]   adc_dclk = '0;
    logic [31:0]  adc_data;
    logic [31:0]  lane_raw = '0;
    logic [1:0]   adc_sync;
    logic         tick_in = 1'b0;

    bit   [3:0]   training_mode = '1;
    bit   [3:0]   clock_stopped = '0;
    int           skip_cycles [4] = '{0, 0, 0, 0};
    real          sync_edge [4] = '{-1.0, -1.0, -1.0, -1.0};
    int           marker_index [4] = '{-1, -1, -1, -1};
    real          board_sync_delay = 4.5;
    real          sync_window = 0.25;

    // per-lane skew in ns
    function automatic real lane_skew(input int slice, input int lane);
        return 0.04 * ((slice * 3 + lane * 5) % 11);
    endfunction

    // SYNC passes a 10 ps glitch filter on its way to the converters. After each change
    // the ODDRX1F model returns to the old level for zero time at the next falling
    // clock edge, and that is not an edge.
    localparam real SYNC_GLITCH = 0.01;

    for (genvar side = 0; side < 2; side++) begin : sync_path
        logic sync_clean = 1'b0;
        real  changed;

        initial begin
            forever begin
                @(adc_sync[side]);
                changed = $realtime;
                #(SYNC_GLITCH);
                if (sync_clean !== adc_sync[side]) begin
                    sync_clean = adc_sync[side];
                    if (sync_clean) begin
                        sync_edge[2*side]     = changed + board_sync_delay;
                        sync_edge[2*side + 1] = changed + board_sync_delay;
                    end
                end
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : converter
        for (genvar l = 0; l < 8; l++) begin : lane
            always @(lane_raw[8*s + l])
                adc_data[8*s + l] <= #(lane_skew(s, l)) lane_raw[8*s + l];
        end

        // sample k of slice s is taken at 5k + 1.25s + phase and sent seven words later
        longint      k = 0;
        logic [15:0] word;
        real         sample_time;
        bit          deferred = 1'b0;

        initial begin
            #(SAMPLE_PHASE + 1.25 * s + 5.0 * CONVERTER_LATENCY);
            forever begin
                sample_time = 5.0 * k + 1.25 * s + SAMPLE_PHASE;
                if (training_mode[s]) begin
                    word = k % 2 == 0 ? TRAIN_A : TRAIN_B;
                end else begin
                    word = {1'b0, 1'b0, 14'((4 * k + s) % 16384)};
                    // a SYNC edge within sync_window of the 0.2 ns setup point marks this
                    // sample or the next one at random
                    if (sync_edge[s] >= 0.0 && sample_time >= sync_edge[s] + 0.2 - sync_window
                        && (sample_time >= sync_edge[s] + 0.2 + sync_window || $urandom % 2 == 0
                            || deferred)) begin
                        word[15]        = 1'b1;
                        marker_index[s] = int'(k);
                        sync_edge[s]    = -1.0;
                        deferred        = 1'b0;
                    end else if (sync_edge[s] >= 0.0 && sample_time >= sync_edge[s] + 0.2 - sync_window) begin
                        deferred = 1'b1;
                    end
                end
                for (int l = 0; l < 8; l++)
                    lane_raw[8*s + l] = word[2*l + 1];
                #1.25;
                if (skip_cycles[s] > 0)
                    skip_cycles[s] = skip_cycles[s] - 1;
                else if (!clock_stopped[s])
                    adc_dclk[s] = 1'b1;
                #1.25;
                for (int l = 0; l < 8; l++)
                    lane_raw[8*s + l] = word[2*l];
                #1.25;
                adc_dclk[s] = 1'b0;
                #1.25;
                k++;
            end
        end
    end

    // timebase tick
    initial begin
        forever begin
            #(TICK_PERIOD - 100.0);
            tick_in = 1'b1;
            #100.0;
            tick_in = 1'b0;
        end
    end

    // device under test
    logic [3:0]         rb_sel = '0;
    logic               rb_we = 1'b0;
    logic [15:0]        rb_addr = '0;
    logic [31:0]        rb_wdata = '0;
    logic [3:0]         rb_ack;
    logic [4*32-1:0]    rb_rdata;
    logic [3:0]         rb_err;
    logic [4*32-1:0]    cap_word;
    logic               cap_valid;
    logic [63:0]        cap_ts;
    logic               fault;
    logic [3:0]         fault_slices;
    logic [63:0]        good_ts;
    logic [63:0]        launch_count;
    logic [63:0]        launch_marker_ts;
    logic [63:0]        launch_marker_count;
    logic               launch_marker_valid;
    logic [63:0]        clock_count;

    localparam logic [63:0] TS_PRESET = 64'h0000_0001_FFFF_F123;

    capture #(
        .TRAIN_DWELL (16)
    ) dut (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp),
        .adc_dclk            (adc_dclk),
        .adc_data            (adc_data),
        .tick_in             (tick_in),
        .adc_sync            (adc_sync),
        .ts_preset           (TS_PRESET[63:12]),
        .slice_reset_request (4'h0),
        .rb_sel              (rb_sel),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack),
        .rb_rdata            (rb_rdata),
        .rb_err              (rb_err),
        .cap_word            (cap_word),
        .cap_valid           (cap_valid),
        .cap_ts              (cap_ts),
        .fault               (fault),
        .fault_slices        (fault_slices),
        .realign             (),
        .good_ts             (good_ts),
        .slice_hold          (),
        .slice_aligned       (),
        .clock_count         (clock_count),
        .tick_pulse          (),
        .launch_count        (launch_count),
        .launch_marker_ts    (launch_marker_ts),
        .launch_marker_count (launch_marker_count),
        .launch_marker_valid (launch_marker_valid),
        .clk_slice           (),
        .rst_slice           ()
    );

    int errors = 0;

    task automatic bus(input bit write, input int slice, input logic [7:0] offset, input logic [31:0] data,
                       output logic [31:0] result);
        @(negedge clk_dsp);
        rb_sel        = '0;
        rb_sel[slice] = 1'b1;
        rb_we         = write;
        rb_addr       = {8'd0, offset};
        rb_wdata      = data;
        @(negedge clk_dsp);
        rb_sel = '0;
        while (!rb_ack[slice])
            @(negedge clk_dsp);
        result = rb_rdata[32*slice +: 32];
        if (rb_err[slice]) begin
            $display("error: bus error at slice %0d offset %h", slice, offset);
            errors++;
        end
    endtask

    task automatic write_register(input int slice, input logic [7:0] offset, input logic [31:0] data);
        logic [31:0] ignored;
        bus(1'b1, slice, offset, data, ignored);
    endtask

    task automatic read_register(input int slice, input logic [7:0] offset, output logic [31:0] data);
        bus(1'b0, slice, offset, 32'd0, data);
    endtask

    // stream checker: every lane in time order and numbered by its timestamp. Bad
    // samples are forgiven only if a fault follows and good_ts at the fault stops
    // short of them.
    longint checked_clocks = 0;
    longint code_offset = -1;
    int     stream_errors = 0;
    int     pending_errors = 0;
    longint pending_first_ts = -1;
    int     forgiven_errors = 0;
    longint first_valid_ts = -1;

    int          marker_word [4] = '{0, 0, 0, 0};
    int          check_slice;
    logic [15:0] check_word;
    longint      offset_now;
    bit          clock_bad;

    // outputs are sampled on the falling edge, away from the register updates
    always @(negedge clk_dsp) begin
        if (cap_valid) begin
            clock_bad = 1'b0;
            for (int i = 0; i < 8; i++) begin
                check_slice = i % 4;
                check_word  = cap_word[32*check_slice + 16*(i / 4) +: 16];
                offset_now  = (longint'(cap_ts) + i - longint'(check_word[13:0])) % 16384;
                if (code_offset < 0)
                    code_offset = offset_now;
                else if (offset_now != code_offset)
                    clock_bad = 1'b1;
                if (check_word[15] && i != check_slice + 4 * marker_word[check_slice])
                    clock_bad = 1'b1;
            end
            if (clock_bad) begin
                if (pending_errors == 0)
                    pending_first_ts = longint'(cap_ts);
                pending_errors++;
            end
            if (first_valid_ts < 0)
                first_valid_ts = cap_ts;
            checked_clocks++;
        end
    end

    bit uncalibrated = 1'b0;

    always @(posedge fault) begin
        if (pending_errors > 0) begin
            if (uncalibrated) begin
                $display("%0d bad clocks from ts %0d with SYNC not calibrated", pending_errors,
                         pending_first_ts);
                forgiven_errors += pending_errors;
            end else if (pending_first_ts <= longint'(good_ts)) begin
                $display("error: %0d bad clocks from ts %0d, good_ts %0d at the fault",
                         pending_errors, pending_first_ts, good_ts);
                stream_errors += pending_errors;
            end else begin
                $display("%0d bad clocks from ts %0d after good_ts %0d, excused by the fault",
                         pending_errors, pending_first_ts, good_ts);
                forgiven_errors += pending_errors;
            end
            pending_errors = 0;
        end
    end

    // the launch and the timestamp of its marker keep one relation while numbering holds
    longint launch_relation = 0;
    int     launch_pairs = 0;
    int     launch_pairs_before = 0;

    always @(launch_marker_ts) begin
        if (launch_marker_valid) begin
            #1;
            if (launch_pairs == 0)
                launch_relation = longint'(launch_marker_ts) - 8 * longint'(launch_marker_count);
            else if (longint'(launch_marker_ts) - 8 * longint'(launch_marker_count) != launch_relation) begin
                $display("error: launch %0d has marker timestamp %0d, relation %0d expected",
                         launch_marker_count, launch_marker_ts, launch_relation);
                errors++;
            end
            launch_pairs++;
        end
    end

    // STATUS calibrating must be set in exactly the clocks in which calibration holds the
    // side's slices out of the stream. A REALIGN write also sets leave, so its clock is skipped.
    bit   realign_leave = 1'b0;
    int   calibrating_clocks = 0;
    int   calibrating_errors = 0;

    always @(posedge clk_dsp)
        realign_leave <= dut.realign_next;

    always @(negedge clk_dsp) begin
        if (!rst_dsp && !realign_leave) begin
            for (int s = 0; s < 4; s++) begin
                if (dut.calibrating[s / 2] !== dut.leave[s]) begin
                    if (calibrating_errors < 4)
                        $display("error: side %0d calibrating %b while slice %0d leave is %b at %0t",
                                 s / 2, dut.calibrating[s / 2], s, dut.leave[s], $realtime);
                    calibrating_errors++;
                end
            end
        end
        if (dut.calibrating != 2'b00)
            calibrating_clocks++;
    end

    // probes of each slice, probe starts and delay moves on side 0, and slice 0 leaving
    // the stream
    int         probe_count [4] = '{0, 0, 0, 0};
    int         probe_starts = 0;
    int         tap_moves = 0;
    int         slice0_leaves = 0;
    logic [6:0] tap_last = '0;
    bit         probing_last = 1'b0;
    bit         probing;

    always @(negedge clk_dsp) begin
        if (!rst_dsp) begin
            for (int s = 0; s < 4; s++) begin
                if (dut.probe_done[s])
                    probe_count[s]++;
            end
            probing = dut.sync.sides[0].sequencer.phase == dut.sync.sides[0].sequencer.PROBE_CENTRE;
            if (probing && !probing_last)
                probe_starts++;
            probing_last = probing;
            if (dut.sync_tap[6:0] != tap_last)
                tap_moves++;
            tap_last = dut.sync_tap[6:0];
        end
    end

    always @(negedge dut.slice_running[0])
        slice0_leaves++;

    // fault latency
    real stop_time = -1.0;
    real fault_time = -1.0;

    always @(posedge fault)
        fault_time = $realtime;

    task automatic wait_valid(input real limit, input string what);
        real start;
        start = $realtime;
        while (!cap_valid && $realtime - start < limit)
            @(negedge clk_dsp);
        @(negedge clk_dsp);
        if (!cap_valid) begin
            $display("error: no aligned stream %s within %0.0f ns", what, limit);
            errors++;
        end
    endtask

    logic [31:0] value;
    logic [31:0] side_tap [2];
    bit          calibrate_case;
    bit          probe_case;

    // after a slip the slipped slices are probed and rejoin, and then stay in the stream
    // with side 0's SYNC delay parked for 60 us, with no further probe or fault
    localparam real QUIET_TIME = 60000.0;

    task automatic slip_and_rejoin(input bit [1:0] slipped, input logic [8:0] expected [2]);
        int          probes_before [2];
        int          probes_quiet [2];
        int          moves_quiet;
        int          starts_quiet;
        int          leaves_quiet;
        logic [31:0] sticky_quiet [2];
        logic [31:0] count_quiet [2];
        real         start;

        for (int s = 0; s < 2; s++) begin
            write_register(s, 8'h03, 32'h1FF);
            probes_before[s] = probe_count[s];
        end

        // a slip 2 us after a tick, once the tick's markers have passed
        @(posedge tick_in);
        #2000;
        for (int s = 0; s < 2; s++) begin
            if (slipped[s])
                skip_cycles[s] = 1;
        end

        // every slipped slice probed, then the stream back with no probe pending
        start = $realtime;
        while ((probe_count[0] == probes_before[0] && slipped[0]
                || probe_count[1] == probes_before[1] && slipped[1]
                || dut.needs_probe[1:0] != 2'b00 || !cap_valid)
               && $realtime - start < 12.0 * TICK_PERIOD)
            @(negedge clk_dsp);
        if (dut.needs_probe[1:0] != 2'b00 || !cap_valid) begin
            $display("error: slices %b not probed and rejoined within %0.0f ns", slipped,
                     12.0 * TICK_PERIOD);
            errors++;
        end
        $display("slices %b probed %0d and %0d times, rejoined %0.0f ns after the slip", slipped,
                 probe_count[0] - probes_before[0], probe_count[1] - probes_before[1], $realtime - start);

        for (int s = 0; s < 2; s++) begin
            read_register(s, 8'h03, sticky_quiet[s]);
            read_register(s, 8'h04, count_quiet[s]);
            probes_quiet[s] = probe_count[s];
            if (sticky_quiet[s][8:0] != expected[s]) begin
                $display("error: slice %0d fault causes %h after the probe, %h expected", s,
                         sticky_quiet[s], expected[s]);
                errors++;
            end
        end
        moves_quiet  = tap_moves;
        starts_quiet = probe_starts;
        leaves_quiet = slice0_leaves;
        fault_time   = -1.0;
        start        = $realtime;
        #(QUIET_TIME);

        if (probe_count[0] != probes_quiet[0] || probe_count[1] != probes_quiet[1]
            || probe_starts != starts_quiet) begin
            $display("error: %0d further probes of slice 0 and %0d of slice 1 after the rejoin, %0d started",
                     probe_count[0] - probes_quiet[0], probe_count[1] - probes_quiet[1],
                     probe_starts - starts_quiet);
            errors++;
        end
        if (tap_moves != moves_quiet || dut.sync_tap[6:0] != 7'd0) begin
            $display("error: side 0 SYNC delay moved %0d times after the rejoin, now at tap %0d",
                     tap_moves - moves_quiet, dut.sync_tap[6:0]);
            errors++;
        end
        if (slice0_leaves != leaves_quiet || fault_time >= 0.0) begin
            $display("error: slice 0 left the stream %0d times after the rejoin, last fault %0.0f ns into it",
                     slice0_leaves - leaves_quiet, fault_time < 0.0 ? 0.0 : fault_time - start);
            errors++;
        end
        for (int s = 0; s < 2; s++) begin
            read_register(s, 8'h03, value);
            if (value != sticky_quiet[s]) begin
                $display("error: slice %0d fault causes went from %h to %h after the rejoin", s,
                         sticky_quiet[s], value);
                errors++;
            end
            read_register(s, 8'h04, value);
            if (value != count_quiet[s]) begin
                $display("error: slice %0d fault count went from %0d to %0d after the rejoin", s,
                         count_quiet[s], value);
                errors++;
            end
        end
    endtask

    initial begin
        calibrate_case = $test$plusargs("calibrate");
        probe_case     = $test$plusargs("probe");
        if (calibrate_case) begin
            board_sync_delay = 5.1;
            uncalibrated     = 1'b1;
        end
        // slice 0 samples 0.25 ns after SYNC reaches it at tap 0 and 0.15 ns after it at
        // tap 4, so with a 0.02 ns window its marker is stable at tap 0 and one sample
        // later at tap 4
        if (probe_case) begin
            board_sync_delay = 5.05;
            sync_window      = 0.02;
        end
        #100;
        rst_dsp = 1'b0;

        // train every slice on the test pattern
        #10000;
        for (int s = 0; s < 4; s++)
            write_register(s, 8'h01, 32'h1);
        for (int s = 0; s < 4; s++) begin
            value = 0;
            while (!value[0] && !value[2]) begin
                #2000;
                read_register(s, 8'h02, value);
            end
            if (!value[0]) begin
                $display("error: slice %0d failed training, status %h", s, value);
                errors++;
            end
        end
        for (int s = 0; s < 4; s++) begin
            for (int l = 0; l < 8; l++) begin
                read_register(s, 8'h10 + 8'(l), value);
                $display("slice %0d lane %0d: tap %0d width %0d rotation %0d", s, l,
                         value[6:0], value[14:8], value[17:16]);
            end
        end

        if (probe_case) begin
            training_mode = '0;
            write_register(0, 8'h20, 32'h0002_0401);
            wait_valid(3.5 * TICK_PERIOD, "after SYNC enable");
            #(2.0 * TICK_PERIOD);

            // slice 0 alone, then slices 0 and 1 together. The late step of slice 1's
            // probe displaces slice 0 once more, so slice 0 is probed before and after it.
            slip_and_rejoin(2'b01, '{9'h048, 9'h000});
            slip_and_rejoin(2'b11, '{9'h048, 9'h108});
        end else if (!calibrate_case) begin
            // a 300 ns clock stop on slice 0 while its reader streams unaligned, so the
            // fifo runs down to one entry and then to none under a reader that keeps
            // reading
            #3000;
            clock_stopped[0] = 1'b1;
            #300;
            clock_stopped[0] = 1'b0;
            #12000;

            // normal data, SYNC on, alignment at the second launch
            training_mode = '0;
            write_register(0, 8'h20, 32'h0002_0401);
            wait_valid(3.5 * TICK_PERIOD, "after SYNC enable");
            if (first_valid_ts != longint'({TS_PRESET[63:12], 12'h000})) begin
                $display("error: first valid timestamp %h, expected %h", first_valid_ts,
                         {TS_PRESET[63:12], 12'h000});
                errors++;
            end
            #(2.0 * TICK_PERIOD);
            read_register(0, 8'h23, value);
            $display("alignment delay %0d clocks, valid %0d", value[15:0], value[31]);
            $display("good_ts %0d, cap_ts %0d", good_ts, cap_ts);
            if (good_ts == 0 || good_ts > cap_ts) begin
                $display("error: good_ts %0d outside the stream", good_ts);
                errors++;
            end
            for (int slice = 0; slice < 4; slice++) begin
                read_register(slice, 8'h07, value);
                if (value != 32'(int'(TICK_PERIOD / 5.0))) begin
                    $display("error: slice %0d tick interval %0d, expected %0d", slice, value,
                             int'(TICK_PERIOD / 5.0));
                    errors++;
                end
            end

            // a 300 ns clock stop on slice 1
            fault_time = -1.0;
            stop_time  = $realtime;
            clock_stopped[1] = 1'b1;
            #300;
            clock_stopped[1] = 1'b0;
            #12000;
            if (fault_time < 0.0 || fault_time - stop_time > 10000.0) begin
                $display("error: clock stop flagged after %0.0f ns", fault_time - stop_time);
                errors++;
            end else begin
                $display("clock stop flagged after %0.0f ns", fault_time - stop_time);
            end
            wait_valid(3.0 * TICK_PERIOD, "after the clock stop");
            read_register(1, 8'h03, value);
            $display("slice 1 fault causes %h", value);
            if (value[4:0] == 5'd0) begin
                $display("error: no fault cause recorded for slice 1");
                errors++;
            end
            #(2.0 * TICK_PERIOD);

            // one data clock cycle lost on slice 2, 2 us after a tick, once the tick's
            // markers have passed. The faults chapter allows 10 us.
            @(posedge tick_in);
            #2000;
            fault_time = -1.0;
            stop_time  = $realtime;
            skip_cycles[2] = 1;
            while (fault_time < 0.0 && $realtime - stop_time < 2.0 * TICK_PERIOD)
                @(negedge clk_dsp);
            if (fault_time < 0.0) begin
                $display("error: one-cycle slip not flagged");
                errors++;
            end else if (fault_time - stop_time > 10000.0) begin
                $display("error: one-cycle slip flagged after %0.0f ns", fault_time - stop_time);
                errors++;
            end
            wait_valid(12.0 * TICK_PERIOD, "after the slip");
            read_register(2, 8'h03, value);
            $display("slice 2 fault causes %h after a slip, flagged after %0.0f ns", value, fault_time - stop_time);
            if (!value[3] || !value[8]) begin
                $display("error: slip not recorded as a displaced marker confirmed by the SYNC probe");
                errors++;
            end
            #(2.0 * TICK_PERIOD);

            // a 2 us clock stop on slice 3
            fault_time = -1.0;
            stop_time  = $realtime;
            clock_stopped[3] = 1'b1;
            #2000;
            clock_stopped[3] = 1'b0;
            #10000;
            if (fault_time < 0.0 || fault_time - stop_time > 10000.0) begin
                $display("error: 2 us clock stop flagged after %0.0f ns", fault_time - stop_time);
                errors++;
            end else begin
                $display("2 us clock stop flagged after %0.0f ns", fault_time - stop_time);
            end
            wait_valid(3.0 * TICK_PERIOD, "after the 2 us clock stop");
            #(2.0 * TICK_PERIOD);

            // every REALIGN measures D afresh, so D and the joined FIFO levels come back
            // as they were, and the third round takes a margin 7 clocks larger
            begin
                logic [31:0] delay_before;
                logic [31:0] level_before [4];
                int          added;
                read_register(0, 8'h23, delay_before);
                for (int slice = 0; slice < 4; slice++)
                    read_register(slice, 8'h05, level_before[slice]);
                for (int round = 0; round < 3; round++) begin
                    added = round == 2 ? 7 : 0;
                    if (round == 2)
                        write_register(0, 8'h22, 32'd23);
                    write_register(0, 8'h01, 32'h4);
                    while (cap_valid)
                        @(negedge clk_dsp);
                    launch_pairs_before += launch_pairs;
                    launch_pairs = 0;
                    code_offset  = -1;
                    wait_valid(4.0 * TICK_PERIOD, "after a REALIGN");
                    #(2.0 * TICK_PERIOD);
                    read_register(0, 8'h23, value);
                    $display("alignment delay %0d clocks after REALIGN %0d", value[15:0], round + 1);
                    if (value != delay_before + 32'(added)) begin
                        $display("error: alignment delay %h after REALIGN %0d, %h expected", value, round + 1,
                                 delay_before + 32'(added));
                        errors++;
                    end
                    for (int slice = 0; slice < 4; slice++) begin
                        read_register(slice, 8'h05, value);
                        if (value[25:16] != level_before[slice][25:16] + 10'(added)) begin
                            $display("error: slice %0d joined at FIFO level %0d after REALIGN %0d, %0d expected",
                                     slice, value[25:16], round + 1, level_before[slice][25:16] + 10'(added));
                            errors++;
                        end
                    end
                end
                write_register(0, 8'h22, 32'd16);
            end
        end else begin
            // SYNC lands in slice 0's window, so its marker moves between ticks
            training_mode = '0;
            write_register(0, 8'h20, 32'h0002_0401);
            #(8.0 * TICK_PERIOD);

            // calibrate both sides
            write_register(0, 8'h01, 32'h2);
            write_register(2, 8'h01, 32'h2);
            value = 32'h200;
            while (value[9]) begin
                #(4.0 * TICK_PERIOD);
                read_register(0, 8'h02, value);
                if (!value[9])
                    read_register(2, 8'h02, value);
            end
            for (int side = 0; side < 2; side++) begin
                read_register(2 * side, 8'h21, side_tap[side]);
                read_register(2 * side, 8'h02, value);
                $display("side %0d parked at tap %0d, calibration failed %0d", side, side_tap[side], value[10]);
                if (value[10]) begin
                    $display("error: side %0d calibration failed", side);
                    errors++;
                end
            end

            // both converters of a side now mark the same sample, and side 0 one
            // sample after side 1, so slices 0 and 1 are placed one sample later
            if (side_tap[0] < 70 || side_tap[0] > 120 || side_tap[1] < 20 || side_tap[1] > 70) begin
                $display("error: parked taps %0d and %0d outside the widest stable windows",
                         side_tap[0], side_tap[1]);
                errors++;
            end
            write_register(0, 8'h00, 32'h0000_0100);
            write_register(1, 8'h00, 32'h0000_0100);
            marker_word   = '{1, 1, 0, 0};
            write_register(0, 8'h01, 32'h4);
            launch_pairs_before = launch_pairs;
            launch_pairs        = 0;
            // bad clocks before calibration come from the uncalibrated SYNC and are not counted
            @(negedge clk_dsp);
            $display("%0d bad clocks before calibration", stream_errors + pending_errors);
            uncalibrated   = 1'b0;
            code_offset    = -1;
            pending_errors = 0;
            stream_errors  = 0;
            fault_time     = -1.0;
            wait_valid(4.0 * TICK_PERIOD, "after calibration");
            stop_time = $realtime;
            #(10.0 * TICK_PERIOD);
            if (fault_time >= 0.0) begin
                $display("error: fault %0.0f ns into the calibrated run", fault_time - stop_time);
                errors++;
            end
            for (int slice = 0; slice < 4; slice++) begin
                read_register(slice, 8'h03, value);
                $display("slice %0d fault causes %h", slice, value);
            end
        end

        if (pending_errors > 0) begin
            $display("error: %0d bad clocks from ts %0d with no fault", pending_errors, pending_first_ts);
            errors++;
        end
        errors += stream_errors;
        if (calibrating_errors > 0) begin
            $display("error: calibrating status out of step with the slices' leave in %0d clocks", calibrating_errors);
            errors++;
        end
        if (calibrate_case && calibrating_clocks == 0) begin
            $display("error: calibrating never set");
            errors++;
        end
        if (launch_pairs < 5) begin
            $display("error: only %0d launch and marker pairs seen", launch_pairs);
            errors++;
        end
        $display("capture_tb: %0d aligned clocks checked, %0d excused after faults, %0d launch pairs, %0d errors",
                 checked_clocks, forgiven_errors, launch_pairs_before + launch_pairs, errors);
        if (checked_clocks < 1000) begin
            $display("error: too few aligned clocks");
            errors++;
        end
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

    initial begin
        #5_000_000;
        $fatal(1, "FAIL: time-out");
    end

endmodule
