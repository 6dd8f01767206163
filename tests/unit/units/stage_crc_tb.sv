`timescale 1ns / 1ps

module stage_crc_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [127:0] cap_word = '0, lut_code = '0;
    logic [135:0] y_data = '0;
    logic         cap_valid = 1'b0, y_valid = 1'b0;
    logic [3:0]   lut_valid = '0;
    logic [63:0]  cap_ts = '0, lut_ts = '0, y_ts = '0;
    logic         out_valid = 1'b0, crc_mem_valid = 1'b0;
    logic [15:0]  out_data = '0;
    logic [31:0]  crc_mem_word = '0;
    logic [63:0]  out_index = '0, crc_mem_first_index = '0;
    logic [3:0]   ratio_log2 = 4'd3;

    logic         rb_sel = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
    logic [15:0]  rb_addr = '0;
    logic [31:0]  rb_wdata = '0, rb_rdata;

    stage_crcs dut (
        .clk (clk), .rst (rst),
        .cap_word (cap_word), .cap_valid (cap_valid), .cap_ts (cap_ts),
        .lut_code (lut_code), .lut_valid (lut_valid), .lut_ts (lut_ts),
        .y_data (y_data), .y_valid (y_valid), .y_ts (y_ts),
        .out_valid (out_valid), .out_data (out_data), .out_index (out_index), .ratio_log2 (ratio_log2),
        .crc_mem_valid (crc_mem_valid), .crc_mem_word (crc_mem_word),
        .crc_mem_first_index (crc_mem_first_index),
        .rb_sel (rb_sel), .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .rb_ack (rb_ack), .rb_rdata (rb_rdata), .rb_err (rb_err)
    );

    int errors = 0;

    // cases listed in stage_crc_misses.txt report their errors as misses
    int listed [16];
    int listed_count = 0;
    int case_listed = 0;
    int case_misses = 0;
    int misses = 0;

    task automatic fail(input string message);
        if (case_listed) begin
            case_misses++;
            if (case_misses <= 4)
                $display("MISS %0t %s", $time, message);
            return;
        end
        errors++;
        if (errors <= 40)
            $display("FAIL %0t %s", $time, message);
    endtask

    task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                       output logic [31:0] read_data);
        @(negedge clk);
        rb_sel   = 1'b1;
        rb_we    = write;
        rb_addr  = address;
        rb_wdata = data;
        @(negedge clk);
        rb_sel = 1'b0;
        while (!rb_ack) @(negedge clk);
        read_data = rb_rdata;
        if (rb_err)
            fail($sformatf("bus error at %h", address));
    endtask

    // stimulus hash, the same as in stage_crc_vectors.py
    function automatic logic [31:0] mix(input int number, input int clock, input int key);
        logic [31:0] value;
        value = 32'(number << 24) + 32'(clock << 5) + 32'(key);
        value = value * 32'h9E3779B1;
        value = value ^ (value >> 15);
        value = value * 32'h85EBCA77;
        return value ^ (value >> 13);
    endfunction

    function automatic logic kept(input int number, input int clock, input int key, input int gap);
        return gap == 0 || mix(number, clock, key) % gap != 0;
    endfunction

    // expected windows from the model
    localparam int MAX_WINDOWS = 1024;
    logic [31:0]     expected [5][MAX_WINDOWS];
    logic [63:0]     expected_first [3][MAX_WINDOWS];
    int              expected_count [5];
    int              case_number;
    logic [63:0]     base, start;
    logic [31:0]     period, gap, clocks, ratio;
    logic [31:0]     lengths [5];
    int              final_count [5];

    // writes and a change of R while the stream runs
    localparam int MAX_EVENTS = 16;
    localparam int IN_FLIGHT = 4;
    localparam int QUIET = 31;
    int              event_count;
    int              write_clock [MAX_EVENTS];
    logic [15:0]     write_address [MAX_EVENTS];
    logic [31:0]     write_value [MAX_EVENTS];
    int              change_clock;
    logic [31:0]     new_ratio;

    // lengths of the full-rate stages at each arm
    int              arm_count;
    int              arm_clock [MAX_EVENTS + 1];
    logic [31:0]     arm_length [MAX_EVENTS + 1][3];
    logic [31:0]     written [3];
    int              now_clock;

    // every result as its window count steps
    logic        checking = 1'b0;
    logic [15:0] seen [5];
    int          closed [5];
    logic [15:0] count_now [5];
    logic [31:0] result_now [5];

    assign count_now[0]  = dut.capture_stage.windows;
    assign count_now[1]  = dut.lookup_stage.windows;
    assign count_now[2]  = dut.correction_stage.windows;
    assign count_now[3]  = dut.cascade_stage.windows;
    assign count_now[4]  = dut.memory_stage.windows;
    assign result_now[0] = dut.capture_stage.result;
    assign result_now[1] = dut.lookup_stage.result;
    assign result_now[2] = dut.correction_stage.result;
    assign result_now[3] = dut.cascade_stage.result;
    assign result_now[4] = dut.memory_stage.result;

    // Clock of the last sample of a full-rate window, from its first timestamp and the
    // length taken at the last arm before it
    function automatic int last_clock(input int stage, input logic [63:0] first);
        int clock;
        int left;
        int arm;
        clock = int'((first - base) >> 3);
        arm = 0;
        for (int index = 1; index < arm_count; index++)
            if (arm_clock[index] <= clock)
                arm = index;
        left = (arm_length[arm][stage] == 32'd0 ? 1 : int'(arm_length[arm][stage])) - (8 - int'(first[2:0]));
        while (left > 0 && clock < int'(clocks)) begin
            clock++;
            if (clock < int'(clocks) && kept(case_number, clock, 16, gap))
                left -= 8;
        end
        return clock;
    endfunction

    // A full-rate RESULT and window count change 8 to 15 clocks after the clock in which
    // the window's last sample is at the unit's input (register chapter, Stage CRCs).
    // The new value is seen here in the clock before the one that holds it.
    task automatic check_delay(input int stage);
        int delay;
        delay = now_clock + 1 - last_clock(stage, expected_first[stage][closed[stage]]);
        if (delay < 8 || delay > 15)
            fail($sformatf("case %0d %s stage window %0d result %0d clocks after its last sample, not 8 to 15",
                           case_number, stage_name(stage), closed[stage] + 1, delay));
    endtask

    always @(posedge clk) begin
        #1;
        if (checking) begin
            for (int stage = 0; stage < 5; stage++) begin
                if (count_now[stage] == 16'd0) begin
                    seen[stage] = 16'd0;
                end else if (count_now[stage] != seen[stage]) begin
                    if (count_now[stage] != seen[stage] + 16'd1)
                        fail($sformatf("case %0d stage %0d count jumped from %0d to %0d", case_number, stage,
                                       seen[stage], count_now[stage]));
                    else if (closed[stage] >= expected_count[stage])
                        fail($sformatf("case %0d stage %0d closed window %0d, the model has %0d", case_number,
                                       stage, closed[stage] + 1, expected_count[stage]));
                    else if (result_now[stage] != expected[stage][closed[stage]])
                        fail($sformatf("case %0d stage %0d window %0d crc %h, expected %h", case_number, stage,
                                       closed[stage] + 1, result_now[stage], expected[stage][closed[stage]]));
                    else if (stage < 3)
                        check_delay(stage);
                    seen[stage] = count_now[stage];
                    closed[stage]++;
                end
            end
        end
    end

    task automatic drive(input int clock);
        logic [63:0] ts;
        logic        valid;
        logic [31:0] formed;
        logic        flushing;
        ts    = base + 64'(8 * clock);

        // old outputs still arrive for a few clocks after a change of R, then the new segment follows
        formed   = ratio;
        flushing = 1'b0;
        ratio_log2 = 4'(ratio);
        if (change_clock >= 0 && clock >= change_clock) begin
            ratio_log2 = 4'(new_ratio);
            flushing   = clock >= change_clock + IN_FLIGHT && clock < change_clock + QUIET;
            if (clock >= change_clock + QUIET)
                formed = new_ratio;
        end

        valid = clock >= 0 && kept(case_number, clock, 16, gap);
        cap_valid = valid;
        lut_valid = {4{valid}};
        y_valid   = valid;
        cap_ts    = ts;
        lut_ts    = ts;
        y_ts      = ts;
        for (int slice = 0; slice < 4; slice++) begin
            cap_word[32 * slice +: 32] = mix(case_number, clock, slice);
            lut_code[32 * slice +: 32] = mix(case_number, clock, 4 + slice);
        end
        for (int lane = 0; lane < 8; lane++)
            y_data[17 * lane +: 17] = 17'(mix(case_number, clock, 8 + lane));
        out_index = ts >> formed;
        out_data  = 16'(mix(case_number, clock, 18));
        out_valid = clock >= 0 && !flushing && ts % (64'd1 << formed) == 0 && kept(case_number, clock, 17, gap);
        crc_mem_first_index = ts >> formed;
        crc_mem_word        = mix(case_number, clock, 20);
        crc_mem_valid       = clock >= 0 && !flushing && ts % (64'd1 << formed) == 0 && !out_index[0]
                           && kept(case_number, clock, 19, gap);
    endtask

    function automatic string stage_name(input int stage);
        string names [5] = '{"capture", "lookup", "correction", "cascade", "memory"};
        return names[stage];
    endfunction

    logic [31:0] read_data;
    string       vectors;
    int          file;
    int          cases_run = 0;
    int          windows_checked = 0;

    // A write is put on the bus two clocks ahead, so that its acknowledge comes in the
    // clock of the sample that the vectors name.
    task automatic run_stream();
        int next_write;
        next_write = 0;
        for (int clock = -7; clock < int'(clocks) + 30; clock++) begin
            @(negedge clk);
            drive(clock);
            now_clock = clock;
            if (clock >= int'(clocks)) begin
                cap_valid     = 1'b0;
                lut_valid     = '0;
                y_valid       = 1'b0;
                out_valid     = 1'b0;
                crc_mem_valid = 1'b0;
            end
            if (next_write > 0 && write_clock[next_write - 1] == clock && !rb_ack)
                fail($sformatf("case %0d write at clock %0d has no acknowledge in its clock", case_number, clock));
            rb_sel = 1'b0;
            if (next_write < event_count && write_clock[next_write] == clock + 2) begin
                rb_sel   = 1'b1;
                rb_we    = 1'b1;
                rb_addr  = write_address[next_write];
                rb_wdata = write_value[next_write];
                next_write++;
            end
        end
        if (next_write != event_count)
            fail($sformatf("case %0d made %0d of %0d writes", case_number, next_write, event_count));
    endtask

    task automatic run_file(input string name);
        string       word;
        int          stage_read;
        int          count_read;
        int          final_read;
        logic [31:0] crc_read;
        logic [63:0] first;
        int          clock_read;
        logic [31:0] address_read;
        logic [31:0] value_read;
        file = $fopen(name, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", name));
            return;
        end

        void'($fgets(word, file));
        while ($fscanf(file, "%s", word) == 1 && word == "case") begin
            if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", case_number, base, start, period, lengths[0],
                        lengths[1], lengths[2], lengths[3], lengths[4], ratio, gap, clocks) != 12)
                $fatal(1, "unparsed case line in %s", name);
            if ($fscanf(file, "%s %h", word, count_read) != 2 || word != "events")
                $fatal(1, "unparsed events line in %s", name);
            event_count  = 0;
            change_clock = -1;
            for (int index = 0; index < count_read; index++) begin
                if ($fscanf(file, "%s", word) != 1)
                    $fatal(1, "unparsed event in %s", name);
                if (word == "write" && event_count < MAX_EVENTS
                    && $fscanf(file, "%h %h %h", clock_read, address_read, value_read) == 3) begin
                    write_clock[event_count]   = clock_read;
                    write_address[event_count] = 16'(address_read);
                    write_value[event_count]   = value_read;
                    event_count++;
                end else if (word == "ratio" && $fscanf(file, "%h %h", clock_read, value_read) == 2) begin
                    change_clock = clock_read;
                    new_ratio    = value_read;
                end else begin
                    $fatal(1, "unparsed event %s in %s", word, name);
                end
            end
            for (int index = 0; index < 5; index++) begin
                if ($fscanf(file, "%s %h %h %h", word, stage_read, count_read, final_read) != 4 || word != "stage"
                    || stage_read != index || count_read > MAX_WINDOWS)
                    $fatal(1, "unparsed stage line in %s", name);
                expected_count[index] = count_read;
                final_count[index]    = final_read;
                for (int window = 0; window < count_read; window++) begin
                    if ($fscanf(file, "%h %h", first, crc_read) != 2)
                        $fatal(1, "unparsed window line in %s", name);
                    expected[index][window] = crc_read;
                    if (index < 3)
                        expected_first[index][window] = first;
                end
            end

            arm_count = 1;
            for (int stage = 0; stage < 3; stage++) begin
                arm_length[0][stage] = lengths[stage];
                written[stage]       = lengths[stage];
            end
            for (int index = 0; index < event_count; index++) begin
                if (write_address[index] == 16'h0 && write_value[index][0]) begin
                    arm_clock[arm_count]  = write_clock[index];
                    arm_length[arm_count] = written;
                    arm_count++;
                end else if (write_address[index] >= 16'h8 && write_address[index] < 16'hB) begin
                    written[write_address[index] - 16'h8] = write_value[index];
                end
            end

            case_listed = 0;
            for (int index = 0; index < listed_count; index++)
                if (listed[index] == case_number)
                    case_listed = 1;
            case_misses = 0;

            // registers while the stream idles just ahead of the case
            drive(-8);
            bus(1'b1, 16'h1, start[31:0], read_data);
            bus(1'b1, 16'h2, start[63:32], read_data);
            bus(1'b1, 16'h3, period, read_data);
            for (int index = 0; index < 5; index++)
                bus(1'b1, 16'h8 + 16'(index), lengths[index], read_data);
            bus(1'b1, 16'h0, 32'd1, read_data);
            for (int index = 0; index < 5; index++) begin
                seen[index]   = 16'd0;
                closed[index] = 0;
            end
            checking = 1'b1;
            run_stream();
            checking = 1'b0;

            for (int index = 0; index < 5; index++) begin
                if (closed[index] != expected_count[index])
                    fail($sformatf("case %0d %s stage closed %0d windows in all, the model %0d", case_number,
                                   stage_name(index), closed[index], expected_count[index]));
                bus(1'b0, 16'h18 + 16'(index), 32'd0, read_data);
                if (read_data[15:0] != 16'(final_count[index]))
                    fail($sformatf("case %0d %s stage closed %0d windows, the model %0d", case_number,
                                   stage_name(index), read_data[15:0], final_count[index]));
                windows_checked += expected_count[index];
                if (final_count[index] > 0) begin
                    bus(1'b0, 16'h10 + 16'(index), 32'd0, read_data);
                    if (read_data != expected[index][expected_count[index] - 1])
                        fail($sformatf("case %0d %s stage RESULT %h, expected %h", case_number,
                                       stage_name(index), read_data, expected[index][expected_count[index] - 1]));
                end
            end
            bus(1'b1, 16'h0, 32'd2, read_data);
            if (case_listed) begin
                case_listed = 0;
                misses++;
                if (case_misses == 0)
                    fail($sformatf("case %0d is listed as a miss but passes", case_number));
            end
            cases_run++;
        end
        $fclose(file);

        if (word != "end")
            fail($sformatf("vectors %s ended without an end line", name));
    endtask

    // CRC-32 of one 16-bit sample, least significant bit first
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] sample);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            logic feedback;
            feedback = crc[0] ^ sample[bit_index];
            crc      = crc >> 1;
            if (feedback)
                crc = crc ^ 32'hEDB88320;
        end
        return crc;
    endfunction

    // One slice held for a few clocks inside a lookup window. Its lut_valid is low while
    // the others are high, and that clock is left out of the signature.
    task automatic run_held_slice(input int held);
        localparam int WINDOW_CLOCKS = 40;
        logic [63:0] held_base;
        logic [31:0] crc;
        int          taken;
        held_base = 64'h0000_0123_4567_8000;
        bus(1'b1, 16'h1, held_base[31:0] + 32'd64, read_data);
        bus(1'b1, 16'h2, held_base[63:32], read_data);
        bus(1'b1, 16'h3, 32'd0, read_data);
        bus(1'b1, 16'h9, 32'(8 * WINDOW_CLOCKS), read_data);
        bus(1'b1, 16'h0, 32'd1, read_data);
        crc   = 32'hFFFF_FFFF;
        taken = 0;
        for (int clock = 0; clock < WINDOW_CLOCKS + 40; clock++) begin
            @(negedge clk);
            lut_ts    = held_base + 64'(8 * clock);
            lut_valid = 4'hF;
            for (int slice = 0; slice < 4; slice++)
                lut_code[32 * slice +: 32] = mix(99, clock, 4 + slice);
            if (clock >= 20 && clock < 23) begin
                lut_valid[held]          = 1'b0;
                lut_code[32 * held +: 32] = '0;
            end
            if (clock >= 8 && lut_valid == 4'hF && taken < WINDOW_CLOCKS) begin
                for (int lane = 0; lane < 8; lane++)
                    crc = crc_step(crc, lut_code[32 * (lane % 4) + 16 * (lane / 4) +: 16]);
                taken++;
            end
        end
        lut_valid = '0;
        repeat (20) @(negedge clk);
        bus(1'b0, 16'h19, 32'd0, read_data);
        if (read_data[15:0] != 16'd1)
            fail($sformatf("slice %0d held: lookup stage closed %0d windows, expected 1", held, read_data[15:0]));
        bus(1'b0, 16'h11, 32'd0, read_data);
        if (read_data != ~crc)
            fail($sformatf("slice %0d held: lookup stage RESULT %h, expected %h", held, read_data, ~crc));
        bus(1'b1, 16'h0, 32'd2, read_data);
    endtask

    // The cases with events run first, and a file with errors ends the run, so that a
    // planted fault in the settings or ratio handling is reported within minutes.
    initial begin
        string files [2];
        files[0] = "tests/unit/units/stage_crc_event_vectors.txt";
        files[1] = "tests/unit/units/stage_crc_vectors.txt";
        if ($value$plusargs("vectors=%s", vectors)) begin
            files[0] = vectors;
            files[1] = "";
        end
        file = $fopen("tests/unit/units/stage_crc_misses.txt", "r");
        if (file == 0)
            fail("cannot open tests/unit/units/stage_crc_misses.txt");
        else begin
            string line;
            int    number;
            while ($fgets(line, file) != 0)
                if ($sscanf(line, "%h", number) == 1 && listed_count < 16)
                    listed[listed_count++] = number;
            $fclose(file);
        end
        change_clock = -1;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (int index = 0; index < 2 && errors == 0; index++)
            if (files[index] != "")
                run_file(files[index]);

        for (int held = 0; held < 4; held++)
            run_held_slice(held);

        if (cases_run == 0)
            fail("no case was run");
        if (errors == 0)
            $display("PASS stage_crc_tb, %0d cases, %0d windows, %0d listed misses", cases_run, windows_checked,
                     misses);
        else
            $display("FAIL stage_crc_tb, %0d errors in %0d cases", errors, cases_run);
        $finish;
    end

endmodule
