`timescale 1ns / 1ps

module stage_crc_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [127:0] cap_word = '0, lut_code = '0;
    logic [135:0] y_data = '0;
    logic         cap_valid = 1'b0, lut_valid = 1'b0, y_valid = 1'b0;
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

    task automatic fail(input string message);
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
    int              expected_count [5];
    int              case_number;
    logic [63:0]     base, start;
    logic [31:0]     period, gap, clocks, ratio;
    logic [31:0]     lengths [5];

    // every result as its window count steps
    logic        checking = 1'b0;
    logic [15:0] seen [5];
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

    always @(posedge clk) begin
        #1;
        if (checking) begin
            for (int stage = 0; stage < 5; stage++) begin
                if (count_now[stage] != seen[stage]) begin
                    if (count_now[stage] != seen[stage] + 16'd1)
                        fail($sformatf("case %0d stage %0d count jumped from %0d to %0d", case_number, stage,
                                       seen[stage], count_now[stage]));
                    else if (int'(count_now[stage]) > expected_count[stage])
                        fail($sformatf("case %0d stage %0d closed window %0d, the model has %0d", case_number,
                                       stage, count_now[stage], expected_count[stage]));
                    else if (result_now[stage] != expected[stage][count_now[stage] - 16'd1])
                        fail($sformatf("case %0d stage %0d window %0d crc %h, expected %h", case_number, stage,
                                       count_now[stage], result_now[stage],
                                       expected[stage][count_now[stage] - 16'd1]));
                    seen[stage] = count_now[stage];
                end
            end
        end
    end

    task automatic drive(input int clock);
        logic [63:0] ts;
        logic        valid;
        ts    = base + 64'(8 * clock);
        valid = clock >= 0 && kept(case_number, clock, 16, gap);
        cap_valid = valid;
        lut_valid = valid;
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
        out_index = ts >> ratio;
        out_data  = 16'(mix(case_number, clock, 18));
        out_valid = clock >= 0 && ts % (64'd1 << ratio) == 0 && kept(case_number, clock, 17, gap);
        crc_mem_first_index = ts >> ratio;
        crc_mem_word        = mix(case_number, clock, 20);
        crc_mem_valid       = clock >= 0 && ts % (64'd1 << ratio) == 0 && !out_index[0]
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

    initial begin
        string       word;
        int          stage_read;
        int          count_read;
        logic [31:0] crc_read;
        logic [63:0] first;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/unit/units/stage_crc_vectors.txt";
        file = $fopen(vectors, "r");
        if (file == 0) begin
            $display("FAIL stage_crc_tb, cannot open %s", vectors);
            $finish;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        void'($fgets(word, file));
        while ($fscanf(file, "%s", word) == 1 && word == "case") begin
            if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", case_number, base, start, period, lengths[0],
                        lengths[1], lengths[2], lengths[3], lengths[4], ratio, gap, clocks) != 12)
                $fatal(1, "unparsed case line in %s", vectors);
            for (int index = 0; index < 5; index++) begin
                if ($fscanf(file, "%s %h %h", word, stage_read, count_read) != 3 || word != "stage"
                    || stage_read != index || count_read > MAX_WINDOWS)
                    $fatal(1, "unparsed stage line in %s", vectors);
                expected_count[index] = count_read;
                for (int window = 0; window < count_read; window++) begin
                    if ($fscanf(file, "%h %h", first, crc_read) != 2)
                        $fatal(1, "unparsed window line in %s", vectors);
                    expected[index][window] = crc_read;
                end
            end

            // registers while the stream idles just ahead of the case
            ratio_log2 = 4'(ratio);
            drive(-8);
            bus(1'b1, 16'h1, start[31:0], read_data);
            bus(1'b1, 16'h2, start[63:32], read_data);
            bus(1'b1, 16'h3, period, read_data);
            for (int index = 0; index < 5; index++)
                bus(1'b1, 16'h8 + 16'(index), lengths[index], read_data);
            bus(1'b1, 16'h0, 32'd1, read_data);
            for (int index = 0; index < 5; index++)
                seen[index] = 16'd0;
            checking = 1'b1;
            for (int clock = -7; clock < int'(clocks); clock++) begin
                @(negedge clk);
                drive(clock);
            end
            for (int clock = int'(clocks); clock < int'(clocks) + 30; clock++) begin
                @(negedge clk);
                drive(clock);
                cap_valid     = 1'b0;
                lut_valid     = 1'b0;
                y_valid       = 1'b0;
                out_valid     = 1'b0;
                crc_mem_valid = 1'b0;
            end
            checking = 1'b0;

            for (int index = 0; index < 5; index++) begin
                bus(1'b0, 16'h18 + 16'(index), 32'd0, read_data);
                if (read_data[15:0] != 16'(expected_count[index]))
                    fail($sformatf("case %0d %s stage closed %0d windows, the model %0d", case_number,
                                   stage_name(index), read_data[15:0], expected_count[index]));
                windows_checked += expected_count[index];
                if (expected_count[index] > 0) begin
                    bus(1'b0, 16'h10 + 16'(index), 32'd0, read_data);
                    if (read_data != expected[index][expected_count[index] - 1])
                        fail($sformatf("case %0d %s stage RESULT %h, expected %h", case_number,
                                       stage_name(index), read_data, expected[index][expected_count[index] - 1]));
                end
            end
            bus(1'b1, 16'h0, 32'd2, read_data);
            cases_run++;
        end
        $fclose(file);

        if (word != "end" || cases_run == 0)
            fail($sformatf("vectors %s ended after %0d cases without an end line", vectors, cases_run));
        if (errors == 0)
            $display("PASS stage_crc_tb, %0d cases, %0d windows", cases_run, windows_checked);
        else
            $display("FAIL stage_crc_tb, %0d errors in %0d cases", errors, cases_run);
        $finish;
    end

endmodule
