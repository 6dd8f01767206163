`timescale 1ns / 1ps

module trigger_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [135:0] y_data = '0;
    logic         y_valid = 1'b0;
    logic [63:0]  y_ts = 64'h0000_0000_FFFF_F000;
    logic         y_flush = 1'b0;
    logic         rise_sample = 1'b0, fall_sample = 1'b0;
    logic [63:0]  clock_count = '0;
    logic         marker_valid = 1'b0;
    logic [63:0]  marker_ts = '0, marker_count = '0;
    logic         trig_accept = 1'b0;
    logic [63:0]  trig_arm_ts = '0;
    logic [63:0]  trig_accept_ts = '0;
    logic         trig_valid, trig_out;
    logic [63:0]  trig_ts;
    logic [2:0]   trig_source;

    logic         rb_we = 1'b0;
    logic [15:0]  rb_addr = '0;
    logic [31:0]  rb_wdata = '0;
    logic [2:0]   rb_sel = '0;
    logic [2:0]   rb_ack, rb_err;
    logic [31:0]  rb_rdata [3];

    trigger_block dut (
        .clk (clk), .rst (rst),
        .y_data (y_data), .y_valid (y_valid), .y_ts (y_ts), .y_flush (y_flush),
        .trig_rise_sample (rise_sample), .trig_fall_sample (fall_sample),
        .clock_count (clock_count), .launch_marker_valid (marker_valid),
        .launch_marker_ts (marker_ts), .launch_marker_count (marker_count),
        .trig_arm_ts (trig_arm_ts), .trig_accept (trig_accept), .trig_accept_ts (trig_accept_ts), .trig_retract (1'b0),
        .trig_valid (trig_valid), .trig_ts (trig_ts), .trig_source (trig_source), .trig_out (trig_out),
        .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .a_rb_sel (rb_sel[0]), .a_rb_ack (rb_ack[0]), .a_rb_rdata (rb_rdata[0]), .a_rb_err (rb_err[0]),
        .b_rb_sel (rb_sel[1]), .b_rb_ack (rb_ack[1]), .b_rb_rdata (rb_rdata[1]), .b_rb_err (rb_err[1]),
        .combiner_rb_sel (rb_sel[2]), .combiner_rb_ack (rb_ack[2]), .combiner_rb_rdata (rb_rdata[2]),
        .combiner_rb_err (rb_err[2])
    );

    always @(posedge clk)
        clock_count <= rst ? 64'd0 : clock_count + 64'd1;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors < 20)
            $display("FAIL %0t %s", $time, message);
    endtask

    // trigger output pin, eight clocks from the clock after each accepted trigger
    int   expected_out_timer = 0;
    logic expected_out = 1'b0;

    always @(posedge clk) begin
        if (!rst && trig_out !== expected_out)
            fail($sformatf("trig_out %b, expected %b", trig_out, expected_out));
        expected_out <= !rst && expected_out_timer != 0;
        if (rst)
            expected_out_timer <= 0;
        else if (trig_valid)
            expected_out_timer <= 8;
        else if (expected_out_timer != 0)
            expected_out_timer <= expected_out_timer - 1;
    end

    task automatic write_register(input int unit, input logic [15:0] address, input logic [31:0] data);
        @(negedge clk);
        rb_sel[unit] = 1'b1;
        rb_we        = 1'b1;
        rb_addr      = address;
        rb_wdata     = data;
        @(negedge clk);
        rb_sel = '0;
        rb_we  = 1'b0;
        while (!rb_ack[unit]) @(negedge clk);
        if (rb_err[unit])
            fail($sformatf("write unit %0d offset %h gave err", unit, address));
    endtask

    // trigger rules, one sample at a time
    int          mode [2], polarity [2], level [2], hysteresis [2], low [2], high [2];
    longint      width [2];
    int          shorter [2];
    logic        armed [2], previous_in [2], previous_known [2], sample_seen [2], previous_meet [2];
    logic        run_valid [2];
    longint      run_length [2];

    task automatic clear_model(input int unit);
        armed[unit]          = 1'b0;
        previous_known[unit] = 1'b0;
        sample_seen[unit]    = 1'b0;
        previous_meet[unit]  = 1'b0;
        run_valid[unit]      = 1'b0;
        run_length[unit]     = 0;
    endtask

    function automatic logic model_sample(input int unit, input int y);
        logic fire;
        logic in_window;
        logic meet;
        fire = 1'b0;
        case (mode[unit])
            1: begin
                if (polarity[unit] == 0) begin
                    if (armed[unit] && y >= level[unit]) begin
                        fire = 1'b1;
                        armed[unit] = 1'b0;
                    end else if (y < level[unit] - hysteresis[unit]) begin
                        armed[unit] = 1'b1;
                    end
                end else begin
                    if (armed[unit] && y <= level[unit]) begin
                        fire = 1'b1;
                        armed[unit] = 1'b0;
                    end else if (y > level[unit] + hysteresis[unit]) begin
                        armed[unit] = 1'b1;
                    end
                end
            end
            2: begin
                in_window = y >= low[unit] && y <= high[unit];
                if (previous_known[unit])
                    fire = polarity[unit] == 0 ? in_window && !previous_in[unit] : !in_window && previous_in[unit];
                previous_in[unit]    = in_window;
                previous_known[unit] = 1'b1;
            end
            3: begin
                meet = polarity[unit] == 0 ? y >= level[unit] : y <= level[unit];
                if (meet) begin
                    if (previous_meet[unit]) begin
                        run_length[unit]++;
                    end else begin
                        run_length[unit] = 1;
                        run_valid[unit]  = sample_seen[unit];
                    end
                    if (!shorter[unit] && run_valid[unit] && run_length[unit] == width[unit] + 1)
                        fire = 1'b1;
                end else if (previous_meet[unit]) begin
                    if (shorter[unit] && run_valid[unit] && run_length[unit] <= width[unit] - 1)
                        fire = 1'b1;
                end
                previous_meet[unit] = meet;
                sample_seen[unit]   = 1'b1;
            end
            default: ;
        endcase
        return fire;
    endfunction

    // icarus has no arrays of queues, so events go into fixed lists
    localparam int MAX_EVENTS = 8192;
    longint unsigned expected [2][MAX_EVENTS];
    longint unsigned observed [2][MAX_EVENTS];
    int              expected_count [2];
    int              observed_count [2];

    always @(posedge clk) begin
        if (!rst) begin
            if (dut.a_valid) begin
                observed[0][observed_count[0]] = dut.a_ts;
                observed_count[0] = observed_count[0] + 1;
            end
            if (dut.b_valid) begin
                observed[1][observed_count[1]] = dut.b_ts;
                observed_count[1] = observed_count[1] + 1;
            end
        end
    end

    int total_events = 0;
    longint widths [10] = '{0, 1, 3, 6, 7, 8, 9, 15, 24, 60};

    task automatic forget_events;
        for (int unit = 0; unit < 2; unit++) begin
            expected_count[unit] = 0;
            observed_count[unit] = 0;
        end
    endtask

    // one clock of eight samples
    int level_class = 0;
    int class_left = 0;

    task automatic send_clock(input int centre, input int spread, input logic valid, input logic flush);
        int samples [8];
        for (int lane = 0; lane < 8; lane++) begin
            if (class_left == 0) begin
                level_class = $urandom_range(0, 2);
                class_left  = $urandom_range(1, 24);
            end
            class_left--;
            samples[lane] = centre + (level_class - 1) * spread + $signed($urandom_range(0, 2 * spread)) - spread;
            if ($urandom_range(0, 40) == 0)
                samples[lane] = $urandom_range(0, 1) ? 65535 : -65536;
            if (samples[lane] > 65535)
                samples[lane] = 65535;
            if (samples[lane] < -65536)
                samples[lane] = -65536;
        end
        @(negedge clk);
        y_ts    = y_ts + 64'd8;
        y_valid = valid;
        y_flush = flush;
        for (int lane = 0; lane < 8; lane++)
            y_data[17 * lane +: 17] = 17'(samples[lane]);
        for (int unit = 0; unit < 2; unit++) begin
            logic reported;
            reported = 1'b0;
            if (!valid)
                clear_model(unit);
            if (valid) begin
                for (int lane = 0; lane < 8; lane++) begin
                    if (model_sample(unit, samples[lane]) && !reported) begin
                        expected[unit][expected_count[unit]] = y_ts + 64'(lane);
                        expected_count[unit] = expected_count[unit] + 1;
                        reported = 1'b1;
                    end
                end
            end
            // the samples of the flush clock end the segment before
            if (flush)
                clear_model(unit);
        end
    endtask

    task automatic quiet(input int clocks);
        repeat (clocks) begin
            @(negedge clk);
            y_valid = 1'b0;
            y_flush = 1'b0;
            y_ts    = y_ts + 64'd8;
        end
    endtask

    task automatic configure(input int unit, input int new_mode, input int new_polarity, input int new_level,
                             input int new_hysteresis, input int new_low, input int new_high,
                             input longint new_width, input int new_shorter);
        mode[unit]       = new_mode;
        polarity[unit]   = new_polarity;
        level[unit]      = new_level;
        hysteresis[unit] = new_hysteresis;
        low[unit]        = new_low;
        high[unit]       = new_high;
        width[unit]      = new_width;
        shorter[unit]    = new_shorter;
        write_register(unit, 16'h0, 32'(new_mode));
        write_register(unit, 16'h1, 32'(new_polarity));
        write_register(unit, 16'h2, 32'(new_level));
        write_register(unit, 16'h3, 32'(new_hysteresis));
        write_register(unit, 16'h4, 32'(new_low));
        write_register(unit, 16'h5, 32'(new_high));
        write_register(unit, 16'h6, 32'(new_width));
        write_register(unit, 16'h7, 32'(new_shorter));
        clear_model(unit);
    endtask

    task automatic compare_events(input string label);
        quiet(12);
        for (int unit = 0; unit < 2; unit++) begin
            if (expected_count[unit] != observed_count[unit])
                fail($sformatf("%s unit %0d: %0d events, expected %0d", label, unit,
                               observed_count[unit], expected_count[unit]));
            for (int i = 0; i < expected_count[unit] && i < observed_count[unit]; i++) begin
                if (expected[unit][i] != observed[unit][i]) begin
                    fail($sformatf("%s unit %0d event %0d at %0d, expected %0d", label, unit, i,
                                   observed[unit][i], expected[unit][i]));
                    break;
                end
            end
            total_events += expected_count[unit];
        end
        forget_events();
    endtask


    task automatic run_stream(input int centre, input int spread, input int clocks);
        for (int i = 0; i < clocks; i++) begin
            logic valid;
            logic flush;
            valid = $urandom_range(0, 60) != 0;
            flush = $urandom_range(0, 80) == 0;
            send_clock(centre, spread, valid, flush);
        end
    endtask

    // whole clocks on one side of the level, so nearly every run starts on lane 0 and
    // fills clocks (a sample can still land on the level or at a range end)
    task automatic run_whole_clocks(input int level_at, input int clocks);
        int meeting_clocks;
        meeting_clocks = 0;
        for (int i = 0; i < clocks; i++) begin
            logic valid;
            logic flush;
            valid = $urandom_range(0, 40) != 0;
            flush = $urandom_range(0, 60) == 0;
            if (meeting_clocks == 0 && $urandom_range(0, 2) == 0)
                meeting_clocks = $urandom_range(1, 5);
            class_left  = 8;
            level_class = meeting_clocks != 0 ? 2 : 0;
            send_clock(level_at, 100, valid, flush);
            if (meeting_clocks != 0)
                meeting_clocks--;
        end
    endtask

    // combiner checks
    longint unsigned triggers [$];
    logic [2:0]      sources [$];

    always @(posedge clk) begin
        if (!rst && trig_valid) begin
            triggers.push_back(trig_ts);
            sources.push_back(trig_source);
        end
    end

    task automatic pulse_ext(input logic rise, input logic fall);
        @(negedge clk);
        rise_sample = rise;
        fall_sample = fall;
        @(negedge clk);
        rise_sample = 1'b1;
        fall_sample = 1'b1;
        repeat (6) @(negedge clk);
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        repeat (6) @(negedge clk);
    endtask

    // external edges across a REALIGN, each judged by the reference on its own clock
    logic            edge_check = 1'b0;
    longint          edge_offset = 0;
    longint unsigned edge_expected [$];
    int              edges_old = 0, edges_dropped = 0, edges_new = 0;
    logic            reference_valid_last = 1'b0;
    logic [63:0]     reference_ts_last = '0, reference_count_last = '0, clock_last = '0;
    logic [63:0]     old_marker_ts = '0;

    always @(posedge clk) begin
        if (edge_check && dut.external.found) begin
            if (!reference_valid_last)
                edges_dropped++;
            else begin
                edge_expected.push_back(reference_ts_last + 64'd8 * (clock_last - reference_count_last)
                                        + (dut.external.half ? 64'd4 : 64'd0) + 64'(edge_offset));
                if (reference_ts_last == old_marker_ts)
                    edges_old++;
                else
                    edges_new++;
            end
        end
        reference_valid_last <= marker_valid;
        reference_ts_last    <= marker_ts;
        reference_count_last <= marker_count;
        clock_last           <= clock_count;
    end

    // Edges are raised at the given clocks from the REALIGN (clock 0, the first without
    // the reference), high two clocks each, so each edge's own clock is two later. The
    // new numbering's first marker is numbered at clock start.
    int raise [$];

    task automatic realign_edges(input int half_at, input int start, input logic [63:0] preset,
                                 input logic scramble);
        int last;
        last = raise[raise.size() - 1];
        old_marker_ts = marker_ts;
        edges_old     = 0;
        edges_dropped = 0;
        edges_new     = 0;
        edge_expected.delete();
        triggers.delete();
        edge_check = 1'b1;
        for (int clock = raise[0]; clock <= last + 4; clock++) begin
            @(negedge clk);
            if (clock == 0)
                marker_valid = 1'b0;
            if (scramble && clock > 0 && clock < start) begin
                marker_ts    = {$urandom, $urandom};
                marker_count = {$urandom, $urandom};
            end
            if (clock == start) begin
                marker_ts    = preset;
                marker_count = clock_count - 64'd25;
                marker_valid = 1'b1;
            end
            rise_sample = 1'b0;
            fall_sample = 1'b0;
            foreach (raise[i]) begin
                if (clock == raise[i] || clock == raise[i] + 1) begin
                    rise_sample = clock != half_at;
                    fall_sample = 1'b1;
                end
            end
        end
        quiet(dut.external.DELAY + 10);
        edge_check = 1'b0;
    endtask

    task automatic compare_realign(input string label, input int old_count, input int dropped_count,
                                   input int new_count);
        if (edges_old != old_count || edges_dropped != dropped_count || edges_new != new_count)
            fail($sformatf("%s: edges %0d old, %0d dropped, %0d new, planned %0d, %0d, %0d", label,
                           edges_old, edges_dropped, edges_new, old_count, dropped_count, new_count));
        if (triggers.size() != edge_expected.size())
            fail($sformatf("%s: %0d external triggers, expected %0d", label, triggers.size(),
                           edge_expected.size()));
        for (int i = 0; i < triggers.size() && i < edge_expected.size(); i++)
            if (triggers[i] != edge_expected[i])
                fail($sformatf("%s: external trigger %0d at %0h, expected %0h", label, i, triggers[i],
                               edge_expected[i]));
    endtask

    // a REALIGN: the reference is withdrawn until the first marker of the new numbering
    task automatic restart_numbering(input logic [63:0] preset);
        quiet(12);
        @(negedge clk);
        marker_valid = 1'b0;
        y_flush      = 1'b1;
        @(negedge clk);
        y_flush = 1'b0;
        repeat (40) @(negedge clk);
        y_ts         = preset - 64'd8;
        marker_ts    = preset;
        marker_count = clock_count;
        marker_valid = 1'b1;
        quiet(20);
        clear_model(0);
        clear_model(1);
    endtask

    initial begin
        clear_model(0);
        clear_model(1);
        forget_events();
        repeat (4) @(negedge clk);
        rst = 1'b0;
        quiet(4);

        // edge, both polarities, with and without hysteresis
        configure(0, 1, 0, 100, 20, 0, 0, 0, 0);
        configure(1, 1, 1, -300, 0, 0, 0, 0, 0);
        run_stream(100, 40, 1500);
        compare_events("edge");
        configure(0, 1, 1, 100, 35, 0, 0, 0, 0);
        configure(1, 1, 0, -300, 0, 0, 0, 0, 0);
        run_stream(-300, 30, 1500);
        compare_events("edge polarity");

        // window enter and leave
        configure(0, 2, 0, 0, 0, -50, 50, 0, 0);
        configure(1, 2, 1, 0, 0, 20, 20, 0, 0);
        run_stream(0, 60, 1500);
        compare_events("window");

        // pulse width, several widths around the eight-lane clock
        for (int w = 0; w < 10; w++) begin
            configure(0, 3, w % 2, 500, 0, 0, 0, widths[w], 0);
            configure(1, 3, (w + 1) % 2, 500, 0, 0, 0, widths[w], 1);
            run_stream(500, 30, 1200);
            compare_events($sformatf("pulse width %0d", widths[w]));
        end

        // runs of whole clocks from lane 0, widths on either side of one and two clocks
        for (int w = 0; w < 8; w++) begin
            longint whole_widths [8] = '{7, 8, 9, 15, 16, 17, 23, 24};
            configure(0, 3, 0, 500, 0, 0, 0, whole_widths[w], 0);
            configure(1, 3, 0, 500, 0, 0, 0, whole_widths[w], 1);
            run_whole_clocks(500, 800);
            compare_events($sformatf("whole-clock runs, width %0d", whole_widths[w]));
        end

        // saturated extremes of the sample range
        configure(0, 1, 0, 65535, 0, 0, 0, 0, 0);
        configure(1, 2, 0, 0, 0, -65536, -65530, 0, 0);
        run_stream(65000, 800, 800);
        compare_events("range ends");

        // combiner: a or b takes the earlier, a on a tie. Triggers come only while a
        // numbering runs, so the reference is numbered from here on.
        marker_valid = 1'b1;
        configure(0, 1, 0, 100, 20, 0, 0, 0, 0);
        configure(1, 1, 0, 100, 20, 0, 0, 0, 0);
        write_register(2, 16'h0, 32'd3);
        triggers.delete();
        forget_events();
        run_stream(100, 40, 300);
        quiet(12);
        if (triggers.size() != observed_count[0])
            fail($sformatf("a or b gave %0d triggers for %0d events", triggers.size(), observed_count[0]));
        foreach (triggers[i])
            if (i < observed_count[0] && triggers[i] != observed[0][i])
                fail("a or b did not take a on a tie");
        forget_events();

        // b after a: a b event qualifies when an a event lies at or after the
        // arming timestamp and strictly before the b event
        configure(0, 1, 0, 100, 20, 0, 0, 0, 0);
        configure(1, 1, 1, 100, 20, 0, 0, 0, 0);
        write_register(2, 16'h0, 32'd4);
        trig_arm_ts = y_ts + 64'd8 * 150 + 64'd3;
        triggers.delete();
        sources.delete();
        run_stream(100, 40, 400);
        quiet(12);
        begin
            int count;
            count = 0;
            for (int i = 0; i < observed_count[1]; i++) begin
                logic found;
                found = 1'b0;
                for (int j = 0; j < observed_count[0]; j++)
                    if (observed[0][j] >= trig_arm_ts && observed[0][j] < observed[1][i])
                        found = 1'b1;
                if (found)
                    count++;
            end
            if (count < 5 || triggers.size() != count)
                fail($sformatf("b after a gave %0d triggers, expected %0d", triggers.size(), count));
            foreach (sources[i])
                if (sources[i] != 3'd4) fail("b after a source code");
        end
        forget_events();

        // holdoff after an accepted trigger; the triggers issued before the
        // acceptance reaches the combiner are not held off
        write_register(2, 16'h0, 32'd1);
        write_register(2, 16'h1, 32'd2000);
        triggers.delete();
        begin
            int before_holdoff;
            int kept;
            fork
                run_stream(100, 40, 1000);
                begin
                    wait (trig_valid);
                    @(negedge clk);
                    trig_accept    = 1'b1;
                    trig_accept_ts = trig_ts;
                    @(negedge clk);
                    trig_accept    = 1'b0;
                    @(negedge clk);
                    before_holdoff = triggers.size();
                end
            join
            quiet(12);
            for (int i = before_holdoff; i < triggers.size(); i++)
                if (triggers[i] < triggers[0] + 2000)
                    fail($sformatf("trigger %0d inside holdoff", triggers[i]));
            kept = before_holdoff;
            for (int i = 0; i < observed_count[0]; i++)
                if (observed[0][i] >= triggers[0] + 2000)
                    kept++;
            if (triggers.size() != kept || kept < 3)
                fail($sformatf("holdoff kept %0d triggers, expected %0d", triggers.size(), kept));
        end
        forget_events();
        write_register(2, 16'h1, 32'd0);
        @(negedge clk);
        trig_accept    = 1'b1;
        trig_accept_ts = 64'd0;
        @(negedge clk);
        trig_accept = 1'b0;

        // software trigger stamped with the current clock
        write_register(2, 16'h0, 32'd0);
        triggers.delete();
        sources.delete();
        write_register(2, 16'h2, 32'd1);
        quiet(4);
        if (triggers.size() != 1 || sources[0] != 3'd0 || triggers[0] % 8 != 0)
            fail("software trigger");

        // external trigger numbered from the launch and its marker
        write_register(2, 16'h0, 32'd5);
        write_register(2, 16'h3, 32'hFFFF_FFF0);
        @(negedge clk);
        marker_count = 64'd50;
        marker_ts    = 64'h0000_0001_0000_0000;
        marker_valid = 1'b1;
        triggers.delete();
        begin
            longint unsigned edge_clock [2];
            fork
                pulse_ext(1'b1, 1'b1);
                begin
                    wait (dut.external.found);
                    @(negedge clk);
                    edge_clock[0] = clock_count - 64'd1;
                end
            join
            @(negedge clk);
            fork
                pulse_ext(1'b0, 1'b1);
                begin
                    @(posedge clk);
                    wait (dut.external.found);
                    @(negedge clk);
                    edge_clock[1] = clock_count - 64'd1;
                end
            join
            quiet(dut.external.DELAY + 6);
            if (triggers.size() != 2)
                fail($sformatf("%0d external triggers, expected 2", triggers.size()));
            else begin
                for (int i = 0; i < 2; i++) begin
                    longint unsigned expect_ts;
                    expect_ts = 64'h0000_0001_0000_0000 + 8 * (edge_clock[i] - 50) + 4 * i - 16;
                    if (triggers[i] != expect_ts)
                        fail($sformatf("external trigger %0d at %0h, expected %0h", i, triggers[i], expect_ts));
                end
            end
        end

        // a restart of the numbering at a lower timestamp: the holdoff and the arming
        // timestamp of the old numbering no longer apply
        write_register(2, 16'h0, 32'd1);
        write_register(2, 16'h1, 32'd0);
        configure(0, 1, 0, 100, 20, 0, 0, 0, 0);
        configure(1, 1, 1, 100, 20, 0, 0, 0, 0);
        run_stream(100, 40, 200);
        quiet(12);
        @(negedge clk);
        trig_accept    = 1'b1;
        trig_accept_ts = y_ts;
        @(negedge clk);
        trig_accept = 1'b0;
        restart_numbering(64'h0000_0000_0000_1000);
        triggers.delete();
        forget_events();
        run_stream(100, 40, 300);
        quiet(12);
        if (observed_count[0] < 3 || triggers.size() != observed_count[0])
            fail($sformatf("after a restart unit a gave %0d triggers for %0d events", triggers.size(),
                           observed_count[0]));
        write_register(2, 16'h0, 32'd0);
        triggers.delete();
        write_register(2, 16'h2, 32'd1);
        quiet(4);
        if (triggers.size() != 1)
            fail("software trigger after a restart");

        // b after a, armed in the old numbering, then armed again in the new one
        write_register(2, 16'h0, 32'd4);
        trig_arm_ts = y_ts + 64'd8 * 20;
        run_stream(100, 40, 300);
        restart_numbering(64'h0000_0000_0000_2000);
        triggers.delete();
        forget_events();
        begin
            longint unsigned numbering_start;
            longint unsigned arm_start;
            int              rearmed_b;
            int              count;
            numbering_start = y_ts;
            run_stream(100, 40, 300);
            quiet(12);
            rearmed_b   = observed_count[1];
            trig_arm_ts = y_ts + 64'd8 * 150 + 64'd3;
            arm_start   = trig_arm_ts;
            quiet(4);
            run_stream(100, 40, 400);
            quiet(12);
            count = 0;
            for (int i = 0; i < observed_count[1]; i++) begin
                logic found;
                found = 1'b0;
                for (int j = 0; j < observed_count[0]; j++)
                    if (observed[0][j] >= (i < rearmed_b ? numbering_start : arm_start)
                            && observed[0][j] < observed[1][i])
                        found = 1'b1;
                if (found)
                    count++;
            end
            if (count < 5 || triggers.size() != count)
                fail($sformatf("b after a across a restart gave %0d triggers, expected %0d",
                               triggers.size(), count));
        end
        forget_events();

        // External edges across a REALIGN. Edges seen while the old reference holds keep
        // its numbering, also when they leave the delay line after the new numbering's
        // first marker (start 40) or while the reference is withdrawn (start 100). Edges
        // between the REALIGN and that marker are dropped.
        write_register(2, 16'h0, 32'd5);
        write_register(2, 16'h1, 32'd0);
        write_register(2, 16'h3, 32'hFFFF_FF38);
        edge_offset = -200;
        @(negedge clk);
        marker_ts    = 64'h0000_0002_0000_0000;
        marker_count = clock_count - 64'd300;
        marker_valid = 1'b1;
        quiet(8);
        raise = '{-72, -64, -41, -20, -11, -7, -3, 4, 15, 30, 37, 44, 52, 80, 130};
        realign_edges(-11, 40, 64'h0000_0000_0000_3000, 1'b0);
        compare_realign("edges with the new marker inside the line", 7, 4, 4);
        quiet(8);
        raise = '{-66, -50, -30, -9, -5, -2, 3, 50, 94, 98, 104, 160};
        realign_edges(-30, 100, 64'h0000_0000_0001_7000, 1'b1);
        compare_realign("edges with the new marker after the line", 5, 4, 3);

        if (total_events < 500)
            fail($sformatf("only %0d events compared", total_events));
        if (errors == 0)
            $display("PASS trigger_tb, %0d events compared", total_events);
        else
            $display("FAIL trigger_tb, %0d errors", errors);
        $finish;
    end

endmodule
