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

    // reference crc of section 11, one sample at a time
    function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [31:0] value, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            logic feedback;
            feedback = state[0] ^ value[bit_index];
            state    = state >> 1;
            if (feedback)
                state = state ^ 32'hEDB88320;
        end
        return state;
    endfunction

    // sample records per stage: 0 capture, 1 lookup, 2 correction, 3 cascade, 4 memory
    localparam int MAX_SAMPLES = 80000;
    longint unsigned sample_ts [5][MAX_SAMPLES];
    logic [31:0]     sample_value [5][MAX_SAMPLES];
    int              sample_count [5];

    task automatic record(input int stage, input longint unsigned ts, input logic [31:0] value);
        if (sample_count[stage] >= MAX_SAMPLES)
            $fatal(1, "sample record full");
        sample_ts[stage][sample_count[stage]]    = ts;
        sample_value[stage][sample_count[stage]] = value;
        sample_count[stage] = sample_count[stage] + 1;
    endtask

    function automatic logic [31:0] expected_crc(input int stage, input int width, input longint unsigned from,
                                                 input int length);
        logic [31:0] state;
        int          first;
        state = 32'hFFFF_FFFF;
        first = -1;
        for (int i = 0; i < sample_count[stage]; i++) begin
            if (first < 0 && sample_ts[stage][i] >= from)
                first = i;
        end
        if (first < 0 || first + length > sample_count[stage])
            return 32'hDEAD_BEEF;
        for (int i = first; i < first + length; i++)
            state = crc_step(state, sample_value[stage][i], width);
        return ~state;
    endfunction

    // streams: full-rate stages share one timestamp, the cascade gives one
    // output every R/8 clocks and the memory stream one word every R/4 clocks
    longint unsigned ts_now = 64'h0000_0000_FFFF_FF00;
    int              clocks = 0;

    task automatic run(input int count);
        repeat (count) begin
            logic valid;
            @(negedge clk);
            clocks++;
            ts_now = ts_now + 8;
            valid  = $urandom_range(0, 20) != 0;
            cap_valid = valid;
            lut_valid = valid;
            y_valid   = valid;
            cap_ts = ts_now;
            lut_ts = ts_now;
            y_ts   = ts_now;
            for (int lane = 0; lane < 4; lane++) begin
                cap_word[32 * lane +: 32] = $urandom;
                lut_code[32 * lane +: 32] = $urandom;
            end
            for (int lane = 0; lane < 8; lane++)
                y_data[17 * lane +: 17] = 17'($urandom);
            if (valid) begin
                for (int lane = 0; lane < 8; lane++) begin
                    record(0, ts_now + lane, {16'd0, cap_word[32 * (lane % 4) + 16 * (lane / 4) +: 16]});
                    record(1, ts_now + lane, {16'd0, lut_code[32 * (lane % 4) + 16 * (lane / 4) +: 16]});
                    record(2, ts_now + lane, {15'd0, y_data[17 * lane +: 17]});
                end
            end
            out_valid = clocks % 1 == 0 && valid;
            out_index = ts_now >> 3;
            out_data  = 16'($urandom);
            if (out_valid)
                record(3, out_index * 8, {16'd0, out_data});
            crc_mem_valid = clocks % 2 == 0 && valid;
            crc_mem_first_index = (ts_now >> 3) & ~64'd1;
            crc_mem_word = $urandom;
            if (crc_mem_valid)
                record(4, crc_mem_first_index * 8, crc_mem_word);
        end
    endtask

    task automatic stop_stream;
        @(negedge clk);
        cap_valid     = 1'b0;
        lut_valid     = 1'b0;
        y_valid       = 1'b0;
        out_valid     = 1'b0;
        crc_mem_valid = 1'b0;
    endtask

    // windows as the model takes them: each opens at the first sample at or
    // after its start, and a start that falls inside a window moves on to the
    // first start after it
    task automatic model_windows(input int stage, input int width, input longint unsigned from,
                                 input int length, input int period, output int count,
                                 output logic [31:0] last);
        int              position;
        longint unsigned target;
        logic            more;
        count    = 0;
        last     = 32'h0;
        position = 0;
        target   = from;
        more     = 1'b1;
        while (more) begin
            int index;
            index = position;
            while (index < sample_count[stage] && sample_ts[stage][index] < target)
                index++;
            if (index + length > sample_count[stage]) begin
                more = 1'b0;
            end else begin
                last = 32'hFFFF_FFFF;
                for (int i = index; i < index + length; i++)
                    last = crc_step(last, sample_value[stage][i], width);
                last = ~last;
                count++;
                position = index + length;
                if (period <= 0 || position >= sample_count[stage]) begin
                    more = 1'b0;
                end else begin
                    target += period;
                    while (target < sample_ts[stage][position])
                        target += period;
                end
            end
        end
    endtask

    logic [31:0] read_data;

    int lengths [5];
    int widths [5];

    task automatic set_lengths(input int capture, input int lookup, input int correction, input int cascade,
                               input int memory);
        lengths[0] = capture;
        lengths[1] = lookup;
        lengths[2] = correction;
        lengths[3] = cascade;
        lengths[4] = memory;
    endtask

    task automatic check_window(input longint unsigned from, input int windows_expected);
        for (int stage = 0; stage < 5; stage++) begin
            logic [31:0] expected;
            bus(1'b0, 16'h18 + 16'(stage), 32'd0, read_data);
            if (read_data[15:0] != 16'(windows_expected))
                fail($sformatf("stage %0d closed %0d windows, expected %0d", stage, read_data[15:0],
                               windows_expected));
            bus(1'b0, 16'h10 + 16'(stage), 32'd0, read_data);
            expected = expected_crc(stage, widths[stage], from, lengths[stage]);
            if (read_data != expected)
                fail($sformatf("stage %0d crc %h, expected %h", stage, read_data, expected));
        end
    endtask

    initial begin
        longint unsigned first_start;
        widths[0] = 16;
        widths[1] = 16;
        widths[2] = 17;
        widths[3] = 16;
        widths[4] = 32;
        for (int stage = 0; stage < 5; stage++)
            sample_count[stage] = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // known value: crc-32 of the bytes "123456789" is cbf43926
        if (~crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(32'hFFFF_FFFF,
            "1", 8), "2", 8), "3", 8), "4", 8), "5", 8), "6", 8), "7", 8), "8", 8), "9", 8) != 32'hCBF43926)
            fail("reference crc");

        // single window starting mid-clock, ending mid-clock, across invalid clocks
        set_lengths(37, 203, 2, 17, 9);
        first_start = ts_now + 64'd8 * 40 + 64'd5;
        bus(1'b1, 16'h1, first_start[31:0], read_data);
        bus(1'b1, 16'h2, first_start[63:32], read_data);
        bus(1'b1, 16'h3, 32'd0, read_data);
        for (int stage = 0; stage < 5; stage++)
            bus(1'b1, 16'h8 + 16'(stage), 32'(lengths[stage]), read_data);
        bus(1'b1, 16'h0, 32'd1, read_data);
        run(400);
        stop_stream();
        repeat (200) @(negedge clk);
        check_window(first_start, 1);

        // periodic windows, each start lane once, then a period shorter than
        // the windows so that starts inside a window are skipped
        for (int round = 0; round < 10; round++) begin
            int period;
            int offset;
            offset = round % 8;
            period = round < 8 ? 2000 : 200;
            if (round < 8)
                set_lengths(8 * offset + 3, 64 + offset, 15 + offset, 5 + offset, 3 + offset);
            else
                set_lengths(300 + round, 250, 330, 30, 16);
            first_start = ts_now + 64'd8 * 30 + 64'(offset);
            bus(1'b1, 16'h1, first_start[31:0], read_data);
            bus(1'b1, 16'h2, first_start[63:32], read_data);
            bus(1'b1, 16'h3, 32'(period), read_data);
            for (int stage = 0; stage < 5; stage++)
                bus(1'b1, 16'h8 + 16'(stage), 32'(lengths[stage]), read_data);
            bus(1'b1, 16'h0, 32'd1, read_data);
            run(30 + 3 * 250 + 100);
            stop_stream();
            repeat (200) @(negedge clk);
            for (int stage = 0; stage < 5; stage++) begin
                int          count;
                logic [31:0] last;
                model_windows(stage, widths[stage], first_start, lengths[stage], period, count, last);
                bus(1'b0, 16'h18 + 16'(stage), 32'd0, read_data);
                if (read_data[15:0] != 16'(count) || count < 3)
                    fail($sformatf("round %0d stage %0d closed %0d windows, expected %0d", round, stage,
                                   read_data[15:0], count));
                bus(1'b0, 16'h10 + 16'(stage), 32'd0, read_data);
                if (read_data != last)
                    fail($sformatf("round %0d stage %0d crc %h, expected %h", round, stage, read_data, last));
            end
            bus(1'b1, 16'h0, 32'd2, read_data);
        end

        if (errors == 0)
            $display("PASS stage_crc_tb");
        else
            $display("FAIL stage_crc_tb, %0d errors", errors);
        $finish;
    end

endmodule
