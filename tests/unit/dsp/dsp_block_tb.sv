`timescale 1ns / 1ps

module dsp_block_tb;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic [4*32-1:0]  lut_code = '0;
    logic [3:0]       lut_valid = '0;
    logic [63:0]      lut_ts = 64'h0000_0000_FFFF_0000;
    logic [3:0]       fault = '0;
    logic             realign = 1'b0;
    logic [8*17-1:0]  y_data;
    logic             y_valid;
    logic [63:0]      y_ts;
    logic             flush;
    logic             segment_open;
    logic [63:0]      segment_ts;
    logic             out_valid;
    logic [15:0]      out_data;
    logic [63:0]      out_index;
    logic             out_tick;

    logic             correction_rb_sel = 1'b0;
    logic             correction_rb_we = 1'b0;
    logic [15:0]      correction_rb_addr = '0;
    logic [31:0]      correction_rb_wdata = '0;
    logic             correction_rb_ack;
    logic [31:0]      correction_rb_rdata;
    logic             correction_rb_err;
    logic             cascade_rb_sel = 1'b0;
    logic             cascade_rb_we = 1'b0;
    logic [15:0]      cascade_rb_addr = '0;
    logic [31:0]      cascade_rb_wdata = '0;
    logic             cascade_rb_ack;
    logic [31:0]      cascade_rb_rdata;
    logic             cascade_rb_err;

    logic [3:0]       active_ratio_log2;
    logic             run_start;
    logic [63:0]      run_ts;

    dsp_block dut (.*, .ratio_log2(active_ratio_log2));

    always #5 clk = ~clk;

    // a realign restarts the numbering at the first timestamp
    always @(posedge clk)
        lut_ts <= realign ? 64'h0000_0000_FFFF_0000 : lut_ts + 64'd8;

    int errors = 0;
    int checks = 0;

    // The block keeps several copies of its active set and of its flush register. Each
    // copy must equal the one read back or sent out on every clock.
    int copy_errors = 0;

    // The read logic keeps its own copy of each slice's next and active sets; the filter
    // coefficients, the merge offsets and the next set must equal it on every clock.
    for (genvar s = 0; s < 4; s++) begin : copies
        logic [125:0] coefficients_read;
        logic [125:0] next_read;

        for (genvar k = 0; k < 7; k++) begin : words
            assign coefficients_read[18*k +: 18] = dut.correction.read_picks[s].active_copy[k + 1];
            assign next_read[18*k +: 18]         = dut.correction.read_picks[s].next_copy[k + 1];
        end

        always @(posedge clk) begin
            if (dut.correction.slices[s].fir.coefficients !== coefficients_read) begin
                if (copy_errors < 4)
                    $display("error: slice %0d filter coefficients differ from the active set at %0t", s, $time);
                copy_errors++;
            end
            // the upper bits are unknown in a four-state simulator until the reset reaches them
            if (dut.correction.offset_merge[16*s +: 16] !== dut.correction.read_picks[s].active_copy[0][15:0]
                || (rst === 1'b0 && dut.correction.read_picks[s].active_copy[0][17:16] !== 2'd0)) begin
                if (copy_errors < 4)
                    $display("error: merge offsets differ from the active set at %0t", $time);
                copy_errors++;
            end
            if (dut.correction.coefficients_next[126*s +: 126] !== next_read
                || dut.correction.offset_next[16*s +: 16] !== dut.correction.read_picks[s].next_copy[0][15:0]) begin
                if (copy_errors < 4)
                    $display("error: slice %0d next set differs from its readback copy at %0t", s, $time);
                copy_errors++;
            end
        end
    end

    always @(posedge clk) begin
        if ({dut.correction.flush, dut.cascade.flush_segment, dut.cascade.stage1.flush, dut.cascade.stage2.flush,
             dut.cascade.stage3.flush, dut.cascade.engine.flush} !== {6{dut.cascade.flush}}) begin
            if (copy_errors < 4)
                $display("error: flush copies differ at %0t", $time);
            copy_errors++;
        end
        for (int s = 1; s < 4; s++) begin
            if (dut.correction.write_data[18*s +: 18] !== dut.correction.write_data[17:0]) begin
                if (copy_errors < 4)
                    $display("error: register write data copies differ at %0t", $time);
                copy_errors++;
            end
        end
    end

    // engine control copies
    for (genvar i = 0; i < 9; i++) begin : queue_copies
        always @(posedge clk) begin
            if ({dut.cascade.engine.queues[i].queue.pop_state, dut.cascade.engine.queues[i].queue.pop_data,
                 dut.cascade.engine.queues[i].queue.read_pair_odd, dut.cascade.engine.queues[i].queue.read_pair_valid,
                 dut.cascade.engine.queues[i].queue.flush}
                    !== {{2{dut.cascade.engine.queues[i].queue.pop}}, {2{dut.cascade.engine.queues[i].queue.read_pair_even}},
                         dut.cascade.flush}) begin
                if (copy_errors < 4)
                    $display("error: queue %0d register copies differ at %0t", i, $time);
                copy_errors++;
            end
        end
    end

    for (genvar g = 0; g < 20; g++) begin : window_copies
        always @(posedge clk) begin
            if ({dut.cascade.engine.window_groups[g].from_fabric, dut.cascade.engine.window_groups[g].first_update}
                    !== {dut.cascade.engine.window_groups[0].from_fabric,
                         dut.cascade.engine.window_groups[0].first_update}) begin
                if (copy_errors < 4)
                    $display("error: window group %0d register copies differ at %0t", g, $time);
                copy_errors++;
            end
        end
    end

    for (genvar p = 1; p <= 14; p++) begin : tap_copies
        always @(posedge clk) begin
            if ({dut.cascade.engine.taps[p].last, dut.cascade.engine.centre_last}
                    !== {2{dut.cascade.engine.window_last}}) begin
                if (copy_errors < 4)
                    $display("error: tap %0d register copies differ at %0t", p, $time);
                copy_errors++;
            end
        end
    end

    // register access
    int rb_clocks;

    task automatic rb_access(input bit cascade, input bit write, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] rdata, output logic err);
        int wait_clocks;

        // drive on the falling edge, so the design samples on the next rising edge
        @(negedge clk);
        if (cascade) begin
            cascade_rb_sel   <= 1'b1;
            cascade_rb_we    <= write;
            cascade_rb_addr  <= address;
            cascade_rb_wdata <= data;
        end else begin
            correction_rb_sel   <= 1'b1;
            correction_rb_we    <= write;
            correction_rb_addr  <= address;
            correction_rb_wdata <= data;
        end
        wait_clocks = 0;
        do begin
            @(negedge clk);
            cascade_rb_sel    <= 1'b0;
            correction_rb_sel <= 1'b0;
            wait_clocks++;
        end while (!(cascade ? cascade_rb_ack : correction_rb_ack) && wait_clocks < 64);
        rdata     = cascade ? cascade_rb_rdata : correction_rb_rdata;
        err       = cascade ? cascade_rb_err : correction_rb_err;
        rb_clocks = wait_clocks;
        if (wait_clocks >= 64) begin
            $display("error: no register acknowledge at %h", address);
            errors++;
        end
    endtask

    task automatic rb_write(input bit cascade, input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic        err;

        rb_access(cascade, 1'b1, address, data, rdata, err);
        if (err) begin
            $display("error: write to %h answered with an error", address);
            errors++;
        end
    endtask

    task automatic rb_write_refused(input bit cascade, input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic        err;

        rb_access(cascade, 1'b1, address, data, rdata, err);
        checks++;
        if (!err) begin
            $display("error: write of %h to %h was accepted", data, address);
            errors++;
        end
    endtask

    task automatic rb_expect(input bit cascade, input logic [15:0] address, input logic [31:0] value,
                             input logic expect_err);
        logic [31:0] rdata;
        logic        err;

        rb_access(cascade, 1'b0, address, 32'd0, rdata, err);
        checks++;
        if (err !== expect_err || (!expect_err && rdata !== value)) begin
            $display("error: read %s %h gave %h err %b, expected %h err %b",
                     cascade ? "cascade" : "correction", address, rdata, err, value, expect_err);
            errors++;
        end
    endtask

    // The correction registers are checked against a model of the register map: the next
    // set (offset 0 to 7), SWAP (8) and the active set (0x10 to 0x17) of every slice.
    logic [31:0] map_next [4][8];
    logic [31:0] map_active [4][8];
    logic        map_pending [4];
    int          correction_ack_clocks = -1;
    int          readback_errors = 0;

    function automatic bit correction_mapped(int offset);
        return offset <= 8 || (offset >= 16 && offset <= 23);
    endfunction

    function automatic logic [31:0] correction_reset(int field);
        return field == 4 ? 32'h0001_0000 : 32'd0;
    endfunction

    function automatic logic [31:0] correction_map(int slice, int offset);
        if (offset < 8)
            return map_next[slice][offset];
        if (offset == 8)
            return 32'(map_pending[slice]);
        return map_active[slice][offset - 16];
    endfunction

    // Every word has its sign bit and the bits above its field set, and differs from every
    // other word of both sets.
    function automatic logic [31:0] correction_word(int set, int slice, int field);
        return 32'hDEA2_8000 | 32'(set << 16) | 32'(set << 12) | 32'(slice << 8) | 32'(field << 4) | 32'(7 - field);
    endfunction

    function automatic logic [31:0] correction_field(logic [31:0] word, int field);
        return field == 0 ? word & 32'h0000_FFFF : word & 32'h0003_FFFF;
    endfunction

    localparam int CORRECTION_ACK_CLOCKS = 4;

    task automatic correction_check(input bit write, input int slice, input int offset, input logic [31:0] data,
                                    input string step);
        logic [31:0] rdata;
        logic [31:0] value;
        logic        err;
        logic        expect_err;
        string       access;

        access     = write ? "write" : "read";
        expect_err = !correction_mapped(offset);
        value      = expect_err ? 32'd0 : correction_map(slice, offset);
        rb_access(1'b0, write, 16'(256*slice + offset), data, rdata, err);
        checks++;
        if (err !== expect_err || (!write && !expect_err && rdata !== value)) begin
            if (readback_errors < 8)
                $display("error: correction register %s of slice %0d offset %h (%s) gave %h err %b, expected %h err %b",
                         access, slice, 8'(offset), step, rdata, err, value, expect_err);
            readback_errors++;
        end

        // every correction access takes the fabric table's acknowledge delay
        if (correction_ack_clocks < 0)
            correction_ack_clocks = rb_clocks;
        if (rb_clocks != correction_ack_clocks || rb_clocks != CORRECTION_ACK_CLOCKS) begin
            if (readback_errors < 8)
                $display("error: correction acknowledge delay %0d clocks at slice %0d offset %h (%s), %0d before",
                         rb_clocks, slice, 8'(offset), step, correction_ack_clocks);
            readback_errors++;
        end
    endtask

    task automatic correction_compare(input string step);
        for (int s = 0; s < 4; s++) begin
            for (int offset = 0; offset < 24; offset++)
                if (correction_mapped(offset))
                    correction_check(1'b0, s, offset, 32'd0, step);
        end
    endtask

    task automatic correction_write_set(input int set);
        for (int s = 0; s < 4; s++) begin
            for (int field = 0; field < 8; field++) begin
                correction_check(1'b1, s, field, correction_word(set, s, field), "next set write");
                map_next[s][field] = correction_field(correction_word(set, s, field), field);
            end
        end
    endtask

    // expected outputs of the current segment
    logic [63:0] expected_index [$];
    logic [15:0] expected_value [$];
    int          expected_next = 0;
    bit          subset_mode = 1'b0;
    int          matched = 0;
    int          ratio_log2 = 3;
    int          support = 0;
    int          latency_low [13];
    int          latency_high [13];

    // latency table of the specification, y clock of the newest support sample to out_valid
    int          spec_latency_low [13] = '{0, 0, 0, 31, 45, 60, 73, 97, 124, 137, 243, 474, 789};
    int          spec_latency_high [13] = '{0, 0, 0, 31, 45, 60, 75, 97, 135, 137, 243, 474, 789};
    bit          survived [$];
    bit          fault_flush_seen = 1'b0;
    logic [63:0] fault_flush_y_ts;

    bit          fault_closed = 1'b0;
    bit          fault_reopened = 1'b0;
    logic [63:0] reopened_ts;

    // the first flush clock of a fault, as y_ts counts it, and the segment after the fault
    always @(negedge clk) begin
        if (subset_mode && !fault_flush_seen && fault != 4'b0000 && flush) begin
            fault_flush_seen = 1'b1;
            fault_flush_y_ts = y_ts;
        end
        if (fault_flush_seen && !segment_open)
            fault_closed = 1'b1;
        if (fault_closed && !fault_reopened && segment_open) begin
            fault_reopened = 1'b1;
            reopened_ts    = segment_ts;
        end
    end

    // Every segment start gives the timestamp T0 of its first merged clock, and the
    // segment's first output, the first after a flush or after a step in the index, must
    // be ceil((T0 + 8 + D_R)/R). Outputs of the segment before still come after the start,
    // and a segment too short for any output is followed by the next start, so the starts
    // wait in a queue and those whose first output was passed are dropped.
    int              start_count = 0;
    int              start_errors = 0;
    longint unsigned start_first [$];
    logic            index_known = 1'b0;
    longint unsigned index_last;

    always @(negedge clk) begin
        if (run_start)
            start_first.push_back((run_ts + 64'd8 + 64'(support) + (64'd1 << active_ratio_log2) - 64'd1)
                                  >> active_ratio_log2);
        if (flush) begin
            index_known = 1'b0;
        end else if (out_valid) begin
            if (start_first.size() != 0 && (!index_known || out_index != index_last + 1)) begin
                start_count++;
                while (start_first.size() > 1 && start_first[0] < out_index)
                    void'(start_first.pop_front());
                if (out_index != start_first[0]) begin
                    $display("error: first output of a segment is j=%0d, expected j=%0d from T0", out_index, start_first[0]);
                    start_errors++;
                end
                void'(start_first.pop_front());
            end
            index_known = 1'b1;
            index_last  = out_index;
        end
    end

    always @(negedge clk) begin
        if (out_valid) begin
            int  found;
            longint unsigned newest;
            int  latency;

            found = -1;
            for (int i = expected_next; i < expected_index.size(); i++) begin
                if (expected_index[i] == out_index) begin
                    found = i;
                    break;
                end
                if (!subset_mode)
                    break;
            end
            checks++;
            if (found < 0) begin
                $display("error: unexpected output j=%0d value %h at ratio %0d (next expected j=%0d)",
                         out_index, out_data, 1 << ratio_log2,
                         expected_next < expected_index.size() ? expected_index[expected_next] : 0);
                errors++;
            end else begin
                if (out_data !== expected_value[found]) begin
                    $display("error: output j=%0d is %h, expected %h at ratio %0d",
                             out_index, out_data, expected_value[found], 1 << ratio_log2);
                    errors++;
                end
                expected_next = found + 1;
                survived[found] = 1'b1;
                matched++;
            end

            // clocks from the y clock holding the newest sample of the support
            newest  = (out_index << ratio_log2) + longint'(support);
            latency = int'((y_ts - (newest & ~64'd7)) >> 3);
            if (latency < latency_low[ratio_log2])
                latency_low[ratio_log2] = latency;
            if (latency > latency_high[ratio_log2])
                latency_high[ratio_log2] = latency;
        end
    end

    // Every output instant carries out_tick with its index, valid or not. Between two
    // flushes the ticks count up by one, also across a gap and after the input ends, and
    // the first of them lies at or before the output of the segment's first sample, so
    // every output from that sample on has its tick. A tick in the first clock of a flush
    // still belongs to the segment before it.
    bit          tick_seen = 1'b0;
    bit          tick_opened = 1'b0;
    bit          tick_compared = 1'b0;
    logic [63:0] tick_last;
    logic [63:0] tick_first;
    int          tick_count = 0;
    int          tick_errors = 0;

    always @(negedge clk) begin
        if (out_valid && !out_tick) begin
            if (tick_errors < 4)
                $display("error: output j=%0d without a tick at %0t", out_index, $time);
            tick_errors++;
        end
        if (out_tick) begin
            if (tick_seen && out_index != tick_last + 64'd1) begin
                if (tick_errors < 4)
                    $display("error: tick j=%0d after j=%0d at ratio %0d, %0t", out_index, tick_last,
                             1 << active_ratio_log2, $time);
                tick_errors++;
            end
            if (!tick_seen)
                tick_first = out_index;
            tick_seen = 1'b1;
            tick_last = out_index;
            tick_count++;
        end
        if (flush) begin
            tick_seen     = 1'b0;
            tick_opened   = 1'b0;
            tick_compared = 1'b0;
        end else if (segment_open) begin
            tick_opened = 1'b1;
        end
        if (tick_seen && tick_opened && !tick_compared) begin
            tick_compared = 1'b1;
            if (tick_first > segment_ts >> active_ratio_log2) begin
                if (tick_errors < 4)
                    $display("error: first tick j=%0d after the segment's first sample at %h, ratio %0d", tick_first,
                             segment_ts, 1 << active_ratio_log2);
                tick_errors++;
            end
        end
    end

    // the engine's window store never reads a word in the clock it is written
    always @(negedge clk) begin
        if (dut.cascade.engine.store.write_enable && (|dut.cascade.engine.pop[8:1])
                && dut.cascade.engine.store.write_address == dut.cascade.engine.store.read_address) begin
            $display("error: window store read and write of word %0d in one clock",
                     dut.cascade.engine.store.write_address);
            errors++;
        end
    end

    // lut_code to y latency, taken from the first input register so that both edges are
    // design outputs; the first valid y clock is the second valid input clock
    int lut_rise = -1;
    int y_latency = -1;
    int cycle = 0;
    logic lut_valid_last = 1'b0;
    logic y_valid_last = 1'b0;

    always @(negedge clk) begin
        cycle++;
        lut_valid_last <= dut.correction.valid_stage[0][0];
        y_valid_last   <= y_valid;
        if (dut.correction.valid_stage[0][0] && !lut_valid_last)
            lut_rise = cycle;
        if (y_valid && !y_valid_last && lut_rise >= 0 && y_latency < 0)
            y_latency = cycle - lut_rise;
    end

    // A swap segment writes SWAP on an exact clock around its first valid input clock,
    // with the write presented on the same clock edge as that stimulus clock.
    bit          swap_armed = 1'b0;
    bit          swap_sent = 1'b0;
    logic [63:0] swap_ts;
    logic [15:0] swap_address;

    // the select is a one-clock pulse, and the answer may take several clocks
    int swap_wait = 0;

    always @(negedge clk) begin
        if (swap_sent) begin
            correction_rb_sel <= 1'b0;
            swap_wait++;
            if (correction_rb_ack === 1'b1 || swap_wait > 8) begin
                swap_sent = 1'b0;
                swap_wait = 0;
                checks++;
                if (correction_rb_ack !== 1'b1 || correction_rb_err !== 1'b0) begin
                    $display("error: swap write at %h gave ack %b err %b", swap_address, correction_rb_ack,
                             correction_rb_err);
                    errors++;
                end
            end
        end
        if (swap_armed && lut_ts == swap_ts) begin
            correction_rb_sel   <= 1'b1;
            correction_rb_we    <= 1'b1;
            correction_rb_addr  <= swap_address;
            correction_rb_wdata <= 32'd1;
            swap_armed = 1'b0;
            swap_sent  = 1'b1;
        end
    end

    // Every valid y clock of a swap segment is matched against the model with the old and
    // with the new set of the swapped slice. A clock that matches neither mixes the sets.
    logic [63:0]     y_expected_ts [$];
    logic [8*17-1:0] y_expected_old [$];
    logic [8*17-1:0] y_expected_new [$];
    int              y_next = 0;
    int              y_old_count = 0;
    int              y_new_count = 0;
    int              y_other_count = 0;
    bit              y_checking = 1'b0;

    always @(negedge clk) begin
        logic [63:0]     want_ts;
        logic [8*17-1:0] want_old;
        logic [8*17-1:0] want_new;

        if (y_checking && y_valid) begin
            want_ts  = y_next < y_expected_ts.size() ? y_expected_ts[y_next] : '1;
            want_old = y_next < y_expected_ts.size() ? y_expected_old[y_next] : '0;
            want_new = y_next < y_expected_ts.size() ? y_expected_new[y_next] : '0;
            if (y_ts === want_ts && y_data === want_old)
                y_old_count++;
            else if (y_ts === want_ts && y_data === want_new)
                y_new_count++;
            else begin
                if (y_other_count < 2)
                    for (int i = 0; i < 8; i++)
                        if (y_ts !== want_ts || y_data[17*i +: 17] !== want_old[17*i +: 17])
                            $display("error: y clock %h lane %0d is %h, %h with the old set and %h with the new at clock %h",
                                     y_ts, i, y_data[17*i +: 17], want_old[17*i +: 17], want_new[17*i +: 17],
                                     want_ts);
                y_other_count++;
            end
            y_next++;
        end
    end

    int          stimulus_file;
    int          expected_file;
    string       kind;
    logic [63:0] header [49];
    logic [31:0] words [4];
    int          valid_flag;
    int          count;
    int          segment = 0;
    logic [63:0] index_read;
    logic [31:0] value_read;
    logic [31:0] support_read;
    logic [63:0] y_ts_read;
    logic [16:0] y_lane_read;
    logic [8*17-1:0] y_row;
    bit          swap_case;
    int          swap_clock;
    int          swap_slice;
    bit          swap_held;
    bit          held_before = 1'b0;
    int          held_slice;
    logic [15:0] held_offset;

    initial begin
        string path;

        for (int i = 0; i < 13; i++) begin
            latency_low[i]  = 1 << 30;
            latency_high[i] = -1;
        end
        if (!$value$plusargs("vectors=%s", path))
            path = "build/dsp/vectors";
        stimulus_file = $fopen({path, "/stimulus.txt"}, "r");
        expected_file = $fopen({path, "/expected.txt"}, "r");
        if (stimulus_file == 0 || expected_file == 0) begin
            $display("FAIL: vector files not found under %s", path);
            $finish;
        end

        repeat (10) @(negedge clk);
        rst <= 1'b0;
        repeat (4) @(negedge clk);

        // reset values and an unmapped offset
        rb_expect(1'b1, 16'h0000, 32'd3, 1'b0);
        rb_expect(1'b1, 16'h0002, 32'h0000_0300, 1'b0);
        rb_expect(1'b1, 16'h0040, 32'd0, 1'b1);
        rb_expect(1'b0, 16'h0204, 32'd65536, 1'b0);
        rb_expect(1'b0, 16'h0314, 32'd65536, 1'b0);
        rb_expect(1'b0, 16'h0020, 32'd0, 1'b1);
        rb_write_refused(1'b1, 16'h0000, 32'd13);
        rb_write_refused(1'b1, 16'h0000, 32'd2);
        rb_expect(1'b1, 16'h0000, 32'd3, 1'b0);

        forever begin
            void'($fscanf(stimulus_file, "%s", kind));
            if (kind == "X")
                break;
            if (kind != "S") begin
                $display("FAIL: stimulus line of kind %s", kind);
                errors++;
                break;
            end
            for (int i = 0; i < 49; i++)
                void'($fscanf(stimulus_file, "%h", header[i]));
            ratio_log2 = int'(header[0]);

            // coefficients while no segment is open, then the ratio. A realign segment
            // closes the open segment by a realign pulse in place of the flush command.
            if (header[5] == 2) begin
                @(negedge clk);
                realign <= 1'b1;
                @(negedge clk);
                realign <= 1'b0;
                repeat (20) @(negedge clk);
                checks++;
                if (segment_open) begin
                    $display("error: segment still open 20 clocks after a realign before segment %0d", segment);
                    errors++;
                end
            end else
                rb_write(1'b1, 16'h0001, 32'd1);
            repeat (2) @(negedge clk);
            if (segment > 0) begin
                // the swap held over from the last segment took effect at this flush
                rb_expect(1'b0, 16'h0108, 32'd0, 1'b0);
                rb_expect(1'b0, 16'h0110, 32'h0000_0123, 1'b0);
            end
            if (held_before) begin
                rb_expect(1'b0, 16'(256*held_slice + 8), 32'd0, 1'b0);
                rb_expect(1'b0, 16'(256*held_slice + 16), held_slice == 1 ? 32'h0000_0123 : 32'(held_offset), 1'b0);
            end
            for (int s = 0; s < 4; s++) begin
                rb_write(1'b0, 16'(256*s), 32'(header[6 + s]));
                for (int k = 0; k < 7; k++)
                    rb_write(1'b0, 16'(256*s + 1 + k), 32'(header[10 + 7*s + k]));
                rb_write(1'b0, 16'(256*s + 8), 32'd1);
                rb_expect(1'b0, 16'(256*s + 8), 32'd0, 1'b0);
                rb_expect(1'b0, 16'(256*s + 16), 32'(header[6 + s]), 1'b0);
                rb_expect(1'b0, 16'(256*s + 20), 32'(header[10 + 7*s + 3]), 1'b0);
            end

            // next set of one slice, swapped in by a write around the segment start
            swap_case  = header[38] != 0;
            swap_clock = int'(header[39][31:0]);
            swap_slice = int'(header[40]);
            swap_held  = swap_case && swap_clock > 0;
            if (swap_case) begin
                rb_write(1'b0, 16'(256*swap_slice), 32'(header[41]));
                for (int k = 0; k < 7; k++)
                    rb_write(1'b0, 16'(256*swap_slice + 1 + k), 32'(header[42 + k]));
                rb_expect(1'b0, 16'(256*swap_slice + 16), 32'(header[6 + swap_slice]), 1'b0);
            end
            rb_write(1'b1, 16'h0000, 32'(ratio_log2));

            void'($fscanf(expected_file, "%s %h %h", kind, count, support_read));
            expected_index.delete();
            expected_value.delete();
            survived.delete();
            for (int i = 0; i < count; i++) begin
                void'($fscanf(expected_file, "%h %h", index_read, value_read));
                expected_index.push_back(index_read);
                expected_value.push_back(16'(value_read));
                survived.push_back(1'b0);
            end
            void'($fscanf(expected_file, "%s %h", kind, count));
            if (kind != "Y") begin
                $display("FAIL: expected line of kind %s", kind);
                errors++;
                break;
            end
            y_expected_ts.delete();
            y_expected_old.delete();
            y_expected_new.delete();
            for (int i = 0; i < count; i++) begin
                void'($fscanf(expected_file, "%h", y_ts_read));
                y_expected_ts.push_back(y_ts_read);
                for (int lane = 0; lane < 16; lane++) begin
                    void'($fscanf(expected_file, "%h", y_lane_read));
                    y_row[17*(lane % 8) +: 17] = y_lane_read;
                    if (lane == 7)
                        y_expected_old.push_back(y_row);
                end
                y_expected_new.push_back(y_row);
            end
            y_next        = 0;
            y_old_count   = 0;
            y_new_count   = 0;
            y_other_count = 0;
            y_checking    = swap_case;
            fault_flush_seen = 1'b0;
            fault_closed     = 1'b0;
            fault_reopened   = 1'b0;
            expected_next = 0;
            matched       = 0;
            support       = int'(support_read);
            subset_mode   = header[5] == 1;

            swap_ts = header[1] + 64'(8*longint'(swap_clock));
            if (lut_ts > header[1] || (swap_case && lut_ts + 64'd8 >= swap_ts)) begin
                $display("FAIL: segment %0d starts in the past", segment);
                errors++;
                break;
            end
            if (swap_case) begin
                swap_address = 16'(256*swap_slice + 8);
                swap_armed   = 1'b1;
            end
            do
                @(negedge clk);
            while (lut_ts != header[1]);

            for (int clock = 0; clock < int'(header[2]); clock++) begin
                void'($fscanf(stimulus_file, "%s %d %h %h %h %h", kind, valid_flag,
                              words[0], words[1], words[2], words[3]));
                if (clock > 0)
                    @(negedge clk);
                lut_code  <= {words[3], words[2], words[1], words[0]};
                lut_valid <= valid_flag != 0 ? 4'hF : 4'h0;
                if (header[5] == 1 && clock == int'(header[4]))
                    fault <= 4'b0100;
                if (header[5] == 1 && clock == int'(header[4]) + 20)
                    fault <= 4'b0000;
            end
            @(negedge clk);
            lut_valid <= 4'h0;
            repeat (int'(header[3])) @(negedge clk);
            y_checking = 1'b0;

            // the whole segment took one set, the old one when the write came after its
            // first valid input clock
            if (swap_case) begin
                checks++;
                if (swap_armed || swap_sent || y_next != y_expected_ts.size()
                        || (swap_held ? y_old_count : y_new_count) != y_expected_ts.size()) begin
                    $display("error: swap segment %0d, write at clock %0d of slice %0d: %0d y clocks of the old set, %0d of the new, %0d of neither, %0d expected of the %s set",
                             segment, swap_clock, swap_slice, y_old_count, y_new_count, y_other_count,
                             y_expected_ts.size(), swap_held ? "old" : "new");
                    errors++;
                end
                rb_expect(1'b0, 16'(256*swap_slice + 8), 32'(swap_held), 1'b0);
                rb_expect(1'b0, 16'(256*swap_slice + 16), 32'(header[swap_held ? 6 + swap_slice : 41]), 1'b0);
                rb_expect(1'b0, 16'(256*swap_slice + 20),
                          32'(header[swap_held ? 10 + 7*swap_slice + 3 : 45]), 1'b0);
            end

            checks++;
            if (!subset_mode && matched != expected_index.size()) begin
                $display("error: segment %0d at ratio %0d gave %0d of %0d outputs",
                         segment, 1 << ratio_log2, matched, expected_index.size());
                errors++;
            end
            if (subset_mode && (matched == 0 || matched == expected_index.size())) begin
                $display("error: fault segment %0d gave %0d of %0d outputs, expected a part",
                         segment, matched, expected_index.size());
                errors++;
            end

            // A fault flushes the block and discards every sample in flight, so exactly the
            // outputs presented before the first flush clock survive. Output j is presented
            // a table latency after the y clock of j·R + D_R, so it must survive when that
            // clock lies more than the latency before the flush, and must not when it lies
            // less. The segment that opens after the fault at T0 keeps every output with
            // j·R >= T0 + 8 + D_R.
            if (subset_mode && (!fault_flush_seen || !fault_reopened)) begin
                $display("error: fault segment %0d flush %0d, segment after it %0d", segment,
                         fault_flush_seen, fault_reopened);
                errors++;
            end else if (subset_mode) begin
                int survivor_errors;
                survivor_errors = 0;
                for (int i = 0; i < expected_index.size(); i++) begin
                    longint distance;
                    bit     after_fault;
                    bit     before_lost;
                    distance = (longint'(fault_flush_y_ts)
                                - longint'(((expected_index[i] << ratio_log2) + 64'(support)) & ~64'd7)) / 8;
                    after_fault = (expected_index[i] << ratio_log2) >= reopened_ts + 64'd8 + 64'(support);
                    before_lost = i > 0 && !survived[i - 1]
                                  && !((expected_index[i - 1] << ratio_log2) >= reopened_ts + 64'd8 + 64'(support));
                    if (after_fault ? !survived[i]
                            : (distance > spec_latency_high[ratio_log2] && !survived[i])
                              || (distance < spec_latency_low[ratio_log2] && survived[i])
                              || (survived[i] && before_lost)) begin
                        if (survivor_errors < 4)
                            $display("error: fault segment %0d output j=%0d %s, its support ends %0d clocks before the flush",
                                     segment, expected_index[i], survived[i] ? "survived" : "was lost", distance);
                        survivor_errors++;
                    end
                end
                if (survivor_errors > 0) begin
                    $display("error: fault segment %0d survivors differ from the fault rule in %0d outputs",
                             segment, survivor_errors);
                    errors++;
                end
            end
            if (!subset_mode) begin
                rb_expect(1'b1, 16'h0003, header[1][31:0], 1'b0);
                rb_expect(1'b1, 16'h0004, header[1][63:32], 1'b0);
            end
            rb_expect(1'b1, 16'h0002, {20'd0, 4'(ratio_log2), 8'h01}, 1'b0);
            if (active_ratio_log2 != 4'(ratio_log2)) begin
                $display("error: ratio output %0d, expected %0d", active_ratio_log2, ratio_log2);
                errors++;
            end

            // a swap while the segment is open waits for the next flush
            rb_write(1'b0, 16'h0100, 32'h0000_0123);
            rb_write(1'b0, 16'h0108, 32'd1);
            rb_expect(1'b0, 16'h0108, 32'd1, 1'b0);
            rb_expect(1'b0, 16'h0110, 32'(header[swap_case && !swap_held && swap_slice == 1 ? 41 : 7]), 1'b0);
            held_before = swap_held;
            held_slice  = swap_slice;
            held_offset = 16'(header[41]);
            if (swap_case)
                $display("segment %0d ratio %0d: %0d of %0d outputs matched, swap of slice %0d at clock %0d %s",
                         segment, 1 << ratio_log2, matched, expected_index.size(), swap_slice, swap_clock,
                         swap_held ? "held" : "made");
            else if (subset_mode)
                $display("segment %0d ratio %0d: %0d of %0d outputs matched (fault, partial)", segment,
                         1 << ratio_log2, matched, expected_index.size());
            else
                $display("segment %0d ratio %0d: %0d of %0d outputs matched%s", segment, 1 << ratio_log2,
                         matched, expected_index.size(), header[5] == 2 ? " after a realign" : "");
            segment++;
        end

        // correction registers after a DSP reset that follows traffic
        rst <= 1'b1;
        repeat (10) @(negedge clk);
        rst <= 1'b0;
        repeat (4) @(negedge clk);
        for (int s = 0; s < 4; s++) begin
            map_pending[s] = 1'b0;
            for (int field = 0; field < 8; field++) begin
                map_next[s][field]   = correction_reset(field);
                map_active[s][field] = correction_reset(field);
            end
        end
        for (int s = 0; s < 4; s++)
            for (int offset = 0; offset < 256; offset++)
                correction_check(1'b0, s, offset, 32'd0, "reset");

        // every field of the next set, while the active set keeps its reset values
        correction_write_set(0);
        correction_compare("next set written");

        // writes to the active set are ignored, unmapped writes refused, SWAP needs bit 0
        for (int s = 0; s < 4; s++) begin
            for (int field = 0; field < 8; field++)
                correction_check(1'b1, s, 16 + field, 32'hFFFF_FFFF, "active set write");
            correction_check(1'b1, s, 9, 32'hFFFF_FFFF, "unmapped write");
            correction_check(1'b1, s, 15, 32'hFFFF_FFFF, "unmapped write");
            correction_check(1'b1, s, 24, 32'hFFFF_FFFF, "unmapped write");
            correction_check(1'b1, s, 255, 32'hFFFF_FFFF, "unmapped write");
            correction_check(1'b1, s, 8, 32'hFFFF_FFFE, "swap write without bit 0");
        end
        correction_compare("ignored writes");

        // a swap written with a segment open is pending until the flush
        lut_valid <= 4'hF;
        repeat (2) @(negedge clk);
        lut_valid <= 4'h0;
        for (int i = 0; i < 16 && !segment_open; i++)
            @(negedge clk);
        checks++;
        if (!segment_open) begin
            $display("error: no segment opened for the held swap");
            errors++;
        end
        for (int s = 0; s < 4; s++) begin
            correction_check(1'b1, s, 8, 32'd1, "swap write");
            map_pending[s] = 1'b1;
            correction_compare($sformatf("swap of slice %0d held", s));
        end
        rb_write(1'b1, 16'h0001, 32'd1);
        repeat (4) @(negedge clk);
        for (int s = 0; s < 4; s++) begin
            map_pending[s] = 1'b0;
            for (int field = 0; field < 8; field++)
                map_active[s][field] = map_next[s][field];
        end
        correction_compare("swap made at the flush");

        // a second set, swapped one slice at a time with no segment open
        correction_write_set(1);
        correction_compare("second set written");
        for (int s = 0; s < 4; s++) begin
            correction_check(1'b1, s, 8, 32'd1, "swap write");
            for (int field = 0; field < 8; field++)
                map_active[s][field] = map_next[s][field];
            correction_compare($sformatf("swap of slice %0d made at once", s));
        end
        $display("correction registers: %0d errors, acknowledge delay %0d clocks", readback_errors,
                 correction_ack_clocks);
        errors += readback_errors;

        $display("latency lut_code to y: %0d clocks", y_latency);
        for (int i = 3; i < 13; i++)
            if (latency_high[i] >= 0)
                $display("latency y to out at ratio %0d: %0d..%0d clocks after the newest sample",
                         1 << i, latency_low[i], latency_high[i]);
        if (segment == 0)
            errors++;
        $display("output ticks: %0d, %0d errors", tick_count, tick_errors);
        if (tick_count == 0)
            errors++;
        $display("segment starts checked: %0d, %0d errors", start_count, start_errors);
        if (start_count == 0)
            errors++;
        errors += copy_errors + tick_errors + start_errors;
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        if (errors != 0)
            $fatal(1, "dsp block testbench failed");
        $finish;
    end

endmodule
