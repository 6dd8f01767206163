`timescale 1ns/1ps

module acq_tb;

    localparam int RING_LOG2 = 14;
    localparam int PRE       = 64;
    localparam int POST      = 64;

    // the test to run is chosen with +test=name
    string test_name;

    logic clk_dsp = 1'b0;
    logic clk_mem = 1'b0;
    logic clk_usb = 1'b0;
    logic rst_dsp = 1'b1;
    logic rst_mem = 1'b1;
    logic rst_mem_power = 1'b1;
    logic rst_usb = 1'b1;

    always #5.0  clk_dsp = !clk_dsp;
    always #4.0  clk_mem = !clk_mem;
    always #5.17 clk_usb = !clk_usb;

    // cascade output: one output a clock, as at R = 8
    logic        out_valid;
    logic [15:0] out_data;
    logic [63:0] out_index;
    logic        out_tick;
    logic        out_enable;
    logic        out_hold;

    function automatic logic [15:0] sample(input logic [63:0] j);
        return 16'(j * 64'h9E37 + 64'h1234);
    endfunction

    // A hold leaves the outputs invalid while the index and the tick run on, as the
    // cascade's do. Without output instants neither comes, as after a flush before the
    // segment's first valid sample reaches the cascade's last stage.
    logic        out_quiet;

    always_ff @(posedge clk_dsp) begin
        if (rst_dsp) begin
            out_valid <= 1'b0;
            out_tick  <= 1'b0;
            out_index <= 64'd999;
            out_data  <= '0;
        end else begin
            out_valid <= out_enable && !out_hold && !out_quiet;
            out_tick  <= out_enable && !out_quiet;
            if (out_enable) begin
                out_index <= out_index + 64'd1;
                out_data  <= sample(out_index + 64'd1);
            end
        end
    end

    // The stream timestamp leads the outputs by 13 outputs and is not a multiple of R, so
    // the arming index is rounded up. The tests of a segment's end move it with y_extra to
    // 47 outputs ahead, so that the first y sample a flush drops lies 48 outputs after the
    // last output, as in the image at R = 8.
    logic [63:0] y_ts;
    logic [63:0] y_extra = '0;

    assign y_ts = (out_index + 64'd13) * 64'd8 + 64'd5 + y_extra;

    // The lookup stage leads the outputs by 48 outputs, one clock of eight samples for
    // each. Its overrange flag covers the lookup clocks of up to three ranges of outputs,
    // and one slice is held over a fourth range, where lookup_valid lacks slice 1. As in
    // the top level, the flag comes a clock after lookup_valid.
    localparam int LOOKUP_LEAD = 48;

    logic        overrange;
    logic [19:0] overrange_ts;
    logic [3:0]  lookup_valid;
    logic [63:0] flagged_first [3];
    logic [63:0] flagged_last [3];
    logic [63:0] held_first;
    logic [63:0] held_last;
    logic [63:0] lookup_output;

    assign lookup_output = out_index + 64'(LOOKUP_LEAD);
    assign lookup_valid  = lookup_output >= held_first && lookup_output <= held_last ? 4'b1101 : 4'b1111;

    always_ff @(posedge clk_dsp) begin
        overrange    <= 1'b0;
        overrange_ts <= 20'(lookup_output * 64'd8);
        for (int k = 0; k < 3; k++)
            if (lookup_output >= flagged_first[k] && lookup_output <= flagged_last[k])
                overrange <= 1'b1;
    end

    // the cascade takes a new ratio a clock after its flush
    logic        flush;
    logic [3:0]  ratio_log2;

    logic        trig_valid;
    logic [63:0] trig_ts;
    logic [3:0]  fault_slices;
    logic [63:0] good_ts;
    logic        trig_arm;
    logic        trig_accept;
    logic [63:0] trig_accept_ts;

    // register bus
    logic        rb_sel;
    logic        rb_dir_sel;
    logic        rb_we;
    logic [15:0] rb_addr;
    logic [31:0] rb_wdata;
    logic        rb_ack;
    logic [31:0] rb_rdata;
    logic        rb_err;
    logic        rb_dir_ack;
    logic [31:0] rb_dir_rdata;
    logic        rb_dir_err;

    // readout
    logic [31:0] ro_data;
    logic        ro_last;
    logic        ro_valid;
    logic        ro_open;
    logic        ro_ready;
    logic [31:0] ro_accepted = '0;

    // SDRAM
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out;
    logic        sdram_dq_oe;
    logic [31:0] sdram_dq_in;
    integer      sdram_errors;

    logic        crc_mem_valid;
    logic [31:0] crc_mem_word;
    logic [63:0] crc_mem_first_index;
    logic        memory_ready;

    // segment starts, driven by the tests that need them
    logic        run_start = 1'b0;
    logic [63:0] run_ts = '0;

    acq_manager #(
        .RING_LOG2   (RING_LOG2),
        .INIT_CYCLES (200)
    ) dut (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp),
        .clk_mem             (clk_mem),
        .rst_mem_power       (rst_mem_power),
        .rst_mem             (rst_mem),
        .rst_mem_readout     (rst_mem),
        .clk_usb             (clk_usb),
        .rst_usb             (rst_usb),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .out_tick            (out_tick),
        .flush               (flush),
        .run_start           (run_start),
        .run_ts              (run_ts),
        .ratio_log2          (ratio_log2),
        .overrange           (overrange),
        .overrange_ts        (overrange_ts),
        .lookup_valid        (lookup_valid),
        .y_ts                (y_ts),
        .trig_valid          (trig_valid),
        .trig_ts             (trig_ts),
        .trig_source         (3'd0),
        .trig_arm            (trig_arm),
        .trig_accept         (trig_accept),
        .trig_accept_ts      (trig_accept_ts),
        .fault_slices        (fault_slices),
        .good_ts             (good_ts),
        .rb_sel              (rb_sel),
        .rb_dir_sel          (rb_dir_sel),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack),
        .rb_rdata            (rb_rdata),
        .rb_err              (rb_err),
        .rb_dir_ack          (rb_dir_ack),
        .rb_dir_rdata        (rb_dir_rdata),
        .rb_dir_err          (rb_dir_err),
        .crc_mem_valid       (crc_mem_valid),
        .crc_mem_word        (crc_mem_word),
        .crc_mem_first_index (crc_mem_first_index),
        .memory_ready        (memory_ready),
        .ro_data             (ro_data),
        .ro_last             (ro_last),
        .ro_valid            (ro_valid),
        .ro_open             (ro_open),
        .ro_ready            (ro_ready),
        .ro_accepted         (ro_accepted),
        .sdram_cke           (sdram_cke),
        .sdram_cs_n          (sdram_cs_n),
        .sdram_ras_n         (sdram_ras_n),
        .sdram_cas_n         (sdram_cas_n),
        .sdram_we_n          (sdram_we_n),
        .sdram_ba            (sdram_ba),
        .sdram_a             (sdram_a),
        .sdram_dqm           (sdram_dqm),
        .sdram_dq_out        (sdram_dq_out),
        .sdram_dq_oe         (sdram_dq_oe),
        .sdram_dq_in         (sdram_dq_in)
    );

    sdram_model memory (
        .clk    (clk_mem),
        .cke    (sdram_cke),
        .cs_n   (sdram_cs_n),
        .ras_n  (sdram_ras_n),
        .cas_n  (sdram_cas_n),
        .we_n   (sdram_we_n),
        .ba     (sdram_ba),
        .a      (sdram_a),
        .dqm    (sdram_dqm),
        .dq_in  (sdram_dq_out),
        .dq_oe  (sdram_dq_oe),
        .dq_out (sdram_dq_in),
        .errors (sdram_errors)
    );

    // Bridge model: a taken word is accepted some clocks later, in order. A USB reset
    // drops the words taken and not yet accepted, and the count runs on, as the host
    // port's does.
    integer      errors;
    logic        host_enable;
    integer      ready_percent;
    logic [32:0] in_flight [64];
    integer      in_flight_count;
    integer      accept_wait;
    logic        accept_hold;
    integer      arm_count;
    integer      taken_count;

    always @(posedge clk_dsp)
        if (trig_arm)
            arm_count = arm_count + 1;

    // arming timestamp, taken as the top level takes trig_arm_ts
    logic [63:0] y_ts_late [2];
    logic [63:0] arm_ts;

    always @(posedge clk_dsp) begin
        y_ts_late[0] <= y_ts;
        y_ts_late[1] <= y_ts_late[0];
        if (trig_arm)
            arm_ts <= y_ts_late[1];
    end

    // Word index of the first word written into the latest region, from the write stream.
    // Where ARM armed the region, that is the only sign of its first output.
    logic [62:0] region_word;
    logic        region_new = 1'b0;

    always @(posedge clk_dsp)
        if (trig_arm === 1'b1) begin
            region_new = 1'b1;
        end else if (region_new && crc_mem_valid === 1'b1) begin
            region_word = crc_mem_first_index[63:1];
            region_new  = 1'b0;
        end

    function automatic logic [63:0] region_start();
        return {region_word, 1'b0};
    endfunction

    // Placement of words in a region that waits. The word of output j lies at
    // (floor(j/2) - floor(origin/2)) mod S from the base while j lies in the segment being
    // written, whose first output is `first`. A gap or a flush after its last output `last`
    // leaves the region as it is, and the segment from `next` follows the words written, the
    // half word of an even last output included, so its origin lies that many words back.
    function automatic logic [63:0] origin_after(input logic [63:0] origin, input logic [63:0] first,
                                                 input logic [63:0] last, input logic [63:0] next);
        logic [63:0] words;
        words = $signed(last - first) >= 0 ? (last >> 1) - (origin >> 1) + 64'd1 : (first >> 1) - (origin >> 1);
        return {(next >> 1) - words, 1'b0};
    endfunction

    // what the host has received
    logic [31:0] stream [100000];
    logic        stream_last [100000];
    integer      stream_count;
    logic        host_open;
    integer      open_errors;

    always @(posedge clk_usb) begin
        if (rst_usb) begin
            in_flight_count = 0;
            accept_wait     = 0;
            ro_ready        <= 1'b0;
        end else begin
            if (in_flight_count > 0 && !accept_hold) begin
                if (accept_wait == 0) begin
                    stream[stream_count]      = in_flight[0][31:0];
                    stream_last[stream_count] = in_flight[0][32];
                    stream_count = stream_count + 1;
                    host_open = !in_flight[0][32];
                    for (int k = 0; k < 63; k++)
                        in_flight[k] = in_flight[k+1];
                    in_flight_count = in_flight_count - 1;
                    ro_accepted <= ro_accepted + 32'd1;
                    accept_wait = $urandom_range(0, 3);
                end else begin
                    accept_wait = accept_wait - 1;
                end
            end
            if (ro_valid && ro_ready) begin
                in_flight[in_flight_count] = {ro_last, ro_data};
                in_flight_count = in_flight_count + 1;
            end
            ro_ready <= host_enable && in_flight_count < 8 && $urandom_range(0, 99) < ready_percent;
        end
    end

    // With nothing in flight and no word offered, ro_open must say whether the host stands
    // inside a packet, also right after a usb reset, so no reply can enter a cut packet.
    always @(negedge clk_usb)
        if (!rst_usb && !ro_valid && in_flight_count == 0 && ro_open !== host_open) begin
            open_errors = open_errors + 1;
            if (open_errors <= 3)
                check(1'b0, $sformatf("ro_open %b while the host %s a packet", ro_open,
                                      host_open ? "stands inside" : "is between"));
        end

    // register access
    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_dsp);
        rb_sel   <= 1'b1;
        rb_we    <= 1'b1;
        rb_addr  <= address;
        rb_wdata <= data;
        @(posedge clk_dsp);
        rb_sel <= 1'b0;
        while (!rb_ack) @(posedge clk_dsp);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        @(posedge clk_dsp);
        rb_sel  <= 1'b1;
        rb_we   <= 1'b0;
        rb_addr <= address;
        @(posedge clk_dsp);
        rb_sel <= 1'b0;
        while (!rb_ack) @(posedge clk_dsp);
        data = rb_rdata;
    endtask

    task automatic dir_read(input integer entry, input integer word, output logic [31:0] data);
        @(posedge clk_dsp);
        rb_dir_sel <= 1'b1;
        rb_we      <= 1'b0;
        rb_addr    <= 16'(entry * 16 + word);
        @(posedge clk_dsp);
        rb_dir_sel <= 1'b0;
        while (!rb_dir_ack) @(posedge clk_dsp);
        data = rb_dir_rdata;
    endtask

    // an unknown condition fails too
    task automatic check(input logic condition, input string message);
        if (condition !== 1'b1) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // The controller keeps its timer zero flags a clock ahead and its plan flags in
    // merged registers, and its write shift register copies the waiting burst only
    // while idle. All are checked every clock.
    always @(posedge clk_mem)
        if (!rst_mem) begin
            check(dut.memory.sdram.wait_done == (dut.memory.sdram.wait_count == 0), "sdram wait flag");
            check(dut.memory.sdram.column_done == (dut.memory.sdram.column_wait == 0), "sdram column flag");
            check(dut.memory.sdram.precharge_done == (dut.memory.sdram.precharge_wait == 0),
                  "sdram precharge flag");
            check(dut.memory.sdram.write_gap_done == (dut.memory.sdram.column_wait == 0
                                                      && dut.memory.sdram.write_after_read == 0),
                  "sdram write gap flag");
            check(dut.memory.sdram.plan_column_write == (dut.memory.sdram.plan_valid && dut.memory.sdram.plan_fresh
                                                         && dut.memory.sdram.plan_hit && dut.memory.sdram.plan_write),
                  "sdram write plan flag");
            check(dut.memory.sdram.plan_column_read == (dut.memory.sdram.plan_valid && dut.memory.sdram.plan_fresh
                                                        && dut.memory.sdram.plan_hit && !dut.memory.sdram.plan_write),
                  "sdram read plan flag");
            check(!dut.memory.sdram.burst_issue || dut.memory.sdram.shift_left == 0,
                  "write command while the shift register is busy");
        end

    // The record engine and the ring keep several flags and comparisons in registers
    // made a clock ahead. Each is checked against its plain form.
    logic [3:0]  fault_before;
    logic [63:0] good_before;
    logic        fits_before;
    logic [RING_LOG2:0] free_before;
    logic        done_before;

    always @(posedge clk_dsp) begin
        if (!dut.rst_record) begin
            check(dut.record.offset_last == (dut.record.write_offset + 26'd1 == dut.record.region_size),
                  "record region wrap flag");
            check(dut.record.fault_event == |(dut.record.fault_slices & ~fault_before), "record fault event");
            check({dut.record.parity_emit, dut.record.parity_pair, dut.record.parity_mark,
                   dut.record.parity_pending} == {4{dut.record.out_index[0]}}, "record index parity copies");
            check(dut.record.mark_word == dut.record.next_word_index[5:0], "record mark word copy");
            if (dut.record.state == dut.record.FAULT && dut.record.fault_step == 3'd5)
                check(dut.record.written_below == (dut.record.written_outputs < good_before),
                      "record fault length comparison");
        end
        fault_before = dut.rst_record ? 4'd0 : dut.record.fault_slices;
        good_before  = dut.record.good_none || $signed(dut.record.good_difference) <= 0 ? 64'd0
                       : dut.record.good_difference;
        if (!dut.rst_ring)
            check(dut.ring.space_fits == fits_before, "ring free space comparison");
        check(dut.record.ring_up === dut.ring.ring_up, "ring down flag copy");
        // the length is unknown in simulation until the first entry of its slot is written
        if (!dut.rst_ring && !$isunknown(done_before))
            check(dut.ring.oldest_done == done_before, "ring release comparison");
        free_before  = dut.ring.released - dut.ring.alloc;
        free_before  = free_before ^ (RING_LOG2+1)'(1 << RING_LOG2);
        fits_before  = dut.rst_ring ? 1'b0 : {1'b0, free_before} >= dut.record.next_size;
        // inside a restart pad the position lies behind the record's start
        done_before  = dut.rst_ring ? 1'b0
                       : $signed(dut.ring.accepted - dut.ring.start_position) >= $signed(dut.ring.oldest_length);
    end

    // A port A write and a taken port B read of one directory address must lie at least a
    // clk_dsp period apart, because the block RAM gives undefined read data otherwise. The
    // reader takes a header word two clocks after the read that fetched it.
    localparam realtime COLLISION_GUARD = 10.0;

    realtime     dir_written [2048];
    realtime     dir_taken   [2048];
    realtime     read_time   [3];
    logic [10:0] read_address [3];

    initial
        for (int k = 0; k < 2048; k++) begin
            dir_written[k] = -1.0e9;
            dir_taken[k]   = -1.0e9;
        end

    always @(posedge clk_dsp)
        if (dut.engine_dir_write === 1'b1) begin
            check($realtime - dir_taken[dut.dir_address_a] >= COLLISION_GUARD,
                  $sformatf("directory word %h written %0.1f ns after the reader read it", dut.dir_address_a,
                            $realtime - dir_taken[dut.dir_address_a]));
            dir_written[dut.dir_address_a] = $realtime;
        end

    always @(posedge clk_mem) begin
        for (int k = 2; k > 0; k--) begin
            read_time[k]    = read_time[k-1];
            read_address[k] = read_address[k-1];
        end
        read_time[0]    = $realtime;
        read_address[0] = dut.dir_address_b;
        if (dut.memory.reader.state == dut.memory.reader.HEADER_WORD && dut.memory.reader.literal_push === 1'b1) begin
            check(read_time[2] - dir_written[read_address[2]] >= COLLISION_GUARD
                  || dir_written[read_address[2]] - read_time[2] >= COLLISION_GUARD,
                  $sformatf("directory word %h read %0.1f ns from a write", read_address[2],
                            read_time[2] - dir_written[read_address[2]]));
            dir_taken[read_address[2]] = read_time[2];
        end
    end

    // reference CRC-32 over 32-bit words, bit 0 first
    function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [31:0] data);
        logic [31:0] c;
        c = state;
        for (int i = 0; i < 32; i++) begin
            if (c[0] ^ data[i])
                c = (c >> 1) ^ 32'hEDB88320;
            else
                c = c >> 1;
        end
        return c;
    endfunction

    // records the test expects, in readout order
    logic [63:0] expect_trigger [16];
    logic        expect_lost    [16];
    logic        expect_short   [16];
    integer      expect_padded  [16];
    integer      expect_count;

    task automatic trigger_at(input logic [63:0] j);
        logic [63:0] t;
        t = j * 64'd8 + 64'd3;
        while (out_index + 64'd4 < j) @(posedge clk_dsp);
        @(posedge clk_dsp);
        trig_valid <= 1'b1;
        trig_ts    <= t;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
    endtask

    // take one record: arm is already on, the trigger comes PRE + 40 outputs later
    task automatic take_record(input logic lost);
        logic [63:0] j;
        while (arm_count <= taken_count) @(posedge clk_dsp);
        taken_count = taken_count + 1;
        j = out_index + 64'(PRE) + 64'd40;
        trigger_at(j);
        expect_trigger[expect_count] = j * 64'd8 + 64'd3;
        expect_lost[expect_count]    = lost;
        expect_short[expect_count]   = 1'b0;
        expect_padded[expect_count]  = 0;
        expect_count = expect_count + 1;
    endtask

    // walk the received stream and compare every packet with the expected records
    task automatic check_stream(input integer records);
        check_stream_from(0, 0, records);
    endtask

    task automatic check_stream_from(input integer start, input integer first_record, input integer records);
        integer      position;
        integer      record;
        logic [31:0] header;
        logic [31:0] entry [16];
        logic [63:0] first;
        logic [63:0] j;
        logic [31:0] want;
        logic [31:0] crc;
        logic [31:0] valid;
        integer      words;
        integer      count;
        position = start;
        for (record = first_record; record < first_record + records; record++) begin
            check(position < stream_count, "stream ends before every record");
            if (position >= stream_count)
                return;
            header = stream[position];
            check(header[31:16] == {8'h90, 8'(record - first_record)}, $sformatf("record %0d header word %h", record, header));
            check(header[15:0] == 16'd16, "header packet count");
            for (int k = 0; k < 16; k++)
                entry[k] = stream[position + 1 + k];
            check(stream_last[position + 16], "header packet last flag");
            position = position + 17;

            // a header cut by a memory reset is filled up with zero words
            if (expect_padded[record] != 0) begin
                for (int k = expect_padded[record]; k < 16; k++)
                    check(entry[k] == 0, $sformatf("padded header word %0d is %h", k, entry[k]));
                header = stream[position];
                check(header == {8'h92, 8'(record - first_record), 16'd1}, $sformatf("end after a padded header %h", header));
                position = position + 2;
                continue;
            end
            check(entry[0] == 32'(record - first_record), "entry sequence number");
            check(entry[1][0], "entry closed flag");
            check(entry[1][3] == expect_lost[record], $sformatf("record %0d lost flag %b", record, entry[1][3]));
            check({entry[3], entry[2]} == expect_trigger[record], "entry trigger time");
            first = {entry[5], entry[4]};
            check(first == (expect_trigger[record] >> 3) - 64'(PRE), "entry j_first");
            check(entry[8] == 32'(PRE + POST), "entry allocated length");

            // word 10 reserved, 11 and 12 the region, data only for the valid outputs
            valid = entry[7];
            check(entry[10] == 0, $sformatf("record %0d entry word 10 is %h", record, entry[10]));
            check(entry[12] == 32'(PRE / 2 + POST / 2 + 33), $sformatf("record %0d region size %0d", record, entry[12]));
            check(entry[9] >= entry[11] && entry[9] < entry[11] + entry[12],
                  $sformatf("record %0d start %0d outside its region at %0d", record, entry[9], entry[11]));
            check(entry[13] == 0 && entry[14] == 0 && entry[15] == 0, "entry words 13 to 15");
            if (expect_short[record])
                check(valid < 32'(PRE + POST) && entry[1][5], $sformatf("record %0d valid length %0d, flags %h",
                                                                        record, valid, entry[1]));
            else
                check(valid == 32'(PRE + POST), $sformatf("record %0d valid length %0d", record, valid));
            words = expect_lost[record] || valid == 0 ? 0
                    : 32'((first + 64'(valid) - 64'd1) >> 1) - 32'(first >> 1) + 1;
            crc = 32'hFFFFFFFF;
            if (words > 0) begin
                header = stream[position];
                check(header[31:16] == {8'h91, 8'(record - first_record)}, $sformatf("data header %h", header));
                count = header[15:0];
                check(count == words, $sformatf("data count %0d, want %0d", count, words));
                position = position + 1;
                for (int w = 0; w < count; w++) begin
                    j = {first[63:1], 1'b0} + 64'(2 * w);
                    want = {sample(j + 64'd1), sample(j)};
                    if (w == 0 && first[0])
                        want[15:0] = stream[position][15:0];
                    if (j + 64'd1 > first + 64'(PRE + POST - 1))
                        want[31:16] = 16'd0;
                    if (expect_short[record] && j + 64'd1 > first + 64'(valid) - 64'd1)
                        want[31:16] = stream[position][31:16];
                    check(stream[position] == want, $sformatf("record %0d word %0d is %h, want %h",
                                                              record, w, stream[position], want));
                    crc = crc_word(crc, stream[position]);
                    check(stream_last[position] == (w == count - 1), "data last flag");
                    position = position + 1;
                end
            end
            header = stream[position];
            check(header == {8'h92, 8'(record - first_record), 16'd1}, $sformatf("end header %h", header));
            check(stream[position + 1] == ~crc, $sformatf("record %0d crc %h, want %h",
                                                          record, stream[position + 1], ~crc));
            check(stream_last[position + 1], "end packet last flag");
            position = position + 2;
        end
        check(position == stream_count, $sformatf("%0d words beyond the records", stream_count - position));
    endtask

    // wait for at least the given words, then until the stream has been quiet a while
    task automatic wait_stream(input integer words, input integer limit);
        integer waited;
        integer quiet;
        integer seen;
        waited = 0;
        quiet  = 0;
        seen   = stream_count;
        while ((stream_count < words || quiet < 3000) && waited < limit) begin
            @(posedge clk_usb);
            waited = waited + 1;
            if (stream_count == seen) begin
                quiet = quiet + 1;
            end else begin
                quiet = 0;
                seen  = stream_count;
            end
        end
    endtask

    task automatic wait_until(input integer words);
        while (stream_count < words) @(posedge clk_usb);
    endtask

    function automatic integer record_words(input logic lost);
        return lost ? 19 : 19 + 1 + (PRE + POST) / 2;
    endfunction

    task automatic start_up();
        logic [31:0] status;
        repeat (5) @(posedge clk_dsp);
        rst_dsp = 1'b0;
        rst_mem_power = 1'b0;
        rst_mem = 1'b0;
        rst_usb = 1'b0;
        status = 0;
        while (!status[6]) begin
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h04, status);
        end
        reg_write(16'h01, PRE);
        reg_write(16'h02, POST);
    endtask

    // The bridge stops accepting some clocks before the reset, as it does when its
    // clock stops, so words taken by the host port are dropped by the reset. An
    // acceptance in the very clock of an asynchronous reset is not counted.
    task automatic usb_reset(input integer clocks, input logic need_in_flight);
        @(posedge clk_usb);
        accept_hold = 1'b1;
        repeat (12) @(posedge clk_usb);
        check(in_flight_count > 0 || !need_in_flight, "no word in flight at the usb reset");
        @(negedge clk_usb);
        rst_usb = 1'b1;
        repeat (clocks) @(posedge clk_usb);
        @(negedge clk_usb);
        rst_usb     = 1'b0;
        accept_hold = 1'b0;
    endtask

    // tests

    task automatic test_smoke();
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 3);
        reg_write(16'h00, 32'h1);
        for (int r = 0; r < 3; r++)
            take_record(1'b0);
        wait_stream(3 * record_words(1'b0), 20000);
        check_stream(3);
    endtask

    // a usb reset in the middle of a record's data, twice within a few clocks
    task automatic test_usb_reset();
        start_up();
        host_enable = 1'b1;
        ready_percent = 60;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        wait_until(30);
        usb_reset(3, 1'b1);

        // the second one lands while SDRAM reads of the rewound stream are in flight
        @(posedge clk_mem);
        while (!dut.memory.sdram.read_issue || !dut.memory.reader.skip_done) @(posedge clk_mem);
        #1;
        rst_usb = 1'b1;
        repeat (2) @(posedge clk_usb);
        @(negedge clk_usb);
        rst_usb = 1'b0;
        take_record(1'b0);
        wait_stream(2 * record_words(1'b0), 40000);
        check_stream(2);
    endtask

    // a usb reset just as a record's end packet has been accepted
    task automatic test_usb_reset_boundary();
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        wait_stream(record_words(1'b0), 20000);
        usb_reset(4, 1'b0);
        take_record(1'b0);
        wait_until(record_words(1'b0) + 3);
        usb_reset(4, 1'b1);
        wait_stream(2 * record_words(1'b0), 40000);
        check_stream(2);
    endtask

    // A second memory reset while a lost header is being read. The header packet is
    // filled up with zeros, its end packet follows, and it is never sent twice.
    task automatic test_memory_reset_twice();
        logic [31:0] value;
        start_up();
        host_enable = 1'b0;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b1);
        take_record(1'b1);
        repeat (400) @(posedge clk_dsp);
        memory_reset();
        ready_percent = 20;
        host_enable   = 1'b1;
        wait_until(6);
        host_enable = 1'b0;
        repeat (50) @(posedge clk_usb);
        expect_padded[0] = stream_count - 1;
        memory_reset();
        ready_percent = 90;
        host_enable   = 1'b1;
        wait_stream(2 * record_words(1'b1), 40000);
        check_stream(2);
        reg_read(16'h0B, value);
        check(value == 32'd2, $sformatf("%0d records counted lost", value));
    endtask

    task automatic memory_reset();
        logic [31:0] value;
        rst_mem = 1'b1;
        repeat (10) @(posedge clk_mem);
        rst_mem = 1'b0;
        value = 0;
        while (!value[6]) begin
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h04, value);
        end
    endtask

    // two closed records unread at a memory reset come out lost, the next one whole
    task automatic test_memory_reset();
        logic [31:0] value;
        start_up();
        host_enable = 1'b0;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b1);
        take_record(1'b1);
        repeat (400) @(posedge clk_dsp);
        memory_reset();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        wait_stream(2 * record_words(1'b1) + record_words(1'b0), 40000);
        check_stream(3);
        dir_read(0, 1, value);
        check(value[3], "directory window shows record 0 lost");
        reg_read(16'h09, value);
        check(value == 32'd97, $sformatf("release pointer %0d after the lost records", value));
    endtask

    // A DSP reset while a long data packet is read. The words already in the readout
    // FIFO go out, the rest of the packet is filled up with zero words, and the records
    // taken after the reset start again at sequence number 0.
    task automatic test_dsp_reset();
        logic [31:0] value;
        integer      count;
        integer      cut;
        integer      zero;
        start_up();
        host_enable   = 1'b1;
        ready_percent = 10;
        reg_write(16'h01, 2048);
        reg_write(16'h02, 2048);
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        trigger_at(out_index + 64'd2100);
        wait_until(40);
        @(posedge clk_dsp);
        rst_dsp = 1'b1;
        repeat (4) @(posedge clk_dsp);
        rst_dsp = 1'b0;

        // an access in the first clock after the reset ends
        reg_read(16'h06, value);
        check(value == 0, "sequence number after the dsp reset");
        repeat (2000) @(posedge clk_dsp);
        cut = stream_count;
        ready_percent = 90;
        arm_count     = 0;
        taken_count   = 0;
        expect_count  = 1;
        reg_write(16'h01, PRE);
        reg_write(16'h02, POST);
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        wait_stream(cut + record_words(1'b0), 40000);

        check(stream[0][31:16] == 16'h9000 && stream[17][31:16] == 16'h9100, "stream before the reset");
        count = stream[17][15:0];
        check(stream_last[17 + count], "data packet filled up to its count");
        zero = 18 + count;
        for (int k = 18 + count; k >= 18; k--)
            if (stream[k] == 0)
                zero = k;
        for (int k = zero; k <= 17 + count; k++)
            check(stream[k] == 0, $sformatf("word %0d of the filled packet is %h", k, stream[k]));
        check(zero < 18 + count, "no zero words fill the cut packet");
        check_stream_from(18 + count, 1, 1);
    endtask

    // A memory reset while a 2,048-word data packet is read. The packet is filled up
    // with zero words, and the record follows again as a lost header and its end.
    task automatic test_memory_reset_data();
        integer count;
        integer zero;
        integer position;
        start_up();
        host_enable   = 1'b1;
        ready_percent = 10;
        reg_write(16'h01, 2048);
        reg_write(16'h02, 2048);
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        trigger_at(out_index + 64'd2100);
        wait_until(200);
        memory_reset();
        ready_percent = 90;
        wait_stream(18, 80000);

        check(stream[0] == 32'h90000010 && stream[17][31:16] == 16'h9100, "stream before the reset");
        count = stream[17][15:0];
        check(stream_last[17 + count], "data packet filled up to its count");
        zero = 18 + count;
        for (int k = 17 + count; k >= 18; k--)
            if (stream[k] == 0)
                zero = k;
        check(zero > 200 && zero < 18 + count, $sformatf("fill starts at word %0d", zero));
        for (int k = zero; k <= 17 + count; k++)
            check(stream[k] == 0, $sformatf("word %0d of the filled packet is %h", k, stream[k]));
        position = 18 + count;
        check(stream[position] == 32'h90000010, $sformatf("lost header %h", stream[position]));
        check(stream[position + 2][3], "lost flag in the header sent again");
        check(stream[position + 17] == 32'h92000001 && stream[position + 18] == 0, "end of the lost record");
        check(stream_count == position + 19, $sformatf("%0d words in the stream", stream_count));
    endtask

    // A trigger for the next region that comes while a record is still open is held and
    // taken once the engine waits again. A later one before the close is ignored.
    task automatic test_held_trigger();
        logic [63:0] j_end;
        logic [63:0] j;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        while (dut.record.state != dut.record.POST) @(posedge clk_dsp);
        j_end = (expect_trigger[0] >> 3) - 64'(PRE) + 64'(PRE + POST);
        j = j_end + 64'd32 + 64'(PRE) + 64'd3;
        check(out_index < j_end, "the first record closed before the early trigger");
        @(posedge clk_dsp);
        trig_valid <= 1'b1;
        trig_ts    <= j * 64'd8 + 64'd3;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
        repeat (10) @(posedge clk_dsp);
        check(dut.record.held_valid, "early trigger not held");
        trig_valid <= 1'b1;
        trig_ts    <= (j + 64'd5) * 64'd8 + 64'd3;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
        expect_trigger[1] = j * 64'd8 + 64'd3;
        expect_lost[1]    = 1'b0;
        expect_short[1]   = 1'b0;
        expect_padded[1]  = 0;
        expect_count      = 2;
        wait_stream(2 * record_words(1'b0), 40000);
        check_stream(2);
    endtask

    // After ARM the engine takes outputs from about 15 outputs before the arming
    // timestamp. A trigger with j_first one output short of ceil(t_arm/R) is ignored, and
    // the next one, at exactly that output, is accepted.
    task automatic test_arming_bound();
        logic [63:0] j_arm;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        taken_count = 1;
        repeat (2) @(posedge clk_dsp);
        j_arm = (arm_ts + 64'd7) >> 3;
        check(arm_ts[2:0] != 3'd0, "arming timestamp is a multiple of R");
        check(dut.record.segment_started && $signed(dut.record.segment_first - (j_arm - 64'd1)) < 0,
              $sformatf("segment starts at %0d, arming output %0d", dut.record.segment_first, j_arm));
        trigger_at(j_arm - 64'd1 + 64'(PRE));
        repeat (20) @(posedge clk_dsp);
        check(dut.record.state == dut.record.PRE, "trigger before the arming timestamp accepted");
        trigger_at(j_arm + 64'(PRE));
        expect_trigger[0] = (j_arm + 64'(PRE)) * 64'd8 + 64'd3;
        expect_lost[0]    = 1'b0;
        expect_short[0]   = 1'b0;
        expect_padded[0]  = 0;
        expect_count      = 1;
        wait_stream(record_words(1'b0), 20000);
        check_stream(1);
    endtask

    // A usb reset while the zero words that fill the cut packet go out. The rewind
    // resumes inside the fill, and the ring holds the record until its lost stream is
    // accepted.
    task automatic test_memory_reset_pad_usb();
        integer count;
        integer zero;
        integer position;
        integer cut;
        logic [31:0] value;
        start_up();
        host_enable   = 1'b1;
        ready_percent = 10;
        reg_write(16'h01, 2048);
        reg_write(16'h02, 2048);
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        trigger_at(out_index + 64'd2100);
        wait_until(200);
        memory_reset();
        while (dut.ring.oldest_padding !== 1'b1) @(posedge clk_dsp);
        cut = stream_count;
        wait_until(cut + 40);
        check(dut.ring.oldest_padding === 1'b1, "the fill is over before the usb reset");
        check(dut.ring.oldest_seq == 0, "record released during the fill");
        usb_reset(4, 1'b0);
        ready_percent = 90;
        wait_stream(18, 80000);

        count = stream[17][15:0];
        check(stream_last[17 + count], "data packet filled up to its count");
        zero = 18 + count;
        for (int k = 17 + count; k >= 18; k--)
            if (stream[k] == 0)
                zero = k;
        check(zero < cut + 40, $sformatf("fill starts at word %0d", zero));
        for (int k = zero; k <= 17 + count; k++)
            check(stream[k] == 0, $sformatf("word %0d of the filled packet is %h", k, stream[k]));
        position = 18 + count;
        check(stream[position] == 32'h90000010, $sformatf("lost header %h", stream[position]));
        check(stream[position + 2][3], "lost flag in the header sent again");
        check(stream[position + 17] == 32'h92000001 && stream[position + 18] == 0, "end of the lost record");
        check(stream_count == position + 19, $sformatf("%0d words in the stream", stream_count));
        repeat (200) @(posedge clk_dsp);
        reg_read(16'h09, value);
        check(dut.ring.oldest_seq == 1, "lost record not released after its stream");
    endtask

    // A slice fault after the trigger of the second record, with good_ts five outputs
    // before the end of the first. The first record becomes suspect, the second gets
    // the fault flag, the slice mask and a valid length of 0.
    task automatic test_fault();
        logic [31:0] value;
        logic [63:0] last_first;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        last_first = (expect_trigger[0] >> 3) - 64'(PRE) + 64'(PRE + POST - 1);
        while (arm_count < 2) @(posedge clk_dsp);
        // the second region starts 32 outputs after the first record's last output
        trigger_at(last_first + 64'd33 + 64'(PRE) + 64'd6);
        repeat (20) @(posedge clk_dsp);
        good_ts      <= (last_first - 64'd5) * 64'd8 + 64'd134;
        fault_slices <= 4'b0100;
        repeat (200) @(posedge clk_dsp);
        fault_slices <= 4'b0000;
        wait_stream(record_words(1'b0), 20000);

        dir_read(0, 1, value);
        check(value[2], $sformatf("first record not suspect, flags %h", value));
        dir_read(1, 1, value);
        check(value[1] && !value[2] && value[27:24] == 4'b0100, $sformatf("second record flags %h", value));
        dir_read(1, 7, value);
        check(value == 0, $sformatf("second record valid length %0d", value));
        reg_read(16'h04, value);
        check(value[9:8] == 2'b00, $sformatf("suspect walk status %b", value[9:8]));
        reg_read(16'h0D, value);
        check(value == 0, $sformatf("first suspect record %0d", value));
        reg_read(16'h0E, value);
        check(value == 1, $sformatf("end of the suspect records %0d", value));

        // the second record goes out as its header and an end packet with no data
        check(stream_count >= 19, "second record missing");
        check(stream[stream_count - 19] == 32'h90010010, "second record header");
        check(stream[stream_count - 17][1], "fault flag in the sent header");
        check(stream[stream_count - 2] == 32'h92010001 && stream[stream_count - 1] == 32'h0, "second record end");
        stream_count = stream_count - 19;
        check_stream(1);
    endtask

    // Two records are read out and released before a fault whose good_ts lies five
    // outputs before the end of the first. The registers give both as suspect, and
    // their entries in the directory window carry the flag, while the headers already
    // sent keep the flags they had.
    task automatic test_suspect_after_readout();
        logic [31:0] value;
        logic [63:0] last_first;
        integer      second;
        integer      third;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 3);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        last_first = (expect_trigger[0] >> 3) - 64'(PRE) + 64'(PRE + POST - 1);
        take_record(1'b0);
        wait_stream(2 * record_words(1'b0), 40000);
        check_stream(2);
        while (dut.ring.oldest_seq != 2) @(posedge clk_dsp);
        while (arm_count < 3) @(posedge clk_dsp);
        trigger_at(out_index + 64'(PRE) + 64'd6);
        repeat (20) @(posedge clk_dsp);
        // the walk's last position as after 300 records without a fault
        dut.record.walk_seq = dut.record.seq - 32'd300;
        repeat (2) @(posedge clk_dsp);
        good_ts      <= (last_first - 64'd5) * 64'd8 + 64'd134;
        fault_slices <= 4'b0001;
        repeat (200) @(posedge clk_dsp);
        fault_slices <= 4'b0000;
        wait_stream(2 * record_words(1'b0) + 19, 20000);

        second = 0;
        third  = 0;
        for (int k = 0; k < stream_count; k++) begin
            if (stream[k] == 32'h90010010)
                second = k;
            if (stream[k] == 32'h90020010)
                third = k;
        end
        check(second > 0 && third > second, "headers of the second and third records");
        check(!stream[2][2] && !stream[second + 2][2], "suspect flag in a header sent before the fault");
        for (int r = 0; r < 2; r++) begin
            dir_read(r, 1, value);
            check(value[2], $sformatf("record %0d not suspect in the directory, flags %h", r, value));
        end
        dir_read(2, 1, value);
        check(value[1] && !value[2], $sformatf("third record flags %h", value));
        reg_read(16'h04, value);
        check(value[9:8] == 2'b00, $sformatf("suspect walk status %b", value[9:8]));
        reg_read(16'h0D, value);
        check(value == 0, $sformatf("first suspect record %0d", value));
        reg_read(16'h0E, value);
        check(value == 2, $sformatf("end of the suspect records %0d", value));
        check(stream_count == third + 19, $sformatf("%0d words in the stream", stream_count));
    endtask

    // A stop during the post-trigger region. The record is closed with the truncated
    // flag, and its data packet covers only the outputs written before the stop.
    task automatic test_stop_after_trigger();
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        expect_short[0] = 1'b1;
        repeat (25) @(posedge clk_dsp);
        reg_write(16'h00, 32'h2);
        wait_stream(19, 20000);
        check_stream(1);
    endtask

    // a stop before the trigger leaves the region to the next record
    task automatic test_stop_before_trigger();
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        taken_count = 1;
        repeat (30) @(posedge clk_dsp);
        reg_write(16'h00, 32'h2);
        repeat (20) @(posedge clk_dsp);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        wait_stream(record_words(1'b0), 20000);
        check_stream(1);
    endtask

    // A ratio change while the engine waits for its trigger. The cascade flushes and takes
    // R = 32 a clock later, and the record taken after it carries L = 5.
    task automatic test_ratio_while_armed();
        logic [31:0] value;
        logic [63:0] j;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        repeat (40) @(posedge clk_dsp);
        flush <= 1'b1;
        @(posedge clk_dsp);
        flush      <= 1'b0;
        ratio_log2 <= 4'd5;
        repeat (PRE + 40) @(posedge clk_dsp);
        j = out_index + 64'd20;
        trig_valid <= 1'b1;
        trig_ts    <= j * 64'd32 + 64'd7;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
        value = 0;
        while (value != 1) begin
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h05, value);
        end
        dir_read(0, 1, value);
        check(value[0] && value[11:8] == 4'd5, $sformatf("record flags %h after the ratio change", value));
        dir_read(0, 4, value);
        check(value == 32'(j - 64'(PRE)), $sformatf("record j_first %0d, want %0d", value, j - 64'(PRE)));
    endtask

    // A trigger whose j_first lies 9 outputs before the next arming output, sent so that it
    // reaches the engine at each clock from the end of the close to the first waiting
    // clocks. It is ignored every time, and the record after it takes the next trigger.
    task automatic test_trigger_before_rearm();
        logic [31:0] value;
        logic [63:0] j;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 0);
        reg_write(16'h00, 32'h1);
        for (int step = 0; step < 6; step++) begin
            take_record(1'b0);
            while (!(dut.record.state == dut.record.DIRECTORY && dut.record.dir_word == 4'(8 + step)))
                @(posedge clk_dsp);
            j = dut.record.rearm_output - 64'd9 + 64'(PRE);
            trig_valid <= 1'b1;
            trig_ts    <= j * 64'd8 + 64'd3;
            @(posedge clk_dsp);
            trig_valid <= 1'b0;
            repeat (30) @(posedge clk_dsp);
            check(dut.record.state == dut.record.PRE,
                  $sformatf("step %0d: trigger with j_first %0d before the arming output taken", step, j - 64'(PRE)));
        end
        reg_write(16'h00, 32'h2);
        wait_stream(6 * record_words(1'b0), 40000);
        check_stream(6);
        reg_read(16'h0C, value);
        check(value == 0, $sformatf("%0d late triggers", value));
    endtask

    // Triggers that arrive k outputs after their own output, with k swept across the edge
    // of the pre-trigger region. Each one either makes an exact record, closed at once, or
    // is dropped and counted in LATE_TRIGGERS.
    task automatic test_late_trigger_edge();
        logic [31:0] value;
        logic [63:0] j;
        integer      arms;
        integer      late;
        late = 0;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        for (int k = 116; k < 136; k++) begin
            arms = arm_count;
            reg_write(16'h00, 32'h1);
            while (arm_count == arms) @(posedge clk_dsp);
            repeat (300) @(posedge clk_dsp);
            // an even j_first, so the record's last word holds two outputs
            if (out_index[0] != 1'(k))
                @(posedge clk_dsp);
            j = out_index - 64'(k);
            trig_valid <= 1'b1;
            trig_ts    <= j * 64'd8 + 64'd3;
            @(posedge clk_dsp);
            trig_valid <= 1'b0;
            repeat (30) @(posedge clk_dsp);
            if (dut.record.state == dut.record.PRE) begin
                late = late + 1;
                reg_read(16'h0C, value);
                check(value == 32'(late), $sformatf("k = %0d: dropped trigger not counted late", k));
                reg_write(16'h00, 32'h2);
            end else begin
                expect_trigger[expect_count] = j * 64'd8 + 64'd3;
                expect_lost[expect_count]    = 1'b0;
                expect_short[expect_count]   = 1'b0;
                expect_padded[expect_count]  = 0;
                expect_count = expect_count + 1;
            end
            while (dut.record.state != dut.record.IDLE) @(posedge clk_dsp);
        end
        check(late > 0 && expect_count > 0, $sformatf("%0d taken and %0d late", expect_count, late));
        wait_stream(expect_count * record_words(1'b0), 40000);
        check_stream(expect_count);
    endtask

    // Triggers whose last output j_first + PRE + POST - 1 arrives from eight clocks before
    // their acceptance to four after it, with the last output odd and even. Each record is
    // exact and ends with that output.
    task automatic test_end_at_acceptance();
        logic [63:0] j;
        integer      arms;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        for (int k = POST - 12; k < POST + 4; k++) begin
            arms = arm_count;
            reg_write(16'h00, 32'h1);
            while (arm_count == arms) @(posedge clk_dsp);
            repeat (300) @(posedge clk_dsp);
            if (out_index[0] != 1'(k))
                @(posedge clk_dsp);
            j = out_index - 64'(k);
            trig_valid <= 1'b1;
            trig_ts    <= j * 64'd8 + 64'd3;
            @(posedge clk_dsp);
            trig_valid <= 1'b0;
            repeat (30) @(posedge clk_dsp);
            check(dut.record.state != dut.record.PRE, $sformatf("k = %0d: trigger not taken", k));
            expect_trigger[expect_count] = j * 64'd8 + 64'd3;
            expect_lost[expect_count]    = 1'b0;
            expect_short[expect_count]   = 1'b0;
            expect_padded[expect_count]  = 0;
            expect_count = expect_count + 1;
            while (dut.record.state != dut.record.IDLE) @(posedge clk_dsp);
        end
        wait_stream(expect_count * record_words(1'b0), 40000);
        check_stream(expect_count);
    endtask

    // A record that closed before a DSP reset leaves nothing in the directory window, and
    // a suspect walk after the reset ends at the entry that it left.
    task automatic test_dsp_reset_directory();
        logic [31:0] value;
        logic [63:0] last_first;
        start_up();
        host_enable = 1'b1;
        repeat (2000) @(posedge clk_dsp);
        // the record takes entry 127, as after 127 records
        dut.record.seq = 32'd127;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        value = 0;
        while (value != 1) begin
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h05, value);
        end
        dir_read(127, 1, value);
        check(value[0], $sformatf("entry 127 flags %h before the reset", value));
        @(posedge clk_dsp);
        rst_dsp = 1'b1;
        repeat (4) @(posedge clk_dsp);
        rst_dsp = 1'b0;
        for (int w = 0; w < 16; w++) begin
            dir_read(127, w, value);
            check(value == 0, $sformatf("entry 127 word %0d is %h after the reset", w, value));
        end

        // record 0 and a fault in record 1 with good_ts inside record 0
        arm_count    = 0;
        taken_count  = 0;
        expect_count = 0;
        value = 0;
        while (!value[6]) begin
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h04, value);
        end
        reg_write(16'h01, PRE);
        reg_write(16'h02, POST);
        reg_write(16'h03, 2);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        last_first = (expect_trigger[0] >> 3) - 64'(PRE) + 64'(PRE + POST - 1);
        while (arm_count < 2) @(posedge clk_dsp);
        trigger_at(last_first + 64'd33 + 64'(PRE) + 64'd6);
        repeat (20) @(posedge clk_dsp);
        good_ts      <= (last_first - 64'd5) * 64'd8 + 64'd134;
        fault_slices <= 4'b0100;
        repeat (200) @(posedge clk_dsp);
        fault_slices <= 4'b0000;
        reg_read(16'h0D, value);
        check(value == 0, $sformatf("first suspect record %0d", value));
        reg_read(16'h0E, value);
        check(value == 1, $sformatf("end of the suspect records %0d", value));
        dir_read(0, 1, value);
        check(value[2], $sformatf("record 0 not suspect, flags %h", value));
        dir_read(127, 1, value);
        check(value == 0, $sformatf("entry 127 flags %h after the walk", value));
    endtask

    // The reader is held at word 1 of each header by holding its room flag low, and let go
    // a growing time after a slice fault whose good_ts lies inside that record, so the
    // read it takes moves across the suspect walk's write of the same word. The directory
    // collision check above must never fire.
    task automatic test_walk_collision();
        logic [31:0] value;
        logic [63:0] j;
        integer      headers;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 0);
        reg_write(16'h00, 32'h1);
        for (int step = 0; step < 40; step++) begin
            while (arm_count <= step) @(posedge clk_dsp);
            j = out_index + 64'(PRE) + 64'd40;
            trigger_at(j);
            while (!(dut.memory.reader.state == dut.memory.reader.HEADER_ADDRESS
                     && dut.memory.reader.header_index == 4'd1)) @(posedge clk_mem);
            force dut.memory.reader.literal_room = 1'b0;
            @(posedge clk_dsp);
            good_ts      <= (j + 64'(POST) - 64'd6) * 64'd8 + 64'd134;
            fault_slices <= 4'b0001;
            #(150.0 + 2.5 * step);
            release dut.memory.reader.literal_room;
            repeat (40) @(posedge clk_dsp);
            fault_slices <= 4'b0000;
        end
        reg_write(16'h00, 32'h2);
        wait_stream(40 * record_words(1'b0), 200000);
        headers = 0;
        for (int k = 0; k < stream_count; k++)
            if (stream[k][31:24] == 8'h90 && stream[k][15:0] == 16'd16)
                headers = headers + 1;
        check(headers == 40, $sformatf("%0d headers", headers));
        reg_read(16'h0D, value);
        check(value == 39, $sformatf("first suspect record %0d", value));
    endtask

    // Packets of any record, whatever its PRE and POST: the valid length within the
    // allocated one, word 9 inside the region, and every valid output as sent.
    task automatic check_packets(input integer start, input integer records, output integer position);
        logic [31:0] header;
        logic [31:0] entry [16];
        logic [63:0] first;
        logic [63:0] j;
        logic [31:0] valid;
        logic [31:0] crc;
        integer      words;
        integer      count;
        position = start;
        for (int record = 0; record < records; record++) begin
            check(position + 19 <= stream_count, $sformatf("record %0d missing from the stream", record));
            if (position + 19 > stream_count)
                return;
            header = stream[position];
            check(header[31:24] == 8'h90 && header[15:0] == 16'd16, $sformatf("record %0d header %h", record, header));
            for (int k = 0; k < 16; k++)
                entry[k] = stream[position + 1 + k];
            position = position + 17;
            first = {entry[5], entry[4]};
            valid = entry[7];
            check(valid <= entry[8], $sformatf("record %0d valid length %0d above %0d", entry[0], valid, entry[8]));
            check(entry[9] >= entry[11] && entry[9] < entry[11] + entry[12],
                  $sformatf("record %0d start %0d outside its region at %0d", entry[0], entry[9], entry[11]));
            words = valid == 0 || valid > entry[8] ? 0 : 32'((first + 64'(valid) - 64'd1) >> 1) - 32'(first >> 1) + 1;
            crc = 32'hFFFFFFFF;
            if (words > 0) begin
                header = stream[position];
                count = header[15:0];
                check(header[31:24] == 8'h91 && count == words,
                      $sformatf("record %0d data header %h, want %0d words", entry[0], header, words));
                position = position + 1;
                for (int w = 0; w < count; w++) begin
                    j = {first[63:1], 1'b0} + 64'(2 * w);
                    if (j >= first && j < first + 64'(valid))
                        check(stream[position][15:0] == sample(j),
                              $sformatf("record %0d output %0d is %h", entry[0], j, stream[position][15:0]));
                    if (j + 64'd1 < first + 64'(valid))
                        check(stream[position][31:16] == sample(j + 64'd1),
                              $sformatf("record %0d output %0d is %h", entry[0], j + 64'd1, stream[position][31:16]));
                    crc = crc_word(crc, stream[position]);
                    position = position + 1;
                end
            end
            header = stream[position];
            check(header[31:24] == 8'h92 && stream[position + 1] == ~crc,
                  $sformatf("record %0d end %h crc %h", entry[0], header, stream[position + 1]));
            position = position + 2;
        end
    endtask

    // Records until the directory is full, none read. The 129th record must not take
    // entry 0 while record 0 is unread.
    task automatic test_directory_full();
        logic [31:0] value;
        logic [63:0] first_trigger;
        logic [63:0] j;
        integer      taken;
        start_up();
        host_enable = 1'b0;
        reg_write(16'h03, 0);
        reg_write(16'h00, 32'h1);
        taken = 0;
        while (taken < 140) begin
            while (arm_count <= taken && !dut.record.ring_full) @(posedge clk_dsp);
            if (dut.record.ring_full)
                break;
            j = out_index + 64'(PRE) + 64'd40;
            if (taken == 0)
                first_trigger = j * 64'd8 + 64'd3;
            trigger_at(j);
            taken = taken + 1;
        end
        repeat (200) @(posedge clk_dsp);
        reg_read(16'h04, value);
        check(value[3] && !value[0], $sformatf("status %h after the directory filled", value));
        reg_read(16'h05, value);
        check(value == 128, $sformatf("%0d records taken", value));
        dir_read(0, 0, value);
        check(value == 0, $sformatf("entry 0 holds sequence %0d", value));
        dir_read(0, 2, value);
        check(value == first_trigger[31:0], $sformatf("entry 0 trigger time %h", value));
        host_enable = 1'b1;
        wait_until(17);
        check(stream[1] == 0 && {stream[4], stream[3]} == first_trigger,
              $sformatf("first record sent is sequence %0d", stream[1]));
    endtask

    // A stop or a fault a few clocks around a trigger's acceptance, with j_first
    // written well before or not yet written at all.
    task automatic stop_near_trigger(input integer delay, input logic ahead, input logic fault);
        logic [31:0] seq_before;
        logic [31:0] seq_after;
        logic [31:0] entry [16];
        logic [63:0] j_first;
        logic [63:0] segment;
        logic [31:0] want;
        logic [31:0] value;
        reg_read(16'h06, seq_before);
        reg_write(16'h00, 32'h1);
        while (arm_count <= taken_count) @(posedge clk_dsp);
        taken_count = taken_count + 1;
        repeat (120) @(posedge clk_dsp);
        j_first = ahead ? out_index + 64'd30 : out_index - 64'd20;
        segment = dut.record.segment_first;
        @(posedge clk_dsp);
        trig_valid <= 1'b1;
        trig_ts    <= (j_first + 64'(PRE)) * 64'd8 + 64'd3;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
        repeat (delay) @(posedge clk_dsp);
        if (fault) begin
            good_ts      <= '0;
            fault_slices <= 4'b0010;
            repeat (30) @(posedge clk_dsp);
            fault_slices <= 4'b0000;
            // a fault seq_before the acceptance leaves the engine waiting
            repeat (50) @(posedge clk_dsp);
            reg_write(16'h00, 32'h2);
        end else begin
            reg_write(16'h00, 32'h2);
        end
        while (dut.record.state != dut.record.IDLE) @(posedge clk_dsp);
        repeat (20) @(posedge clk_dsp);
        reg_read(16'h06, seq_after);
        if (seq_after == seq_before)
            return;
        for (int k = 0; k < 16; k++) begin
            dir_read(seq_before, k, value);
            entry[k] = value;
        end
        check({entry[5], entry[4]} == j_first, $sformatf("record %0d j_first", seq_before));
        check(entry[7] <= 32'(PRE + POST) && (fault || entry[1][5]) && (!fault || entry[1][1]),
              $sformatf("record %0d, delay %0d: valid length %0d, flags %h", seq_before, delay, entry[7], entry[1]));
        if (ahead) begin
            want = entry[11] + 32'(((j_first >> 1) - (segment >> 1)) % 64'(entry[12]));
            check(entry[7] == 0 && entry[9] == want,
                  $sformatf("record %0d, delay %0d: valid length %0d, start %0d, want %0d in the region at %0d",
                            seq_before, delay, entry[7], entry[9], want, entry[11]));
        end else if (!fault) begin
            check(entry[7] >= 20, $sformatf("record %0d, delay %0d: valid length %0d", seq_before, delay, entry[7]));
        end
    endtask

    task automatic test_stop_at_acceptance();
        integer      records;
        integer      position;
        logic [31:0] value;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        for (int delay = 0; delay < 10; delay++) begin
            stop_near_trigger(delay, 1'b0, 1'b0);
            stop_near_trigger(delay, 1'b1, 1'b0);
        end
        for (int delay = 0; delay < 6; delay++)
            stop_near_trigger(delay, 1'b1, 1'b1);
        reg_read(16'h06, value);
        records = value;
        check(records >= 12, $sformatf("only %0d records taken", records));
        wait_stream(19 * records, 100000);
        check_packets(0, records, position);
        check(position == stream_count, $sformatf("%0d words beyond the records", stream_count - position));
    endtask

    // Segment starts come from the cascade with the x timestamp T0 of their first clock,
    // and the first output s of the segment is ceil((T0 + 8 + D_R)/R). At R = 8, D_R is
    // 131, and the start comes about D_R/8 + 40 clocks before output s.
    localparam int SUPPORT    = 131;
    localparam int START_LEAD = 56;

    function automatic logic [63:0] segment_ts(input logic [63:0] first);
        return first * 64'd8 - 64'(SUPPORT) - 64'd8;
    endfunction

    function automatic logic [63:0] trigger_time(input logic [63:0] j_first);
        return (j_first + 64'(PRE)) * 64'd8 + 64'd3;
    endfunction

    logic [63:0] hold_first [4];
    logic [63:0] hold_origin [4];

    // A hold in the post-trigger region closes the record truncated with the outputs
    // before the gap. A hold while waiting starts a new segment, reported 56 outputs ahead
    // of its first output as the cascade does, so a trigger with t in that segment and
    // j_first before the gap is ignored. The region is written on after the words before
    // the gap from the first output after it, odd or even. The region was armed at
    // output `region`.
    task automatic hold_while_waiting(input integer record, input integer settle, input logic odd,
                                      input logic [63:0] region);
        logic [63:0] j;
        logic [63:0] last;
        logic [63:0] j0;
        while (arm_count <= record) @(posedge clk_dsp);
        taken_count = record + 1;
        repeat (settle) @(posedge clk_dsp);
        #1;
        out_hold = 1'b1;
        last = out_index;
        j    = out_index - 64'd10;
        j0   = last + 64'd61 + 64'(last[0] == odd);
        while (out_index + 64'd1 < j0) begin
            run_start = out_index + 64'(START_LEAD) == j0;
            run_ts    = run_start ? segment_ts(j0) : '1;
            next_clock();
        end
        run_start = 1'b0;
        out_hold  = 1'b0;
        hold_first[record]  = out_index + 64'd1;
        hold_origin[record] = origin_after(region, region, last, j0);
        check(j0[0] == odd && trigger_time(j) >= segment_ts(j0) + 64'd8,
              $sformatf("record %0d: gap to output %0d", record, j0));
        while (out_index < hold_first[record] + 64'd20) @(posedge clk_dsp);
        trig_valid <= 1'b1;
        trig_ts    <= (j + 64'(PRE)) * 64'd8 + 64'd3;
        @(posedge clk_dsp);
        trig_valid <= 1'b0;
        repeat (20) @(posedge clk_dsp);
        check(dut.record.state == dut.record.PRE, $sformatf("record %0d: trigger before the gap accepted", record));
        j = hold_first[record] + 64'(PRE) + 64'd4;
        trigger_at(j);
        expect_trigger[record] = j * 64'd8 + 64'd3;
        expect_lost[record]    = 1'b0;
        expect_short[record]   = 1'b0;
        expect_padded[record]  = 0;
    endtask

    task automatic test_hold();
        logic [63:0] last_before;
        logic [63:0] j_first;
        logic [31:0] entry [16];
        logic [31:0] value;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 4);
        reg_write(16'h00, 32'h1);
        take_record(1'b0);
        expect_short[0] = 1'b1;
        while (dut.record.state != dut.record.POST) @(posedge clk_dsp);
        repeat (30) @(posedge clk_dsp);
        #1;
        out_hold    = 1'b1;
        last_before = out_index;
        repeat (40) @(posedge clk_dsp);
        #1;
        out_hold = 1'b0;

        hold_while_waiting(1, 150, 1'b1, last_before + 64'd41 + 64'd32);
        hold_while_waiting(2, 150, 1'b0, region_origin(2));
        // the last one inside the outputs left out after a record, so none is written before it
        hold_while_waiting(3, 0, 1'b1, region_origin(3));
        expect_count = 4;
        wait_stream(4 * record_words(1'b0), 40000);
        check_stream(4);
        dir_read(0, 7, value);
        check(value == 32'(last_before + 64'd1 - ((expect_trigger[0] >> 3) - 64'(PRE))),
              $sformatf("valid length %0d of the record open across the gap", value));
        for (int r = 1; r < 4; r++) begin
            for (int k = 9; k < 13; k++) begin
                dir_read(r, k, value);
                entry[k] = value;
            end
            j_first = (expect_trigger[r] >> 3) - 64'(PRE);
            check(entry[9] == entry[11] + 32'(((j_first >> 1) - (hold_origin[r] >> 1)) % 64'(entry[12])),
                  $sformatf("record %0d starts at %0d, region at %0d", r, entry[9], entry[11]));
        end
    endtask

    // Overrange flags around gaps and flushes, each checked on a record of PRE 120 and
    // POST 400 whose overrange flag must be want. The outputs at extra_low and extra_high
    // from j_first are flagged as well.
    localparam int LONG_PRE  = 120;
    localparam int LONG_POST = 400;

    task automatic overrange_flags_clear();
        for (int k = 0; k < 3; k++) begin
            flagged_first[k] = '1;
            flagged_last[k]  = '0;
        end
        held_first = '1;
        held_last  = '0;
    endtask

    task automatic overrange_extra(input logic [63:0] j_first, input integer extra_low, input integer extra_high);
        flagged_first[1] = j_first + 64'(extra_low);
        flagged_last[1]  = j_first + 64'(extra_low);
        flagged_first[2] = j_first + 64'(extra_high);
        flagged_last[2]  = j_first + 64'(extra_high);
    endtask

    task automatic overrange_record(input integer record, input logic [63:0] j_first, input logic want,
                                    input string step);
        logic [31:0] value;
        trigger_at(j_first + 64'(LONG_PRE));
        while (dut.record.records_taken <= record) @(posedge clk_dsp);
        overrange_flags_clear();
        dir_read(record, 4, value);
        check(value == 32'(j_first), $sformatf("record %0d j_first %0d, want %0d", record, value, j_first));
        dir_read(record, 1, value);
        check(value == (want ? 32'h311 : 32'h301),
              $sformatf("record %0d %s: flags %h, want %h", record, step, value, want ? 32'h311 : 32'h301));
    endtask

    task automatic overrange_start(input integer records);
        start_up();
        host_enable = 1'b1;
        reg_write(16'h01, LONG_PRE);
        reg_write(16'h02, LONG_POST);
        reg_write(16'h03, records);
        reg_write(16'h00, 32'h1);
    endtask

    task automatic overrange_end(input integer records);
        integer position;
        wait_stream(records * (20 + (LONG_PRE + LONG_POST) / 2), 40000);
        check_packets(0, records, position);
        check(position == stream_count, $sformatf("%0d words beyond the records", stream_count - position));
    endtask

    // A hold of slice 1 skips the `gap` outputs from hold_start, and at R = 8 the lookup
    // misses it on the outputs from 16 after hold_start to 17 before the gap's end. Outputs
    // from 100 before the gap to `into` outputs into it are flagged, and the record's j_first
    // lies 10 outputs after the gap, so its range holds none of them but takes their marks
    // modulo 128.
    task automatic overrange_across_gap(input integer record, input integer gap, input integer into,
                                        input integer extra_low, input integer extra_high, input logic want);
        logic [63:0] hold_start;
        logic [63:0] j_first;
        while (arm_count <= record) @(posedge clk_dsp);
        taken_count = record + 1;
        hold_start = out_index + 64'd150;
        j_first    = hold_start + 64'(gap) + 64'd10;
        flagged_first[0] = hold_start - 64'd100;
        flagged_last[0]  = hold_start + 64'(into);
        held_first = hold_start + 64'd16;
        held_last  = hold_start + 64'(gap) - 64'd17;
        overrange_extra(j_first, extra_low, extra_high);
        while (out_index + 64'd1 < hold_start) @(posedge clk_dsp);
        #1;
        out_hold = 1'b1;
        repeat (gap) @(posedge clk_dsp);
        #1;
        out_hold = 1'b0;
        overrange_record(record, j_first, want, $sformatf("after a gap of %0d outputs", gap));
    endtask

    task automatic test_overrange_gap();
        overrange_start(5);
        // flags only before j_first, gaps longer and shorter than the 128 marks
        overrange_across_gap(0, 300, 150, -1, -1, 1'b0);
        overrange_across_gap(1, 60, 30, -1, -1, 1'b0);
        // one flagged output just outside each end of the range
        overrange_across_gap(2, 200, 100, -1, LONG_PRE + LONG_POST, 1'b0);
        // a flagged output whose mark is set before the first output after the gap
        overrange_across_gap(3, 300, 150, 10, 10, 1'b1);
        // the last output of the record flagged
        overrange_across_gap(4, 60, 30, LONG_PRE + LONG_POST - 1, LONG_PRE + LONG_POST - 1, 1'b1);
        overrange_end(5);
    endtask

    // The overrange tags at the manager's inputs from the clock before a flush to the
    // clock after it belong to samples that the cascade drops at the flush, and the tag
    // of the second clock after it to the first sample of the new segment. The outputs of
    // those tags lie in the record, which only the last may flag.
    task automatic overrange_at_flush(input integer record, input integer after, input logic want);
        logic [63:0] flush_output;
        logic [63:0] j_first;
        while (arm_count <= record) @(posedge clk_dsp);
        taken_count = record + 1;
        repeat (60) @(posedge clk_dsp);
        #1;
        flush_output     = out_index + 64'd2;
        j_first          = flush_output + 64'd30;
        flagged_first[0] = flush_output + 64'(LOOKUP_LEAD - 1 + after);
        flagged_last[0]  = flagged_first[0];
        repeat (2) @(posedge clk_dsp);
        #1;
        flush = 1'b1;
        @(posedge clk_dsp);
        #1;
        flush = 1'b0;
        overrange_record(record, j_first, want, $sformatf("with the tag %0d clocks after the flush", after));
    endtask

    task automatic test_overrange_flush();
        overrange_start(3);
        overrange_at_flush(0, 0, 1'b0);
        overrange_at_flush(1, 1, 1'b0);
        overrange_at_flush(2, 2, 1'b1);
        overrange_end(3);
    endtask

    // After a flush slice 1 is held, and the other slices flag the lookup clocks of 70
    // outputs. Output instants start 8 outputs before the segment's first sample, as at
    // R of 16 and above, and valid outputs 17 after it. Most of the flagged outputs never
    // have an output instant, and the record's range takes their marks modulo 128.
    task automatic overrange_before_segment(input integer record, input integer extra, input logic want);
        logic [63:0] flush_output;
        logic [63:0] first_sample;
        logic [63:0] j_first;
        while (arm_count <= record) @(posedge clk_dsp);
        taken_count = record + 1;
        repeat (60) @(posedge clk_dsp);
        #1;
        flush_output     = out_index + 64'd2;
        first_sample     = flush_output + 64'(LOOKUP_LEAD) + 64'd73;
        j_first          = first_sample + 64'd30;
        flagged_first[0] = flush_output + 64'(LOOKUP_LEAD) + 64'd3;
        flagged_last[0]  = first_sample - 64'd1;
        held_first       = flagged_first[0];
        held_last        = flagged_last[0];
        overrange_extra(j_first, extra, extra);
        repeat (2) @(posedge clk_dsp);
        #1;
        flush     = 1'b1;
        out_quiet = 1'b1;
        @(posedge clk_dsp);
        #1;
        flush = 1'b0;
        while (out_index + 64'd1 < first_sample - 64'd8) @(posedge clk_dsp);
        #1;
        out_quiet = 1'b0;
        out_hold  = 1'b1;
        while (out_index + 64'd1 < first_sample + 64'd17) @(posedge clk_dsp);
        #1;
        out_hold = 1'b0;
        overrange_record(record, j_first, want, "after a segment start with a slice held");
    endtask

    task automatic test_overrange_segment();
        overrange_start(2);
        overrange_before_segment(0, -1, 1'b0);
        overrange_before_segment(1, 0, 1'b1);
        overrange_end(2);
    endtask

    // PRE and POST written while the engine waits reach the next region only.
    task automatic test_length_while_waiting();
        logic [31:0] value;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        repeat (20) @(posedge clk_dsp);
        reg_write(16'h01, 100);
        reg_write(16'h02, 400);
        take_record(1'b0);
        wait_stream(record_words(1'b0), 20000);
        check_stream(1);
        dir_read(0, 6, value);
        check(value == 32'(PRE), $sformatf("entry word 6 is %0d", value));
    endtask

    // A region larger than the ring is refused at the ARM with ring full.
    task automatic test_region_too_large();
        logic [31:0] value;
        logic [31:0] lengths [3][2];
        lengths = '{'{0, 32'h10000}, '{32'h80000000, 32'h80000000}, '{32'hFFFFFFFE, 32'hFFFFFFFE}};
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        for (int k = 0; k < 3; k++) begin
            reg_write(16'h01, lengths[k][0]);
            reg_write(16'h02, lengths[k][1]);
            reg_write(16'h00, 32'h1);
            repeat (20) @(posedge clk_dsp);
            reg_read(16'h04, value);
            check(value[3] && !value[0], $sformatf("status %h for PRE %h, POST %h", value, lengths[k][0], lengths[k][1]));
            reg_read(16'h08, value);
            check(value == 0, $sformatf("allocation pointer %0d", value));
            reg_write(16'h00, 32'h2);
        end
        check(arm_count == 0, $sformatf("%0d regions armed", arm_count));
    endtask

    // A second ARM while waiting, then STOP. The region that STOP returns is free again
    // for the allocation that follows at once.
    task automatic test_arm_after_stop();
        logic [31:0] value;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h01, 8192);
        reg_write(16'h02, 8192);
        reg_write(16'h03, 1);
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) @(posedge clk_dsp);
        repeat (20) @(posedge clk_dsp);
        reg_write(16'h00, 32'h1);
        reg_write(16'h00, 32'h2);
        repeat (20) @(posedge clk_dsp);
        reg_read(16'h04, value);
        check(value[0] && !value[3], $sformatf("status %h after the stop and the pending arm", value));
        check(arm_count == 2, $sformatf("%0d regions armed", arm_count));
        reg_write(16'h00, 32'h2);
    endtask

    // output beside which each trigger stands at the acceptance stage
    integer      reach_count = 0;
    logic [63:0] reach_index;
    logic        reach_jump;
    logic        reach_started;
    logic [3:0]  reach_state;
    integer      accept_count = 0;

    always @(posedge clk_dsp) begin
        if (dut.record.trigger_valid[3] === 1'b1) begin
            reach_count   = reach_count + 1;
            reach_index   = dut.record.out_index;
            reach_jump    = dut.record.out_jump;
            reach_started = dut.record.segment_started;
            reach_state   = dut.record.state;
        end
        if (trig_accept === 1'b1)
            accept_count = accept_count + 1;
    end

    task automatic next_clock();
        @(posedge clk_dsp);
        #1;
    endtask

    // One segment start. Outputs from `from` to j0 - 1 are held (a gap) or, after a flush,
    // missing, so j0 is the first output of the new segment. The start comes beside output
    // `start` and a trigger at t beside output `send`, which reaches the acceptance stage
    // beside output send + 4.
    task automatic segment_run(input logic flushed, input logic [63:0] from, input logic [63:0] j0,
                               input logic [63:0] start, input logic [63:0] send, input logic [63:0] t);
        logic [63:0] last;
        integer      reached;
        next_clock();
        check(out_index + 64'd1 < from && out_index < start && out_index < send,
              $sformatf("segment run from output %0d starts at output %0d", from, out_index));
        last    = send > j0 ? send : j0;
        reached = reach_count;
        while (out_index <= last) begin
            flush      = flushed && out_index + 64'd1 == from;
            out_hold   = !flushed && out_index + 64'd1 >= from && out_index + 64'd1 < j0;
            out_quiet  = flushed && out_index + 64'd1 >= from && out_index + 64'd1 < j0;
            // run_ts stands only beside the pulse, as the cascade's does
            run_start  = out_index == start;
            run_ts     = out_index == start ? segment_ts(j0) : '1;
            trig_valid = out_index == send;
            trig_ts    = t;
            next_clock();
        end
        flush      = 1'b0;
        out_hold   = 1'b0;
        out_quiet  = 1'b0;
        run_start  = 1'b0;
        trig_valid = 1'b0;
        repeat (8) next_clock();
        check(reach_count == reached + 1 && reach_index == send + 64'd4,
              $sformatf("trigger sent beside output %0d reached the acceptance stage %0d times, last beside %0d",
                        send, reach_count - reached, reach_index));
    endtask

    // exact entry fields of each record, and the origin of its words in the region
    logic [31:0] expect_flags   [16];
    logic [31:0] expect_valid   [16];
    logic [63:0] expect_segment [16];

    task automatic expect_record(input integer record, input logic [63:0] t, input logic [31:0] valid,
                                 input logic [63:0] segment);
        expect_trigger[record] = t;
        expect_lost[record]    = 1'b0;
        expect_short[record]   = valid != 32'(PRE + POST);
        expect_padded[record]  = 0;
        expect_flags[record]   = valid == 32'(PRE + POST) ? 32'h301 : 32'h321;
        expect_valid[record]   = valid;
        expect_segment[record] = segment;
        expect_count           = record + 1;
    endtask

    // acceptances and late triggers from here on, where an ignored trigger leaves the
    // engine waiting, once a record that closes has allocated the next region
    integer      accepted_before;
    logic [31:0] late_before;

    task automatic counts_before();
        accepted_before = accept_count;
        late_before     = dut.record.late_triggers;
    endtask

    task automatic check_taken(input string step);
        for (int k = 0; k < 40 && accept_count == accepted_before; k++)
            next_clock();
        check(accept_count == accepted_before + 1, $sformatf("%s: trigger not accepted", step));
    endtask

    task automatic check_ignored(input string step);
        for (int k = 0; k < 100 && dut.record.state != dut.record.PRE; k++)
            next_clock();
        repeat (10) next_clock();
        check(accept_count == accepted_before && dut.record.state == dut.record.PRE,
              $sformatf("%s: trigger accepted", step));
        check(dut.record.late_triggers == late_before, $sformatf("%s: trigger counted late", step));
    endtask

    // Word 9 is the region base plus the word distance of j_first from the origin, modulo S.
    // The origin is the first output written into the region, moved back by origin_after at
    // each gap or flush while waiting. In a record with no valid output this holds while
    // j_first lies less than S words ahead of the last word written.
    task automatic check_entry(input integer record);
        logic [31:0] entry [13];
        logic [31:0] value;
        logic [63:0] j_first;
        logic [31:0] start;
        for (int k = 0; k < 13; k++) begin
            dir_read(record, k, value);
            entry[k] = value;
        end
        j_first = (expect_trigger[record] >> 3) - 64'(PRE);
        start   = entry[11] + 32'(((j_first >> 1) - (expect_segment[record] >> 1)) % 64'(entry[12]));
        check(entry[1] == expect_flags[record],
              $sformatf("record %0d flags %h, want %h", record, entry[1], expect_flags[record]));
        check({entry[5], entry[4]} == j_first, $sformatf("record %0d j_first %0d, want %0d", record,
                                                        {entry[5], entry[4]}, j_first));
        check(entry[7] == expect_valid[record],
              $sformatf("record %0d valid length %0d, want %0d", record, entry[7], expect_valid[record]));
        check(entry[9] == start, $sformatf("record %0d starts at %0d, want %0d in the region at %0d",
                                           record, entry[9], start, entry[11]));
    endtask

    task automatic check_records(input integer records);
        integer      words;
        integer      data;
        logic [63:0] j_first;
        logic [31:0] value;
        words = 0;
        for (int r = 0; r < records; r++) begin
            j_first = (expect_trigger[r] >> 3) - 64'(PRE);
            data    = expect_valid[r] == 0 ? 0
                      : 32'((j_first + 64'(expect_valid[r]) - 64'd1) >> 1) - 32'(j_first >> 1) + 1;
            words   = words + 19 + (data == 0 ? 0 : data + 1);
        end
        wait_stream(words, 80000);
        check_stream(records);
        for (int r = 0; r < records; r++)
            check_entry(r);
        reg_read(16'h0C, value);
        check(value == 0, $sformatf("%0d late triggers", value));
    endtask

    // a region that never comes ends the test
    task automatic settle(input integer record);
        for (int k = 0; k < 20000 && arm_count <= record; k++)
            next_clock();
        if (arm_count <= record) begin
            check(1'b0, $sformatf("no region armed for record %0d", record));
            $display("FAIL %s: %0d errors", test_name, errors);
            $finish;
        end
        repeat (150) next_clock();
    endtask

    task automatic acquire(input integer records);
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, records);
        reg_write(16'h00, 32'h1);
    endtask

    // output at which the region of a record was armed: after ARM the first one written,
    // and after a whole record the one 32 beyond its end
    function automatic logic [63:0] region_origin(input integer record);
        return record == 0 ? region_start() : (expect_trigger[record - 1] >> 3) + 64'(POST) + 64'd32;
    endfunction

    // A flush while waiting, a clock later the start of the new segment, and a trigger that
    // reaches the engine before the segment's first output s, `delay` clocks after the
    // engine has handled the flush. With j_first at or after s it takes a whole record, and
    // one at s - 1 is ignored. In the image no trigger with j_first at or after s comes
    // while the flush waits, as tb_top asserts.
    integer      run_region = -1;
    logic [63:0] run_origin;
    logic [63:0] run_first;

    task automatic flush_run(input integer record, input integer delay, input integer offset);
        logic [63:0] from;
        logic [63:0] start;
        logic [63:0] j0;
        logic [63:0] t;
        settle(record);
        if (run_region != record) begin
            run_region = record;
            run_origin = region_origin(record);
            run_first  = run_origin;
        end
        from  = out_index + 64'd10;
        start = from + 64'd1;
        j0    = start + 64'(START_LEAD);
        t     = trigger_time(j0 + 64'(offset));
        counts_before();
        segment_run(1'b1, from, j0, start, start + 64'd25 + 64'(delay), t);
        run_origin = origin_after(run_origin, run_first, from - 64'd1, j0);
        run_first  = j0;
        check(reach_index < j0, $sformatf("trigger reached the engine beside output %0d, s = %0d", reach_index, j0));
        if (offset < 0) begin
            check_ignored($sformatf("j_first %0d after a flush, s = %0d", j0 + 64'(offset), j0));
        end else begin
            check_taken($sformatf("j_first %0d after a flush, s = %0d", j0 + 64'(offset), j0));
            expect_record(record, t, PRE + POST, run_origin);
        end
    endtask

    task automatic test_flush_trigger_start();
        acquire(3);
        flush_run(0, 0, -1);
        flush_run(0, 0, 0);
        flush_run(1, 0, 1);
        // reaches the engine beside the last output before s
        flush_run(2, 26, 40);
        check_records(3);
    endtask

    // HOLD gaps while waiting, each with the start of the new segment 56 outputs before its
    // first output j0. A trigger of the new segment is judged against j0 wherever it
    // reaches the engine, and one before the segment's first y sample T0 + 8 against the
    // segment before the gap.
    task automatic test_gap_trigger_start();
        logic [63:0] j0;
        logic [63:0] t;
        logic [63:0] origin;
        logic [63:0] first;
        acquire(3);

        // sent while the old outputs still arrive
        settle(0);
        origin = region_origin(0);
        first  = origin;
        j0 = out_index + 64'd120;
        counts_before();
        segment_run(1'b0, j0 - 64'd30, j0, j0 - 64'(START_LEAD), j0 - 64'd50, trigger_time(j0 - 64'd1));
        origin = origin_after(origin, first, j0 - 64'd31, j0);
        first  = j0;
        check(reach_index < j0 - 64'd30, "trigger reached the engine inside the gap");
        check_ignored("j_first at j0 - 1");
        j0 = out_index + 64'd120;
        t  = trigger_time(j0 + 64'd5);
        counts_before();
        segment_run(1'b0, j0 - 64'd30, j0, j0 - 64'(START_LEAD), j0 - 64'd50, t);
        origin = origin_after(origin, first, j0 - 64'd31, j0);
        check_taken("j_first at j0 + 5");
        expect_record(0, t, PRE + POST, origin);

        // j_first inside a gap of 120 outputs, the trigger at or just before T0 + 8
        settle(1);
        origin = region_origin(1);
        first  = origin;
        j0 = out_index + 64'd200;
        counts_before();
        segment_run(1'b0, j0 - 64'd120, j0, j0 - 64'(START_LEAD), j0 - 64'd40, segment_ts(j0) + 64'd8);
        origin = origin_after(origin, first, j0 - 64'd121, j0);
        check_ignored("trigger at T0 + 8 with j_first in the gap");
        j0 = out_index + 64'd200;
        t  = segment_ts(j0) + 64'd7;
        counts_before();
        segment_run(1'b0, j0 - 64'd120, j0, j0 - 64'(START_LEAD), j0 - 64'd40, t);
        check_taken("trigger at T0 + 7 with j_first in the gap");
        expect_record(1, t, 0, origin);

        // sent inside the gap, in the region armed 32 outputs after the gap that closed record 1
        settle(2);
        origin = j0 + 64'd32;
        first  = origin;
        j0 = out_index + 64'd121;
        t  = trigger_time(j0);
        counts_before();
        segment_run(1'b0, j0 - 64'd30, j0, j0 - 64'(START_LEAD), j0 - 64'd20, t);
        origin = origin_after(origin, first, j0 - 64'd31, j0);
        check(reach_index >= j0 - 64'd30, "trigger reached the engine before the gap");
        check_taken("j_first at j0");
        expect_record(2, t, PRE + POST, origin);
        check_records(3);
    endtask

    // A trigger of the new segment that reaches the acceptance stage from three clocks
    // before output j0 to three after it, with j0 odd and even. Each takes a whole record,
    // whose words follow those written before the gap.
    task automatic test_trigger_at_jump();
        logic [63:0] j0;
        logic [63:0] t;
        logic [63:0] origin;
        acquire(7);
        for (int step = 0; step < 7; step++) begin
            settle(step);
            origin = region_origin(step);
            j0 = out_index + 64'd120;
            if (j0[0] != 1'(step))
                j0 = j0 + 64'd1;
            t = trigger_time(j0 + 64'(step));
            counts_before();
            segment_run(1'b0, j0 - 64'd30, j0, j0 - 64'(START_LEAD), j0 + 64'(step) - 64'd7, t);
            check(reach_jump == (step == 3), $sformatf("step %0d: trigger beside output %0d, jump %b",
                                                       step, reach_index, reach_jump));
            check_taken($sformatf("step %0d", step));
            expect_record(step, t, PRE + POST, origin_after(origin, origin, j0 - 64'd31, j0));
        end
        check_records(7);
    endtask

    // A record open when a gap comes is closed there, truncated, and the next region starts
    // at j0 + 32. A trigger of the new segment that reaches the engine while the record
    // closes, or before j0 while it is still open, takes that region when its j_first lies
    // at or after j0 + 32, and is ignored at j0 + 31.
    task automatic close_at_gap(input integer record, input integer reach, input integer offset, input logic [3:0] state,
                                output integer next);
        logic [63:0] segment;
        logic [63:0] j_first;
        logic [63:0] t;
        logic [63:0] from;
        logic [63:0] j0;
        settle(record);
        segment    = dut.record.segment_first;
        j_first    = out_index - 64'd54;
        trig_valid = 1'b1;
        trig_ts    = trigger_time(j_first);
        next_clock();
        trig_valid = 1'b0;
        repeat (8) next_clock();
        check(dut.record.state == dut.record.POST, $sformatf("record %0d not open", record));

        // the gap comes 100 outputs after j_first
        from = j_first + 64'd100;
        j0   = from + 64'd30;
        t    = trigger_time(j0 + 64'(offset));
        expect_record(record, trigger_time(j_first), 100, segment);
        counts_before();
        segment_run(1'b0, from, j0, j0 - 64'(START_LEAD), j0 + 64'(reach) - 64'd4, t);
        check(reach_state == state, $sformatf("record %0d: trigger beside output %0d in state %0d, want %0d",
                                              record, reach_index, reach_state, state));
        if (offset >= 32) begin
            check_taken($sformatf("j_first at j0 + %0d after record %0d", offset, record));
            expect_record(record + 1, t, PRE + POST, j0 + 64'd32);
            next = record + 2;
        end else begin
            check_ignored($sformatf("j_first at j0 + %0d after record %0d", offset, record));
            next = record + 1;
        end
    endtask

    task automatic test_gap_close_held();
        integer record;
        acquire(0);
        record = 0;
        close_at_gap(record, 1, 32, dut.record.FINISH, record);
        close_at_gap(record, 10, 32, dut.record.DIRECTORY, record);
        close_at_gap(record, 19, 32, dut.record.ALLOCATE, record);
        close_at_gap(record, 10, 31, dut.record.DIRECTORY, record);
        close_at_gap(record, 19, 31, dut.record.ALLOCATE, record);
        close_at_gap(record, -16, 32, dut.record.POST, record);
        close_at_gap(record, -16, 31, dut.record.POST, record);
        reg_write(16'h00, 32'h2);
        check_records(record);
    endtask

    // ARM while the outputs pause, as at a high ratio. A trigger with j_first at
    // ceil(t_arm/R) that reaches the engine once the arming index is ready, before the
    // region's first output, takes a whole record, and one at ceil(t_arm/R) - 1 is ignored.
    task automatic test_arm_before_output();
        logic [63:0] first;
        logic [63:0] j_arm;
        logic [63:0] t;
        start_up();
        host_enable = 1'b1;
        reg_write(16'h03, 1);
        next_clock();
        out_enable = 1'b0;
        first      = out_index + 64'd1;
        reg_write(16'h00, 32'h1);
        while (arm_count == 0) next_clock();
        repeat (6) next_clock();
        check(dut.record.arm_ready === 1'b1, "arming index not ready");
        j_arm = (arm_ts + 64'd7) >> 3;

        counts_before();
        trig_valid = 1'b1;
        trig_ts    = trigger_time(j_arm - 64'd1);
        next_clock();
        trig_valid = 1'b0;
        check_ignored("j_first one before the arming output");

        t          = trigger_time(j_arm);
        trig_valid = 1'b1;
        trig_ts    = t;
        next_clock();
        trig_valid = 1'b0;
        repeat (12) next_clock();
        check(accept_count == accepted_before + 1, "trigger at the arming output not accepted");
        check(!reach_started && out_index + 64'd1 == first, "an output came before the trigger");
        repeat (20) next_clock();
        out_enable = 1'b1;
        expect_record(0, t, PRE + POST, first);
        check_records(1);
    endtask

    // A short segment between two HOLD gaps: outputs x to x + 3, then x + 40 on, with the
    // starts of both new segments beside outputs x - 56 and x - 16, so the second start
    // comes before output x. A trigger whose timestamp lies in the window of the segment
    // from x and whose j_first lies before x, and one in the window of the segment from
    // x + 40 whose j_first lies before x + 40, are both ignored.
    task automatic short_segment_run(input logic [63:0] t_from_x, input integer send_from_x);
        logic [63:0] x;
        logic [63:0] t;
        logic [63:0] j_first;
        settle(arm_count - 1);
        x       = out_index + 64'd150;
        t       = x * 64'd8 + t_from_x;
        j_first = (t >> 3) - 64'(PRE);
        counts_before();
        while (out_index <= x + 64'd40) begin
            out_hold   = (out_index + 64'd1 >= x - 64'd30 && out_index + 64'd1 < x)
                         || (out_index + 64'd1 >= x + 64'd4 && out_index + 64'd1 < x + 64'd40);
            run_start  = out_index == x - 64'd56 || out_index == x - 64'd16;
            run_ts     = out_index == x - 64'd56 ? segment_ts(x) : segment_ts(x + 64'd40);
            trig_valid = out_index == x + 64'(send_from_x);
            trig_ts    = t;
            next_clock();
        end
        out_hold   = 1'b0;
        run_start  = 1'b0;
        trig_valid = 1'b0;
        check(reach_index == x + 64'(send_from_x) + 64'd4, $sformatf("trigger beside output %0d", reach_index));
        check_ignored($sformatf("short segment from %0d, t = %0d, j_first %0d", x, t, j_first));
    endtask

    task automatic test_short_segment();
        logic [31:0] value;
        acquire(0);
        short_segment_run(100, -8);
        short_segment_run(531, 10);
        reg_write(16'h00, 32'h2);
        reg_read(16'h0C, value);
        check(value == 0, $sformatf("%0d late triggers", value));
    endtask

    // End of a segment at a flush or a slice fault. Z is y_ts + 8 of the flush clock, or
    // of the clock in which the fault rises. A trigger with t < Z that reaches the
    // manager's trigger input no later than ARRIVAL clocks after that clock belongs to the
    // segment before, and one from Z to the next segment's first y sample to none.
    localparam int ARRIVAL        = 20;
    localparam int END_LENGTH     = 300;
    localparam int END_NEXT       = 78;
    localparam int FAULT_CLOCKS   = 30;
    localparam int END_RECORDS    = 40;
    localparam int SEND_LIMIT     = 8;

    integer      send_count = 0;
    integer      send_delay [SEND_LIMIT];
    logic [63:0] send_ts    [SEND_LIMIT];
    integer      accepted_at_end;
    logic        armed_in_time;
    logic [63:0] end_from;
    logic [63:0] end_origin;
    integer      end_late = 0;
    integer      arm_offset;
    integer      phase_records;

    // expected records, in any order, found by their trigger time
    logic [63:0] end_ts      [END_RECORDS];
    integer      end_pre     [END_RECORDS];
    logic [31:0] end_valid   [END_RECORDS];
    logic [31:0] end_flags   [END_RECORDS];
    logic [63:0] end_segment [END_RECORDS];
    string       end_name    [END_RECORDS];
    logic        end_low_known [END_RECORDS];
    logic [15:0] end_low     [END_RECORDS];
    logic        end_tail    [END_RECORDS];
    integer      end_count = 0;

    // Z of a flush or fault in the clock of the given output
    function automatic logic [63:0] flush_point(input logic [63:0] edge_output);
        return (edge_output + 64'd13) * 64'd8 + 64'd5 + y_extra + 64'd8;
    endfunction

    // The segment ends with output `last` (L), at a flush in its clock or at a fault that
    // rises a clock earlier. The cascade flushes a clock after the fault and as long as it
    // lasts, and its first flush clock still brings L. Triggers go out send_delay clocks
    // after the flush or fault clock, and the next segment starts at `next`, reported 56
    // outputs ahead. The run goes on to 30 clocks after the last trigger, and a region
    // armed after a trigger that comes less than 40 clocks before `next` is in time.
    logic start_by_index = 1'b0;

    task automatic segment_end(input logic [63:0] last, input logic [63:0] next, input logic [3:0] slices,
                               input logic [3:0] ratio_after);
        logic [63:0] edge_output;
        logic [63:0] index;
        logic [63:0] run_end;
        logic        late_send;
        edge_output = slices != 0 ? last - 64'd1 : last;
        run_end     = next;
        late_send   = 1'b0;
        for (int k = 0; k < send_count; k++) begin
            if ($signed(edge_output + 64'(send_delay[k]) + 64'd30 - run_end) > 0)
                run_end = edge_output + 64'(send_delay[k]) + 64'd30;
            if ($signed(edge_output + 64'(send_delay[k]) + 64'd40 - next) > 0)
                late_send = 1'b1;
        end
        next_clock();
        check(out_index + 64'd8 < edge_output, $sformatf("segment end beside output %0d starts at output %0d",
                                                         last, out_index));
        while (out_index < run_end) begin
            index = out_index;
            if (slices == 0) begin
                flush = index == edge_output;
            end else begin
                fault_slices = index >= edge_output && index < edge_output + 64'(FAULT_CLOCKS) ? slices : 4'd0;
                flush        = index > edge_output && index <= edge_output + 64'(FAULT_CLOCKS);
            end
            if (index == edge_output) begin
                check(y_ts + 64'd8 == flush_point(edge_output), "flush point");
                accepted_at_end = accept_count;
            end
            if (slices == 0 && index == edge_output + 64'd1)
                ratio_log2 = ratio_after;
            out_quiet  = index >= last && index + 64'd1 < next;
            // The outputs keep the index steps of R = 8 at every ratio. A test that places a
            // region by the first output of a segment at another ratio reports its start
            // where the engine's first output comes out as next, though its timestamps then
            // lie beyond the triggers'.
            run_start  = index + 64'(START_LEAD) == next;
            run_ts     = index + 64'(START_LEAD) != next ? '1
                         : ratio_after == 4'd3 || !start_by_index ? segment_ts(next)
                         : (next << ratio_after) - 64'(dut.record.run_offset);
            trig_valid = 1'b0;
            for (int k = 0; k < send_count; k++)
                if ($signed(index - edge_output) == longint'(send_delay[k])) begin
                    trig_valid = 1'b1;
                    trig_ts    = send_ts[k];
                end
            next_clock();
        end
        flush        = 1'b0;
        fault_slices = 4'd0;
        out_quiet    = 1'b0;
        run_start    = 1'b0;
        trig_valid   = 1'b0;
        send_count   = 0;
        armed_in_time = late_send || arm_count > accept_count + arm_offset;
    endtask

    // the region of the next record, armed before the first output of its segment
    task automatic end_wait_armed();
        for (int k = 0; k < 4000 && arm_count <= accept_count + arm_offset; k++)
            next_clock();
        check(arm_count > accept_count + arm_offset, $sformatf("no region armed after %0d acceptances", accept_count));
        check(armed_in_time, $sformatf("region armed after output %0d, the first of its segment", end_from));
    endtask

    task automatic expect_end(input logic [63:0] t, input integer pre, input logic [31:0] valid,
                              input logic [31:0] flags, input string name);
        end_ts[end_count]        = t;
        end_pre[end_count]       = pre;
        end_valid[end_count]     = valid;
        end_flags[end_count]     = flags;
        end_segment[end_count]   = end_origin;
        end_name[end_count]      = name;
        end_low_known[end_count] = 1'b0;
        end_low[end_count]       = '0;
        end_tail[end_count]      = 1'b0;
        end_count = end_count + 1;
    endtask

    // The half words beside the valid outputs of the last record expected: the lower half
    // of an odd j_first's word, and a zero upper half after an even last output.
    task automatic expect_edges(input logic low_known, input logic [15:0] low, input logic tail);
        end_low_known[end_count - 1] = low_known;
        end_low[end_count - 1]       = low;
        end_tail[end_count - 1]      = tail;
    endtask

    // ARM with NUM_RECORDS records and PRE, then a flush while waiting, so the arming bound
    // has ended and the first region goes on with a known segment after the words written
    // since ARM. A second ARM follows a STOP.
    task automatic end_arm(input integer records, input integer pre);
        logic [63:0] last;
        integer      arms;
        if (y_extra == 0) begin
            y_extra = 64'd34 * 64'd8 - 64'd5;
            start_up();
            host_enable = 1'b1;
        end else begin
            reg_write(16'h00, 32'h2);
        end
        reg_write(16'h01, pre);
        reg_write(16'h03, records);
        arms = arm_count;
        reg_write(16'h00, 32'h1);
        while (arm_count == arms) next_clock();
        arm_offset    = arm_count - accept_count - 1;
        phase_records = records;
        repeat (20) next_clock();
        last = out_index + 64'd20;
        segment_end(last, last + 64'(END_NEXT), 4'd0, ratio_log2);
        end_from   = last + 64'(END_NEXT);
        end_origin = origin_after(region_start(), region_start(), last, end_from);
    endtask

    // L of the next step's segment, END_LENGTH outputs on from its first, with the given parity
    function automatic logic [63:0] end_last(input integer parity);
        logic [63:0] last;
        last = end_from + 64'(END_LENGTH - 1);
        if (last[0] != 1'(parity))
            last = last + 64'd1;
        return last;
    endfunction

    // words written after the word of j_first once output next + after has come, with the
    // words of the segment that ends with `last`
    function automatic integer words_after(input logic [63:0] last, input logic [63:0] j_first,
                                           input logic [63:0] next, input integer after);
        integer words;
        words = integer'((last >> 1) - (j_first >> 1));
        if (after >= 0)
            words = words + integer'(((next + 64'(after)) >> 1) - (next >> 1)) + 1;
        return words;
    endfunction

    // One segment of END_LENGTH outputs, with L of the given parity, ended by a flush or a
    // fault, and one trigger at t = Z - back sent `delay` clocks after the flush or fault
    // clock. good_behind places good_ts so that the last good output is L - good_behind.
    // A trigger that is to be dropped as late leaves the region waiting.
    task automatic end_step(input integer pre, input integer delay, input integer back,
                            input integer parity, input logic [3:0] slices, input integer good_behind,
                            input logic [3:0] ratio_after, input logic dropped);
        logic [63:0] last;
        logic [63:0] next;
        logic [63:0] point;
        logic [63:0] t;
        logic [63:0] j_first;
        logic [63:0] j_good;
        logic [31:0] valid;
        logic [31:0] flags;
        logic [31:0] late;
        integer      accepted;
        string       name;
        end_wait_armed();
        last  = end_last(parity);
        next  = last + 64'(END_NEXT) + (slices != 0 ? 64'(FAULT_CLOCKS) : 64'd0);
        point = flush_point(slices != 0 ? last - 64'd1 : last);
        t     = point - 64'(back);
        j_first = (t >> 3) - 64'(pre);

        // outputs from j_first to L, and after a fault up to the last good output
        valid = $signed(last + 64'd1 - j_first) <= 0 ? 32'd0 : 32'(last + 64'd1 - j_first);
        if (valid > 32'(pre + POST))
            valid = 32'(pre + POST);
        flags = 32'h321;
        if (slices != 0) begin
            j_good  = last - 64'(good_behind);
            good_ts = j_good * 64'd8 + 64'(SUPPORT) + 64'd3;
            if ($signed(j_good + 64'd1 - j_first) <= 0)
                valid = 0;
            else if (j_good + 64'd1 - j_first < 64'(valid))
                valid = 32'(j_good + 64'd1 - j_first);
            flags = {4'd0, slices, 24'h000303};
        end
        name = $sformatf("PRE %0d, t = Z - %0d sent %0d clocks after the %s clock, L = %0d, j_first = L %s %0d",
                         pre, back, delay, slices != 0 ? "fault" : "flush", last,
                         $signed(j_first - last) < 0 ? "-" : "+",
                         $signed(j_first - last) < 0 ? last - j_first : j_first - last);

        send_count    = 1;
        send_delay[0] = delay;
        send_ts[0]    = t;
        accepted = accept_count;
        late     = dut.record.late_triggers;
        segment_end(last, next, slices, ratio_after);
        if (dropped) begin
            check(accept_count == accepted, {name, ": trigger accepted"});
            check(dut.record.late_triggers == late + 32'd1, {name, ": trigger not counted late"});
            end_late   = end_late + 1;
            end_origin = origin_after(end_origin, end_from, last, next);
        end else begin
            check(accept_count == accepted + 1, {name, ": trigger not accepted"});
            check(dut.record.late_triggers == late, {name, ": trigger counted late"});
            if (delay < -20)
                check(accepted_at_end == accepted + 1, {name, ": record not open at the flush"});
            expect_end(t, pre, valid, flags, name);
            end_origin = next;
        end
        end_from = next;
    endtask

    task automatic flush_end(input integer pre, input integer delay, input integer back, input integer parity);
        end_step(pre, delay, back, parity, 4'd0, 0, 4'd3, 1'b0);
    endtask

    // A record opened 40 clocks before the flush with j_first = L - behind
    task automatic open_end(input integer pre, input integer behind, input integer parity);
        end_step(pre, -40, 8 * (48 + behind - pre) - 3, parity, 4'd0, 0, 4'd3, 1'b0);
    endtask

    task automatic fault_end(input integer delay, input integer back, input logic [3:0] slices,
                             input integer good_behind);
        end_step(PRE, delay, back, end_count % 2, slices, good_behind, 4'd3, 1'b0);
    endtask

    // The flush of a ratio change to R = 32, then, while the next region waits, a flush
    // back to R = 8, after which that region is written on
    task automatic ratio_end(input integer delay, input integer back, input logic more);
        logic [63:0] last;
        end_step(PRE, delay, back, end_count % 2, 4'd0, 0, 4'd5, 1'b0);
        if (!more)
            return;
        end_wait_armed();
        last = end_from + 64'd100;
        segment_end(last, last + 64'(END_NEXT), 4'd0, 4'd3);
        end_origin = origin_after(end_origin, end_from, last, last + 64'(END_NEXT));
        end_from   = last + 64'(END_NEXT);
    endtask

    // Every record in the stream must be one of those expected, with exact entry words and
    // the data of its valid outputs, and every expected record must be there.
    task automatic end_check();
        logic [31:0] entry [16];
        logic        found [END_RECORDS];
        logic [63:0] t;
        logic [63:0] j_first;
        logic [31:0] start;
        logic [31:0] value;
        integer      words;
        integer      data;
        integer      position;
        integer      records;
        integer      match;
        words = 0;
        for (int r = 0; r < end_count; r++) begin
            found[r] = 1'b0;
            j_first  = (end_ts[r] >> 3) - 64'(end_pre[r]);
            data     = end_valid[r] == 0 ? 0
                       : 32'((j_first + 64'(end_valid[r]) - 64'd1) >> 1) - 32'(j_first >> 1) + 1;
            words    = words + 19 + (data == 0 ? 0 : data + 1);
        end
        value = 0;
        for (int k = 0; k < 100 && value < 32'(phase_records); k++) begin
            repeat (20) next_clock();
            reg_read(16'h05, value);
        end
        reg_write(16'h00, 32'h2);
        wait_stream(words, 80000);

        position = 0;
        records  = 0;
        while (position + 19 <= stream_count && stream[position][31:24] == 8'h90) begin
            for (int k = 0; k < 16; k++)
                entry[k] = stream[position + 1 + k];
            t       = {entry[3], entry[2]};
            j_first = {entry[5], entry[4]};
            match   = -1;
            for (int r = end_count - 1; r >= 0; r--)
                if (!found[r] && end_ts[r] == t)
                    match = r;
            if (match < 0) begin
                check(1'b0, $sformatf("record %0d not expected: t %0d, j_first %0d, valid length %0d, flags %h",
                                      entry[0], t, j_first, entry[7], entry[1]));
            end else begin
                found[match] = 1'b1;
                start = entry[11] + 32'(((j_first >> 1) - (end_segment[match] >> 1)) % 64'(entry[12]));
                check(entry[1] == end_flags[match],
                      $sformatf("%s: flags %h, want %h", end_name[match], entry[1], end_flags[match]));
                check(j_first == (t >> 3) - 64'(end_pre[match]),
                      $sformatf("%s: j_first %0d, want %0d", end_name[match], j_first, (t >> 3) - 64'(end_pre[match])));
                check(entry[6] == 32'(end_pre[match]) && entry[8] == 32'(end_pre[match] + POST)
                      && entry[12] == 32'(end_pre[match] / 2 + POST / 2 + 33),
                      $sformatf("%s: words 6, 8 and 12 are %0d, %0d and %0d", end_name[match], entry[6], entry[8],
                                entry[12]));
                check(entry[7] == end_valid[match],
                      $sformatf("%s: valid length %0d, want %0d", end_name[match], entry[7], end_valid[match]));
                check(entry[9] == start, $sformatf("%s: starts at %0d, want %0d in the region at %0d",
                                                   end_name[match], entry[9], start, entry[11]));
            end
            data = entry[7] == 0 || entry[7] > entry[8] ? 0
                   : 32'((j_first + 64'(entry[7]) - 64'd1) >> 1) - 32'(j_first >> 1) + 1;
            if (match >= 0 && data > 0 && position + 18 + data <= stream_count) begin
                if (end_low_known[match] && j_first[0])
                    check(stream[position + 18][15:0] == end_low[match],
                          $sformatf("%s: lower half of the first word %h, want %h", end_name[match],
                                    stream[position + 18][15:0], end_low[match]));
                if (end_tail[match] && (j_first[0] ^ entry[7][0]))
                    check(stream[position + 17 + data][31:16] == 16'd0,
                          $sformatf("%s: upper half of the last word %h", end_name[match],
                                    stream[position + 17 + data][31:16]));
            end
            position = position + 19 + (data == 0 ? 0 : data + 1);
            records  = records + 1;
        end
        for (int r = 0; r < end_count; r++)
            check(found[r], {end_name[r], ": no record"});
        check_packets(0, records, position);
        check(position == stream_count, $sformatf("%0d words beyond the records", stream_count - position));
        reg_read(16'h0C, value);
        check(value == 32'(end_late), $sformatf("%0d late triggers, want %0d", value, end_late));
    endtask

    // Triggers of the segment before a host flush, from 6 clocks before the flush clock to
    // ARRIVAL clocks after it, with t from Z - 400 to Z - 1. At PRE 8 j_first passes L at
    // t = Z - 312, where the valid length becomes 0.
    task automatic test_flush_trigger_end();
        end_arm(16, 8);
        flush_end(8, -6, 1, 0);
        flush_end(8, -5, 400, 1);
        flush_end(8, -4, 313, 0);
        flush_end(8, -3, 312, 1);
        flush_end(8, -2, 100, 0);
        flush_end(8, -1, 320, 1);
        flush_end(8, 0, 1, 0);
        flush_end(8, 1, 330, 1);
        flush_end(8, 2, 200, 0);
        flush_end(8, 3, 350, 1);
        flush_end(8, 5, 8, 0);
        flush_end(8, 7, 390, 1);
        flush_end(8, 9, 104, 0);
        flush_end(8, 11, 321, 1);
        flush_end(8, ARRIVAL, 400, 0);
        flush_end(8, ARRIVAL, 1, 1);
        end_arm(16, 64);
        flush_end(64, -6, 400, 0);
        flush_end(64, -5, 1, 1);
        flush_end(64, -4, 104, 0);
        flush_end(64, -3, 105, 1);
        flush_end(64, -2, 250, 0);
        flush_end(64, -1, 9, 1);
        flush_end(64, 0, 400, 0);
        flush_end(64, 1, 50, 1);
        flush_end(64, 2, 200, 0);
        flush_end(64, 4, 300, 1);
        flush_end(64, 6, 1, 0);
        flush_end(64, 8, 150, 1);
        flush_end(64, 10, 399, 0);
        flush_end(64, 11, 60, 1);
        flush_end(64, ARRIVAL, 1, 0);
        flush_end(64, ARRIVAL, 400, 1);
        end_check();
    endtask

    // Records open at a flush, with L odd and even, closed with every output up to L
    task automatic test_flush_open_record();
        end_arm(4, 64);
        open_end(64, 60, 1);
        open_end(64, 60, 0);
        open_end(64, 126, 0);
        open_end(64, 125, 1);
        end_arm(5, 8);
        open_end(8, 70, 1);
        open_end(8, 1, 0);
        open_end(8, 1, 1);
        open_end(8, 0, 0);
        open_end(8, 0, 1);
        end_check();
    endtask

    // Triggers from Z to the next segment's first y sample T0 + 8 that reach the manager
    // while the flush is handled are ignored, and so is one after ARRIVAL, judged against
    // the new segment. A trigger of the segment before, sent after them, takes the first
    // record, and one of the new segment with j_first = s the second, whole.
    task automatic test_flush_trigger_after_z();
        logic [63:0] last;
        logic [63:0] next;
        logic [63:0] point;
        logic [63:0] t;
        logic [63:0] j_first;
        integer      accepted;
        end_arm(2, PRE);
        end_wait_armed();
        last  = end_from + 64'(END_LENGTH - 1);
        next  = last + 64'(END_NEXT);
        point = flush_point(last);
        t     = point - 64'd150;
        j_first = (t >> 3) - 64'(PRE);
        send_delay = '{0, 3, 6, 9, ARRIVAL, ARRIVAL + 8, 0, 0};
        send_ts[0] = point;
        send_ts[1] = point + 64'd50;
        send_ts[2] = segment_ts(next) + 64'd7;
        send_ts[3] = point + 64'd8;
        send_ts[4] = t;
        send_ts[5] = point + 64'd20;
        send_count = 6;
        accepted = accept_count;
        segment_end(last, next, 4'd0, 4'd3);
        check(accept_count == accepted + 1, $sformatf("%0d of the triggers at the flush accepted, want 1",
                                                      accept_count - accepted));
        check(dut.record.late_triggers == 0, "trigger counted late");
        expect_end(t, PRE, 32'(last + 64'd1 - j_first), 32'h321,
                   $sformatf("t = Z - 150 sent %0d clocks after the flush", ARRIVAL));
        end_from   = next;
        end_origin = next;

        end_wait_armed();
        while (out_index < next + 64'd10) next_clock();
        t = trigger_time(next);
        accepted   = accept_count;
        trig_valid = 1'b1;
        trig_ts    = t;
        next_clock();
        trig_valid = 1'b0;
        for (int k = 0; k < 40 && accept_count == accepted; k++)
            next_clock();
        check(accept_count == accepted + 1, "trigger of the new segment with j_first = s not accepted");
        expect_end(t, PRE, PRE + POST, 32'h301, "j_first = s of the new segment");
        end_check();
    endtask

    // Triggers of the segment before a slice fault, with good_ts after L or inside the record
    task automatic test_fault_trigger_end();
        end_arm(7, PRE);
        fault_end(-6, 200, 4'b0001, -30);
        fault_end(-1, 1, 4'b0010, -30);
        fault_end(0, 400, 4'b0100, 40);
        fault_end(5, 104, 4'b1000, -30);
        fault_end(ARRIVAL, 250, 4'b0001, 20);
        fault_end(ARRIVAL, 300, 4'b0011, 80);
        fault_end(ARRIVAL, 1, 4'b0100, -30);
        end_check();
    endtask

    // Triggers of the segment before the flush of a ratio change, taken at the old ratio
    task automatic test_ratio_trigger_end();
        end_arm(4, PRE);
        ratio_end(-2, 50, 1'b1);
        ratio_end(2, 100, 1'b1);
        ratio_end(8, 300, 1'b1);
        ratio_end(ARRIVAL, 1, 1'b0);
        end_check();
    endtask

    // Triggers that reach the engine after it has met the end of their segment. The runs
    // below drive gaps and flushes while the engine waits, with the start of each new
    // segment reported 56 outputs ahead of its first output j0. A flush comes in the clock
    // of output from - 1, and the next segment starts 78 outputs after it, as at R = 8 in
    // the image.
    localparam int REGION_WORDS = PRE / 2 + POST / 2 + 33;

    integer      late_sends = 0;
    logic [63:0] late_send [4];
    logic [63:0] late_ts   [4];
    logic [63:0] case_j0;

    task automatic send_at(input logic [63:0] index, input logic [63:0] t);
        late_send[late_sends] = index;
        late_ts[late_sends]   = t;
        late_sends = late_sends + 1;
    endtask

    // Outputs from `from` to j0 - 1 are held, or missing after a flush, and the triggers set
    // up by send_at go out beside their outputs. The run ends 30 clocks after the last of
    // them or after j0.
    task automatic break_run(input logic flushed, input logic [63:0] from, input logic [63:0] j0);
        logic [63:0] run_end;
        logic [63:0] earliest;
        next_clock();
        run_end  = j0;
        earliest = j0 - 64'(START_LEAD);
        for (int k = 0; k < late_sends; k++) begin
            if ($signed(late_send[k] - run_end) > 0)
                run_end = late_send[k];
            if ($signed(late_send[k] - earliest) < 0)
                earliest = late_send[k];
        end
        run_end = run_end + 64'd30;
        check(out_index + 64'd1 < from && out_index < earliest,
              $sformatf("break at output %0d starts at output %0d", from, out_index));
        while (out_index <= run_end) begin
            flush      = flushed && out_index + 64'd1 == from;
            out_hold   = !flushed && out_index + 64'd1 >= from && out_index + 64'd1 < j0;
            out_quiet  = flushed && out_index + 64'd1 >= from && out_index + 64'd1 < j0;
            run_start  = out_index + 64'(START_LEAD) == j0;
            run_ts     = run_start ? segment_ts(j0) : '1;
            trig_valid = 1'b0;
            for (int k = 0; k < late_sends; k++)
                if (out_index == late_send[k]) begin
                    trig_valid = 1'b1;
                    trig_ts    = late_ts[k];
                end
            next_clock();
        end
        flush      = 1'b0;
        out_hold   = 1'b0;
        out_quiet  = 1'b0;
        run_start  = 1'b0;
        trig_valid = 1'b0;
        late_sends = 0;
        case_j0    = j0;
    endtask

    // the engine waits for a trigger
    task automatic wait_waiting();
        logic [31:0] status;
        status = '0;
        for (int k = 0; k < 200 && status[1] !== 1'b1; k++) begin
            repeat (4) next_clock();
            reg_read(16'h04, status);
        end
        check(status[1] === 1'b1, "the engine does not wait for a trigger");
    endtask

    task automatic late_wait();
        wait_waiting();
        repeat (150) next_clock();
    endtask

    function automatic logic [31:0] whole_or_cut(input logic [31:0] valid);
        return valid == 32'(PRE + POST) ? 32'h301 : 32'h321;
    endfunction

    function automatic string break_name(input logic flushed);
        string name;
        if (flushed)
            name = "flush";
        else
            name = "gap";
        return name;
    endfunction

    // A gap of `gap` outputs while the engine waits, after L = from - 1 of the given parity,
    // and a trigger of the segment before with j_first = L - behind, sent beside output
    // j0 + after, or once `words` words have been written after the word of j_first when
    // that is given. It takes the record that it would have taken before the gap, truncated
    // with the outputs up to L, empty when j_first lies in the gap, or whole when the record
    // ends before the gap, and the next region is armed at j0 + 32. From S - 3 words on it is
    // counted late instead, and the region goes on waiting.
    task automatic gap_case(input integer gap, input integer behind, input integer after, input integer words,
                            input logic odd_last);
        logic [63:0] from;
        logic [63:0] last;
        logic [63:0] j0;
        logic [63:0] j_first;
        logic [63:0] t;
        logic [31:0] valid;
        logic [31:0] late;
        logic [31:0] late_now;
        logic        dropped;
        integer      accepted;
        string       name;
        late_wait();
        from = out_index + 64'd100;
        if (from[0] == odd_last)
            from = from + 64'd1;
        last    = from - 64'd1;
        j0      = from + 64'(gap);
        j_first = last - 64'(behind);
        t       = trigger_time(j_first);
        if (words > 0) begin
            after = 0;
            while (words_after(last, j_first, j0, after) < words)
                after = after + 1;
        end
        dropped = words >= REGION_WORDS - 3;
        valid   = behind < 0 ? 0 : behind + 1 > PRE + POST ? PRE + POST : behind + 1;
        name = $sformatf("gap of %0d, L = %0d, j_first = L %s %0d, sent beside j0 %s %0d", gap, last,
                         behind < 0 ? "+" : "-", behind < 0 ? -behind : behind,
                         after < 0 ? "-" : "+", after < 0 ? -after : after);
        check(t < segment_ts(j0) + 64'd8 && $signed(j_first - end_from) > 0,
              {name, ": trigger outside the segment before the gap"});

        accepted = accept_count;
        reg_read(16'h0C, late);
        send_at(j0 + 64'(after), t);
        break_run(1'b0, from, j0);
        for (int k = 0; k < 40 && accept_count == accepted; k++)
            next_clock();
        reg_read(16'h0C, late_now);
        if (dropped) begin
            check(accept_count == accepted, {name, ": trigger accepted"});
            check(late_now == late + 32'd1, $sformatf("%s: LATE_TRIGGERS stepped by %0d", name, late_now - late));
            end_late   = end_late + 1;
            end_origin = origin_after(end_origin, end_from, last, j0);
            end_from   = j0;
        end else begin
            check(accept_count == accepted + 1, {name, ": trigger not accepted"});
            check(late_now == late, {name, ": trigger counted late"});
            expect_end(t, PRE, valid, whole_or_cut(valid), name);
            expect_edges(1'b1, sample(j_first - 64'd1), valid == 32'(behind + 1));
            end_origin = j0 + 64'd32;
            end_from   = end_origin;
        end
    endtask

    // A gap or a flush while the engine waits, after L = from - 1 of the given parity, and no
    // trigger. The segment from j0 follows in the region.
    task automatic break_only(input logic flushed, input integer gap, input integer length, input logic odd_last);
        logic [63:0] from;
        logic [63:0] j0;
        late_wait();
        from = out_index + 64'(length);
        if (from[0] == odd_last)
            from = from + 64'd1;
        j0 = from + (flushed ? 64'(END_NEXT - 1) : 64'(gap));
        break_run(flushed, from, j0);
        end_origin = origin_after(end_origin, end_from, from - 64'd1, j0);
        end_from   = j0;
    endtask

    // The same with a trigger of the new segment, j_first = j0 + offset, sent beside output
    // j0 + send. It takes a whole record placed after the words before the break.
    task automatic new_case(input logic flushed, input integer gap, input integer length, input logic odd_last,
                            input integer offset, input integer send);
        logic [63:0] from;
        logic [63:0] j0;
        logic [63:0] j_first;
        logic [63:0] t;
        integer      accepted;
        string       name;
        late_wait();
        from = out_index + 64'(length);
        if (from[0] == odd_last)
            from = from + 64'd1;
        j0      = from + (flushed ? 64'(END_NEXT - 1) : 64'(gap));
        j_first = j0 + 64'(offset);
        t       = trigger_time(j_first);
        name = $sformatf("%s after L = %0d, %0d outputs into the region, j_first = j0 + %0d sent beside j0 %s %0d",
                         break_name(flushed), from - 64'd1, from - end_from, offset,
                         send < 0 ? "-" : "+", send < 0 ? -send : send);
        accepted = accept_count;
        send_at(j0 + 64'(send), t);
        break_run(flushed, from, j0);
        end_origin = origin_after(end_origin, end_from, from - 64'd1, j0);
        end_from   = j0;
        for (int k = 0; k < 40 && accept_count == accepted; k++)
            next_clock();
        check(accept_count == accepted + 1, {name, ": trigger not accepted"});
        expect_end(t, PRE, PRE + POST, 32'h301, name);
        expect_edges(1'b1, offset > 0 ? sample(j_first - 64'd1) : 16'd0, 1'b1);
        end_origin = j_first + 64'(PRE + POST + 32);
        end_from   = end_origin;
    endtask

    // A trigger with the given j_first, sent once output j_first + PRE + 5 has come. It takes
    // a whole record in the waiting region, or is counted late when its word was never
    // written there.
    task automatic plain_case(input logic [63:0] j_first, input logic dropped, input string name);
        logic [63:0] t;
        logic [31:0] late;
        logic [31:0] late_now;
        integer      accepted;
        wait_waiting();
        while ($signed(out_index - (j_first + 64'(PRE) + 64'd5)) < 0)
            next_clock();
        t = trigger_time(j_first);
        accepted = accept_count;
        reg_read(16'h0C, late);
        trig_valid = 1'b1;
        trig_ts    = t;
        next_clock();
        trig_valid = 1'b0;
        repeat (40) next_clock();
        reg_read(16'h0C, late_now);
        if (dropped) begin
            check(accept_count == accepted, {name, ": trigger accepted"});
            check(late_now == late + 32'd1, $sformatf("%s: LATE_TRIGGERS stepped by %0d", name, late_now - late));
            end_late = end_late + 1;
        end else begin
            check(accept_count == accepted + 1, {name, ": trigger not accepted"});
            check(late_now == late, {name, ": trigger counted late"});
            expect_end(t, PRE, PRE + POST, 32'h301, name);
            expect_edges(1'b1, sample(j_first - 64'd1), 1'b1);
            end_origin = j_first + 64'(PRE + POST + 32);
            end_from   = end_origin;
        end
    endtask

    // every record has closed and the engine waits, so the stream can be checked
    task automatic late_end();
        late_wait();
        end_check();
    endtask

    // Triggers of the segment before a gap that reach the engine after the first output
    // after it, from the clock in which the engine meets the gap to 60 outputs later, and
    // one that comes just before. With j_first 50 to 101 outputs before L each takes a
    // truncated record of the outputs up to L, with j_first in the gap an empty one, and
    // with the record inside the segment a whole one.
    task automatic test_gap_trigger_late();
        end_arm(0, PRE);
        // sent 5, 4 and 3 outputs before j0, so the acceptance stage meets them about as it meets j0
        gap_case(30, 60, -5, 0, 1'b1);
        gap_case(30, 60, -4, 0, 1'b0);
        gap_case(30, 61, -3, 0, 1'b1);
        gap_case(30, 50, 1, 0, 1'b0);
        gap_case(30, 75, 5, 0, 1'b1);
        gap_case(30, 90, 20, 0, 1'b0);
        gap_case(30, 101, 60, 0, 1'b1);
        gap_case(120, -20, 5, 0, 1'b0);
        gap_case(120, -40, 20, 0, 1'b1);
        gap_case(30, 140, 1, 0, 1'b0);
        late_end();
    endtask

    // Triggers of the segment before a host flush sent 30 to 140 clocks after the flush
    // clock, beyond the 20 clocks of flush_trigger_end, before and after the next segment's
    // first output
    task automatic test_flush_trigger_late();
        end_arm(11, 64);
        flush_end(64, 30, 1, 0);
        flush_end(64, 30, 400, 1);
        flush_end(64, 45, 200, 0);
        flush_end(64, 60, 100, 1);
        flush_end(64, 77, 300, 0);
        flush_end(64, 79, 50, 1);
        flush_end(64, 100, 250, 0);
        end_arm(4, 8);
        flush_end(8, 30, 100, 1);
        flush_end(8, 60, 350, 0);
        flush_end(8, 100, 312, 1);
        flush_end(8, 140, 320, 0);
        end_check();
    endtask

    // The same at a slice fault, with the next segment's first output 109 clocks after it
    task automatic test_fault_trigger_late();
        end_arm(5, PRE);
        fault_end(30, 200, 4'b0001, -30);
        fault_end(60, 1, 4'b0010, 20);
        fault_end(100, 300, 4'b0100, -30);
        fault_end(120, 104, 4'b1000, 40);
        fault_end(200, 50, 4'b0011, -30);
        end_check();
    endtask

    // The same at the flush of a ratio change from R = 8 to R = 32
    task automatic test_ratio_trigger_late();
        start_by_index = 1'b1;
        end_arm(4, PRE);
        ratio_end(30, 50, 1'b1);
        ratio_end(60, 200, 1'b1);
        ratio_end(100, 300, 1'b1);
        ratio_end(150, 1, 1'b0);
        end_check();
    endtask

    // A trigger of the segment before a flush at t = Z - back, sent once `words` words have
    // been written after the word of j_first, those of the next segment included
    task automatic flush_bound(input integer back, input integer words, input integer parity);
        logic [63:0] last;
        logic [63:0] j_first;
        integer      delay;
        last    = end_last(parity);
        j_first = ((flush_point(last) - 64'(back)) >> 3) - 64'(PRE);
        delay   = 0;
        while (words_after(last, j_first, last + 64'(END_NEXT), delay - END_NEXT) < words)
            delay = delay + 1;
        end_step(PRE, delay, back, parity, 4'd0, 0, 4'd3, words >= REGION_WORDS - 3);
    endtask

    // Triggers of an ended segment that arrive with S - 5 words written after the word of
    // j_first take their records, and those that arrive with S - 1 are counted late, at a
    // gap and at a flush. The words of the next segment count, those of the gap do not.
    task automatic test_late_bound_after_end();
        end_arm(0, PRE);
        gap_case(30, 60, 0, REGION_WORDS - 1, 1'b0);
        gap_case(30, 61, 0, REGION_WORDS - 5, 1'b1);
        gap_case(30, 100, 0, REGION_WORDS - 1, 1'b1);
        gap_case(30, 120, 0, REGION_WORDS - 5, 1'b0);
        flush_bound(200, REGION_WORDS - 1, 0);
        flush_bound(200, REGION_WORDS - 5, 1);
        flush_bound(40, REGION_WORDS - 1, 1);
        flush_bound(40, REGION_WORDS - 5, 0);
        late_end();
    endtask

    // Triggers of the new segment after gaps while waiting. Their words follow those written
    // before each gap, the half word of an even last output included, and wrap in the region.
    task automatic test_layout_after_gap();
        end_arm(0, PRE);
        new_case(1'b0, 30, 100, 1'b1, 40, 50);
        new_case(1'b0, 30, 170, 1'b0, 40, 45);
        // taken in the gap, before the engine meets it, with j0 odd
        new_case(1'b0, 31, 120, 1'b1, 0, -20);
        new_case(1'b0, 31, 120, 1'b0, 1, -25);
        break_only(1'b0, 30, 60, 1'b0);
        new_case(1'b0, 40, 50, 1'b1, 3, 10);
        new_case(1'b0, 30, 260, 1'b0, 10, 30);
        break_only(1'b0, 30, 80, 1'b1);
        break_only(1'b0, 45, 90, 1'b0);
        new_case(1'b0, 30, 70, 1'b1, 7, 75);
        late_end();
    endtask

    // The same after host flushes while waiting, with triggers that come after the engine
    // has handled the flush, before and after the first output of the next segment
    task automatic test_layout_after_flush();
        end_arm(0, PRE);
        new_case(1'b1, 0, 100, 1'b0, 0, -40);
        new_case(1'b1, 0, 170, 1'b1, 41, 60);
        new_case(1'b1, 0, 120, 1'b1, 0, -30);
        new_case(1'b1, 0, 90, 1'b0, 1, 5);
        break_only(1'b1, 0, 60, 1'b1);
        new_case(1'b1, 0, 50, 1'b0, 3, 10);
        new_case(1'b1, 0, 260, 1'b1, 10, 30);
        break_only(1'b0, 30, 80, 1'b0);
        new_case(1'b1, 0, 70, 1'b1, 7, 75);
        late_end();
    endtask

    // After a late record of an ended segment the next region is placed as if it had been
    // armed at j0 + 32 after a gap, or at the next segment's first output after a flush,
    // although the engine begins writing it later. A trigger whose j_first lies there but was
    // never written is counted late, and a later one takes a whole record.
    task automatic test_next_region_after_late();
        logic [63:0] next;
        end_arm(0, PRE);
        gap_case(30, 60, 60, 0, 1'b0);
        plain_case(case_j0 + 64'd40, 1'b1, "j_first at j0 + 40 after the late record at a gap");
        plain_case(case_j0 + 64'd200, 1'b0, "j_first at j0 + 200 after the late record at a gap");
        // sent beside j0 + 1, so the engine can wait again before output j0 + 32
        gap_case(30, 80, 1, 0, 1'b1);
        plain_case(case_j0 + 64'd60, 1'b0, "j_first at j0 + 60 after the late record at a gap");
        next = end_last(0) + 64'(END_NEXT);
        flush_end(PRE, 100, 200, 0);
        plain_case(next + 64'd10, 1'b1, "j_first at s + 10 after the late record at a flush");
        flush_end(PRE, 10, 150, 1);
        late_end();
    endtask

    // A trigger at or after the first y sample after a gap that comes before the gap, and
    // before the start of its segment is reported, as an early external trigger would, with
    // j_first = j0 - distance. The engine ignores it at the gap and waits, and a trigger of the
    // new segment with j_first = j0 + offset takes the region.
    task automatic early_gap(input integer gap, input integer distance, input integer ahead, input integer offset);
        logic [63:0] from;
        logic [63:0] j0;
        logic [63:0] t;
        logic [31:0] sequence_before;
        logic [31:0] sequence_after;
        logic [31:0] late;
        logic [31:0] late_now;
        string       name;
        late_wait();
        from = out_index + 64'd150;
        j0   = from + 64'(gap);
        t    = trigger_time(j0 - 64'(distance));
        name = $sformatf("t = T0 + 8 + %0d sent %0d outputs before a gap of %0d, j_first = j0 - %0d",
                         t - segment_ts(j0) - 64'd8, ahead, gap, distance);
        check(t >= segment_ts(j0) + 64'd8, {name, ": trigger before the segment"});
        reg_read(16'h06, sequence_before);
        reg_read(16'h0C, late);
        send_at(from - 64'(ahead), t);
        break_run(1'b0, from, j0);
        repeat (30) next_clock();
        reg_read(16'h06, sequence_after);
        reg_read(16'h0C, late_now);
        check(sequence_after == sequence_before, $sformatf("%s: %0d records taken", name, sequence_after - sequence_before));
        check(late_now == late, {name, ": trigger counted late"});
        end_origin = origin_after(end_origin, end_from, from - 64'd1, j0);
        end_from   = j0;
        plain_case(j0 + 64'(offset), 1'b0, $sformatf("j_first = j0 + %0d after an ignored trigger", offset));
    endtask

    task automatic test_early_gap_ignored();
        end_arm(0, PRE);
        early_gap(30, 71, 80, 10);
        early_gap(30, 80, 100, 11);
        early_gap(100, 60, 60, 12);
        early_gap(30, 1, 40, 13);
        late_end();
    endtask

    // A trigger that comes `delay` clocks before the flush clock with the region waiting, at
    // t = Z + value, or in the next segment with j_first = s + value. With t in the next
    // segment and j_first at or after s the record goes on there. Otherwise the engine
    // ignores it at the flush and there is no record. A trigger taken back leaves its
    // acceptance pulse, so the arming count is set again afterwards.
    task automatic early_flush(input integer delay, input logic in_next, input integer value, input integer parity);
        logic [63:0] last;
        logic [63:0] next;
        logic [63:0] t;
        logic [63:0] j_first;
        logic [31:0] sequence_before;
        logic [31:0] sequence_after;
        logic        taken;
        string       name;
        late_wait();
        last    = end_last(parity);
        next    = last + 64'(END_NEXT);
        t       = in_next ? trigger_time(next + 64'(value)) : flush_point(last) + 64'(value);
        j_first = (t >> 3) - 64'(PRE);
        taken   = t >= segment_ts(next) + 64'd8 && $signed(j_first - next) >= 0;
        name = $sformatf("t = Z + %0d sent %0d clocks before the flush clock, L = %0d, j_first - L = %0d",
                         t - flush_point(last), delay, last, $signed(j_first - last));
        check(t >= flush_point(last) && $signed(j_first - last) >= -64'sd16, {name, ": trigger outside the case"});
        reg_read(16'h06, sequence_before);
        send_count    = 1;
        send_delay[0] = -delay;
        send_ts[0]    = t;
        segment_end(last, next, 4'd0, 4'd3);
        repeat (60) next_clock();
        reg_read(16'h06, sequence_after);
        end_origin = origin_after(end_origin, end_from, last, next);
        end_from   = next;
        if (taken) begin
            expect_end(t, PRE, PRE + POST, 32'h301, name);
            expect_edges(1'b1, j_first == next ? 16'd0 : sample(j_first - 64'd1), 1'b1);
            end_origin = j_first + 64'(PRE + POST + 32);
            end_from   = end_origin;
        end else begin
            check(sequence_after == sequence_before,
                  $sformatf("%s: %0d records taken", name, sequence_after - sequence_before));
        end
        arm_offset = arm_count - accept_count - (taken ? 0 : 1);
    endtask

    task automatic test_early_flush_ignored();
        end_arm(0, PRE);
        early_flush(10, 1'b0, 8, 0);
        early_flush(6, 1'b0, 120, 1);
        early_flush(10, 1'b0, 200, 1);
        early_flush(10, 1'b0, 1, 0);
        early_flush(10, 1'b1, -1, 0);
        early_flush(8, 1'b1, 0, 1);
        early_flush(10, 1'b1, 3, 0);
        late_end();
    endtask

    // Two ends while the engine waits, a gap or a flush and then a gap 70 outputs later. A
    // trigger of the segment before the first end that comes after the second is counted
    // late, and one of the segment between takes its truncated record.
    task automatic two_ends(input logic flushed);
        logic [63:0] from;
        logic [63:0] j0;
        logic [63:0] last;
        logic [63:0] j0_next;
        logic [63:0] j_old;
        logic [63:0] j_middle;
        logic [63:0] t_old;
        logic [63:0] t_middle;
        logic [31:0] late;
        logic [31:0] late_now;
        integer      accepted;
        string       name;
        late_wait();
        from     = out_index + 64'd100;
        j0       = from + (flushed ? 64'(END_NEXT - 1) : 64'd30);
        last     = j0 + 64'd69;
        j0_next  = last + 64'd31;
        t_old    = flushed ? flush_point(from - 64'd1) - 64'd200 : trigger_time(from - 64'd61);
        j_old    = (t_old >> 3) - 64'(PRE);
        j_middle = last - 64'd55;
        t_middle = trigger_time(j_middle);
        name = $sformatf("%s at L = %0d and a gap at L = %0d", break_name(flushed), from - 64'd1, last);
        check(t_old < (flushed ? flush_point(from - 64'd1) : segment_ts(j0) + 64'd8)
              && t_middle >= segment_ts(j0) + 64'd8 && t_middle < segment_ts(j0_next) + 64'd8,
              {name, ": triggers outside their segments"});
        accepted = accept_count;
        reg_read(16'h0C, late);
        break_run(flushed, from, j0);
        send_at(j0_next + 64'd5, t_old);
        send_at(j0_next + 64'd12, t_middle);
        break_run(1'b0, last + 64'd1, j0_next);
        reg_read(16'h0C, late_now);
        check(accept_count == accepted + 1, $sformatf("%s: %0d triggers accepted, want 1", name, accept_count - accepted));
        check(late_now == late + 32'd1, $sformatf("%s: LATE_TRIGGERS stepped by %0d", name, late_now - late));
        end_late   = end_late + 1;
        end_origin = origin_after(end_origin, end_from, from - 64'd1, j0);
        end_from   = j0;
        expect_end(t_middle, PRE, 56, 32'h321, {name, ", the segment between"});
        expect_edges(1'b1, sample(j_middle - 64'd1), 1'b1);
        end_origin = j0_next + 64'd32;
        end_from   = end_origin;
    endtask

    // A gap of 120 while waiting, a trigger of the new segment with j_first = j0 + 2 and then
    // one of the segment before, with j_first = L - 10, sent beside j0 + later, while the new
    // record is open or after it has closed. The second is counted late.
    task automatic after_new(input integer later);
        logic [63:0] from;
        logic [63:0] j0;
        logic [63:0] t_new;
        logic [63:0] t_old;
        logic [31:0] late;
        logic [31:0] late_now;
        integer      accepted;
        string       name;
        late_wait();
        from  = out_index + 64'd100;
        j0    = from + 64'd120;
        t_new = trigger_time(j0 + 64'd2);
        t_old = trigger_time(from - 64'd11);
        name  = $sformatf("gap at L = %0d, the trigger of the segment before sent beside j0 + %0d", from - 64'd1, later);
        check(t_old < segment_ts(j0) + 64'd8, {name, ": trigger after the gap"});
        accepted = accept_count;
        reg_read(16'h0C, late);
        send_at(j0 + 64'd5, t_new);
        send_at(j0 + 64'(later), t_old);
        break_run(1'b0, from, j0);
        reg_read(16'h0C, late_now);
        check(accept_count == accepted + 1, $sformatf("%s: %0d triggers accepted, want 1", name, accept_count - accepted));
        check(late_now == late + 32'd1, $sformatf("%s: LATE_TRIGGERS stepped by %0d", name, late_now - late));
        end_late   = end_late + 1;
        end_origin = origin_after(end_origin, end_from, from - 64'd1, j0);
        end_from   = j0;
        expect_end(t_new, PRE, PRE + POST, 32'h301, {name, ", the new segment"});
        expect_edges(1'b1, sample(j0 + 64'd1), 1'b1);
        end_origin = j0 + 64'(2 + PRE + POST + 32);
        end_from   = end_origin;
    endtask

    task automatic test_two_ends_late();
        end_arm(0, PRE);
        two_ends(1'b0);
        two_ends(1'b1);
        after_new(15);
        after_new(160);
        late_end();
    endtask

    initial begin
        errors        = 0;
        open_errors   = 0;
        host_open     = 1'b0;
        accept_hold   = 1'b0;
        arm_count     = 0;
        taken_count   = 0;
        stream_count  = 0;
        expect_count  = 0;
        host_enable   = 1'b0;
        ready_percent = 90;
        out_enable    = 1'b1;
        flush         = 1'b0;
        ratio_log2    = 4'd3;
        out_hold      = 1'b0;
        out_quiet     = 1'b0;
        overrange_flags_clear();
        trig_valid    = 1'b0;
        trig_ts       = '0;
        fault_slices  = '0;
        good_ts       = '0;
        rb_sel        = 1'b0;
        rb_dir_sel    = 1'b0;
        rb_we         = 1'b0;
        rb_addr       = '0;
        rb_wdata      = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";

        if (test_name == "smoke")
            test_smoke();
        else if (test_name == "usb_reset")
            test_usb_reset();
        else if (test_name == "memory_reset")
            test_memory_reset();
        else if (test_name == "usb_reset_boundary")
            test_usb_reset_boundary();
        else if (test_name == "memory_reset_twice")
            test_memory_reset_twice();
        else if (test_name == "dsp_reset")
            test_dsp_reset();
        else if (test_name == "memory_reset_data")
            test_memory_reset_data();
        else if (test_name == "memory_reset_pad_usb")
            test_memory_reset_pad_usb();
        else if (test_name == "held_trigger")
            test_held_trigger();
        else if (test_name == "arming_bound")
            test_arming_bound();
        else if (test_name == "fault")
            test_fault();
        else if (test_name == "suspect_after_readout")
            test_suspect_after_readout();
        else if (test_name == "stop_before_trigger")
            test_stop_before_trigger();
        else if (test_name == "stop_after_trigger")
            test_stop_after_trigger();
        else if (test_name == "ratio_while_armed")
            test_ratio_while_armed();
        else if (test_name == "trigger_before_rearm")
            test_trigger_before_rearm();
        else if (test_name == "late_trigger_edge")
            test_late_trigger_edge();
        else if (test_name == "end_at_acceptance")
            test_end_at_acceptance();
        else if (test_name == "dsp_reset_directory")
            test_dsp_reset_directory();
        else if (test_name == "walk_collision")
            test_walk_collision();
        else if (test_name == "directory_full")
            test_directory_full();
        else if (test_name == "stop_at_acceptance")
            test_stop_at_acceptance();
        else if (test_name == "hold")
            test_hold();
        else if (test_name == "overrange_gap")
            test_overrange_gap();
        else if (test_name == "overrange_flush")
            test_overrange_flush();
        else if (test_name == "overrange_segment")
            test_overrange_segment();
        else if (test_name == "length_while_waiting")
            test_length_while_waiting();
        else if (test_name == "region_too_large")
            test_region_too_large();
        else if (test_name == "arm_after_stop")
            test_arm_after_stop();
        else if (test_name == "flush_trigger_start")
            test_flush_trigger_start();
        else if (test_name == "gap_trigger_start")
            test_gap_trigger_start();
        else if (test_name == "trigger_at_jump")
            test_trigger_at_jump();
        else if (test_name == "gap_close_held")
            test_gap_close_held();
        else if (test_name == "arm_before_output")
            test_arm_before_output();
        else if (test_name == "short_segment")
            test_short_segment();
        else if (test_name == "flush_trigger_end")
            test_flush_trigger_end();
        else if (test_name == "flush_open_record")
            test_flush_open_record();
        else if (test_name == "flush_trigger_after_z")
            test_flush_trigger_after_z();
        else if (test_name == "fault_trigger_end")
            test_fault_trigger_end();
        else if (test_name == "ratio_trigger_end")
            test_ratio_trigger_end();
        else if (test_name == "gap_trigger_late")
            test_gap_trigger_late();
        else if (test_name == "flush_trigger_late")
            test_flush_trigger_late();
        else if (test_name == "fault_trigger_late")
            test_fault_trigger_late();
        else if (test_name == "ratio_trigger_late")
            test_ratio_trigger_late();
        else if (test_name == "late_bound_after_end")
            test_late_bound_after_end();
        else if (test_name == "layout_after_gap")
            test_layout_after_gap();
        else if (test_name == "layout_after_flush")
            test_layout_after_flush();
        else if (test_name == "next_region_after_late")
            test_next_region_after_late();
        else if (test_name == "early_gap_ignored")
            test_early_gap_ignored();
        else if (test_name == "early_flush_ignored")
            test_early_flush_ignored();
        else if (test_name == "two_ends_late")
            test_two_ends_late();
        else
            check(1'b0, {"unknown test ", test_name});

        repeat (100) @(posedge clk_dsp);
        check(sdram_errors == 0, $sformatf("%0d SDRAM protocol errors", sdram_errors));
        if (errors == 0)
            $display("PASS %s: %0d stream words", test_name, stream_count);
        else
            $display("FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL %s: time-out", test_name);
        $finish;
    end

endmodule
