`timescale 1ns / 1ps

module lookup_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic        hold = 1'b0;
    logic        tick = 1'b0;
    logic [31:0] cap_word = '0;
    logic        cap_valid = 1'b0;
    logic [63:0] cap_ts = '0;
    logic [31:0] lut_code;
    logic [3:0]  lut_flags;
    logic        lut_valid;
    logic [63:0] lut_ts;

    logic        table_sel = 1'b0, histogram_sel = 1'b0;
    logic        rb_we = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    logic        table_ack, histogram_ack, table_err, histogram_err;
    logic [31:0] table_rdata, histogram_rdata;

    lookup_slice dut (
        .clk (clk), .rst (rst), .hold (hold), .tick (tick),
        .cap_word (cap_word), .cap_valid (cap_valid), .cap_ts (cap_ts),
        .lut_code (lut_code), .lut_flags (lut_flags), .lut_valid (lut_valid), .lut_ts (lut_ts),
        .table_rb_sel (table_sel), .table_rb_we (rb_we), .table_rb_addr (rb_addr),
        .table_rb_wdata (rb_wdata), .table_rb_ack (table_ack), .table_rb_rdata (table_rdata),
        .table_rb_err (table_err),
        .histogram_rb_sel (histogram_sel), .histogram_rb_we (rb_we), .histogram_rb_addr (rb_addr),
        .histogram_rb_wdata (rb_wdata), .histogram_rb_ack (histogram_ack),
        .histogram_rb_rdata (histogram_rdata), .histogram_rb_err (histogram_err)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    // register bus
    task automatic bus(input logic histogram, input logic write, input logic [15:0] address,
                       input logic [31:0] data, output logic [31:0] read_data, output logic error);
        int waited;
        @(negedge clk);
        table_sel     = !histogram;
        histogram_sel = histogram;
        rb_we         = write;
        rb_addr       = address;
        rb_wdata      = data;
        @(negedge clk);
        table_sel     = 1'b0;
        histogram_sel = 1'b0;
        rb_addr       = 16'hxxxx;
        waited = 0;
        while (!(histogram ? histogram_ack : table_ack)) begin
            if (waited++ > 64) begin
                fail("no bus acknowledge");
                break;
            end
            @(negedge clk);
        end
        read_data = histogram ? histogram_rdata : table_rdata;
        error     = histogram ? histogram_err : table_err;
    endtask

    logic [31:0] read_data;
    logic        error;

    // expected corrected codes
    logic [15:0] table_model [16384];
    logic [31:0] sent_word [$];
    logic        sent_hold [$];

    initial begin
        for (int code = 0; code < 16384; code++)
            table_model[code] = 16'(code * 4);
    end

    // compare every valid output with the table model
    int checked = 0;

    always @(posedge clk) begin
        if (cap_valid) begin
            sent_word.push_back(cap_word);
            sent_hold.push_back(hold);
        end
    end

    always @(posedge clk) begin
        if (!rst && lut_valid) begin
            logic [31:0] word;
            word = sent_word.pop_front();
            void'(sent_hold.pop_front());
            if (lut_code !== {table_model[word[29:16]], table_model[word[13:0]]})
                fail($sformatf("code %h gave %h", word, lut_code));
            if (lut_flags !== {word[30], word[31], word[14], word[15]})
                fail($sformatf("flags of %h gave %b", word, lut_flags));
            checked++;
        end
    end

    // histogram model
    longint unsigned expected [2][512];
    int          base_setting;
    int          shift_setting;

    task automatic count_expected(input logic [31:0] word);
        for (int lane = 0; lane < 2; lane++) begin
            int value;
            int bin;
            value = lane == 0 ? word[13:0] : word[29:16];
            if (value >= base_setting) begin
                bin = (value - base_setting) >> shift_setting;
                if (bin < 512 && expected[lane][bin] < 64'hF_FFFF_FFFF)
                    expected[lane][bin]++;
            end
        end
    endtask

    task automatic send(input logic [31:0] word);
        @(negedge clk);
        cap_word  = word;
        cap_valid = 1'b1;
        cap_ts    = cap_ts + 64'd8;
    endtask

    task automatic idle(input int clocks);
        repeat (clocks) begin
            @(negedge clk);
            cap_valid = 1'b0;
            cap_word  = $urandom;
        end
    endtask

    task automatic check_bins(input string label);
        int bad;
        bad = 0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int bin = 0; bin < 512; bin++) begin
                logic [35:0] value;
                bus(1'b1, 1'b0, 16'(lane * 'h400 + 2 * bin), 32'd0, read_data, error);
                value[31:0] = read_data;
                if (error) bad++;
                bus(1'b1, 1'b0, 16'(lane * 'h400 + 2 * bin + 1), 32'd0, read_data, error);
                value[35:32] = read_data[3:0];
                if (error || read_data[31:4] != 0) bad++;
                if (value != expected[lane][bin]) begin
                    if (bad < 5)
                        $display("  %s lane %0d bin %0d: %0d, expected %0d", label, lane, bin, value,
                                 expected[lane][bin]);
                    bad++;
                end
            end
        end
        if (bad != 0)
            fail($sformatf("%s: %0d bins wrong", label, bad));
    endtask

    task automatic wait_done;
        int waited;
        waited = 0;
        do begin
            bus(1'b1, 1'b0, 16'h804, 32'd0, read_data, error);
            waited++;
        end while (read_data[2:0] != 3'b010 && waited < 1000);
        if (read_data[2:0] != 3'b010)
            fail($sformatf("histogram status %h, expected done", read_data));
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // identity after reset, flags kept
        for (int i = 0; i < 2000; i++)
            send($urandom);
        idle(8);

        // table writes need the path held
        bus(1'b0, 1'b1, 16'd100, 32'd7, read_data, error);
        if (!error) fail("table write accepted without hold");
        bus(1'b0, 1'b0, 16'd100, 32'd0, read_data, error);
        if (!error) fail("table read accepted without hold");

        hold = 1'b1;
        idle(4);
        for (int i = 0; i < 64; i++) begin
            int code;
            logic [15:0] value;
            code  = (i * 257 + 3) % 16384;
            value = 16'($urandom);
            bus(1'b0, 1'b1, 16'(code), {16'hdead, value}, read_data, error);
            if (error) fail("table write with hold gave err");
            table_model[code] = value;
        end
        for (int i = 0; i < 64; i++) begin
            int code;
            code = (i * 257 + 3) % 16384;
            bus(1'b0, 1'b0, 16'(code), 32'd0, read_data, error);
            if (error || read_data !== {16'd0, table_model[code]})
                fail($sformatf("table read %0d gave %h err %b", code, read_data, error));
        end
        bus(1'b0, 1'b1, 16'h4000, 32'd0, read_data, error);
        if (!error) fail("write beyond the table accepted");

        // samples sent while held are not passed on
        for (int i = 0; i < 10; i++)
            send($urandom);
        idle(6);
        while (sent_word.size() != 0) void'(sent_word.pop_front());
        hold = 1'b0;
        idle(4);
        for (int i = 0; i < 3000; i++)
            send(i < 64 ? {2'b00, 14'((i * 257 + 3) % 16384), 2'b11, 14'((i * 257 + 3) % 16384)}
                        : $urandom);
        idle(8);

        // histogram: raw codes, base and width, fixed sample count
        base_setting  = 1000;
        shift_setting = 2;
        foreach (expected[lane, bin]) expected[lane][bin] = 0;
        bus(1'b1, 1'b1, 16'h801, {20'd0, 4'(shift_setting), 2'd0, 2'd1, 4'd0}, read_data, error);
        bus(1'b1, 1'b1, 16'h802, 32'(base_setting), read_data, error);
        bus(1'b1, 1'b1, 16'h803, 32'd3000, read_data, error);
        bus(1'b1, 1'b1, 16'h800, 32'd5, read_data, error);
        idle(600);
        begin
            int sent;
            sent = 0;
            // a, a and a, b, a runs, then noise around one code, then spread codes
            for (int i = 0; i < 3100; i++) begin
                logic [13:0] code0, code1;
                if (i < 400) begin
                    code0 = 14'(1100 + (i % 3 == 1 ? 4 : 0));
                    code1 = 14'(1100 + (i % 2) * 4);
                end else if (i < 1400) begin
                    code0 = 14'(2000 + $urandom_range(0, 1));
                    code1 = 14'(2000 + $urandom_range(0, 7));
                end else begin
                    code0 = 14'($urandom_range(500, 3500));
                    code1 = 14'($urandom_range(0, 16383));
                end
                send({2'b00, code1, 2'b00, code0});
                if (sent < 3000)
                    count_expected({2'b00, code1, 2'b00, code0});
                sent++;
                if (i % 97 == 0)
                    idle(i % 5);
            end
        end
        idle(10);
        wait_done();
        bus(1'b1, 1'b0, 16'h805, 32'd0, read_data, error);
        if (read_data != 0) fail($sformatf("remaining count %0d", read_data));
        check_bins("raw");

        // bins are not readable while counting
        bus(1'b1, 1'b1, 16'h801, 32'h0000_0001, read_data, error);
        bus(1'b1, 1'b1, 16'h800, 32'd1, read_data, error);
        send(32'h0);
        bus(1'b1, 1'b0, 16'h0, 32'd0, read_data, error);
        if (!error) fail("bin read while counting accepted");
        bus(1'b1, 1'b1, 16'h800, 32'd2, read_data, error);
        idle(10);

        // saturation near full, forced a, b, a on a preset bin
        base_setting  = 0;
        shift_setting = 0;
        bus(1'b1, 1'b1, 16'h801, 32'h0000_0011, read_data, error);
        bus(1'b1, 1'b1, 16'h802, 32'd0, read_data, error);
        bus(1'b1, 1'b1, 16'h803, 32'd40, read_data, error);
        bus(1'b1, 1'b1, 16'h800, 32'd4, read_data, error);
        idle(600);
        foreach (expected[lane, bin]) expected[lane][bin] = 0;
        // corrected source with an identity table at these codes, so code c lands in bin 4c
        dut.histogram.lanes[0].counter.bin_memory[20] = 36'hF_FFFF_FFFB;
        dut.histogram.lanes[1].counter.bin_memory[36] = 36'hF_FFFF_FFFD;
        expected[0][20] = 36'hF_FFFF_FFFB;
        expected[1][36] = 36'hF_FFFF_FFFD;
        bus(1'b1, 1'b1, 16'h800, 32'd1, read_data, error);
        for (int i = 0; i < 40; i++) begin
            send({2'b00, 14'(i % 2 == 0 ? 9 : 7), 2'b00, 14'(i % 3 == 1 ? 6 : 5)});
            count_expected({2'b00, 14'(i % 2 == 0 ? 36 : 28), 2'b00, 14'(i % 3 == 1 ? 24 : 20)});
        end
        idle(10);
        wait_done();
        check_bins("corrected");

        // tick mode counts over whole tick periods
        bus(1'b1, 1'b1, 16'h801, 32'h0000_0020, read_data, error);
        bus(1'b1, 1'b1, 16'h803, 32'd2, read_data, error);
        bus(1'b1, 1'b1, 16'h800, 32'd5, read_data, error);
        idle(600);
        foreach (expected[lane, bin]) expected[lane][bin] = 0;
        fork
            begin
                for (int i = 0; i < 400; i++) begin
                    send({2'b00, 14'(i % 300), 2'b00, 14'(i % 200)});
                end
            end
            begin
                repeat (50) @(negedge clk);
                for (int period = 0; period < 4; period++) begin
                    tick = 1'b1;
                    @(negedge clk);
                    tick = 1'b0;
                    repeat (99) @(negedge clk);
                end
            end
        join
        idle(10);
        wait_done();
        // two tick periods of 100 clocks with valid input throughout
        for (int lane = 0; lane < 2; lane++) begin
            longint unsigned total;
            total = 0;
            for (int bin = 0; bin < 512; bin++) begin
                bus(1'b1, 1'b0, 16'(lane * 'h400 + 2 * bin), 32'd0, read_data, error);
                total += read_data;
            end
            if (total != 200)
                fail($sformatf("tick mode lane %0d counted %0d samples, expected 200", lane, total));
        end

        // a stop during a steady stream: the counter agrees with the bins, in free mode
        // and in sample mode
        for (int limited = 0; limited < 2; limited++) begin
            logic [31:0] counter_value;
            longint unsigned bin_total [2];
            bus(1'b1, 1'b1, 16'h801, {26'd0, 2'(limited), 4'd0}, read_data, error);
            bus(1'b1, 1'b1, 16'h802, 32'd8000, read_data, error);
            bus(1'b1, 1'b1, 16'h803, 32'd100000, read_data, error);
            bus(1'b1, 1'b1, 16'h800, 32'd5, read_data, error);
            idle(600);
            fork
                for (int i = 0; i < 900; i++)
                    send({2'b00, 14'd8004, 2'b00, 14'd8004});
                begin
                    repeat (100 + 37 * limited) @(negedge clk);
                    bus(1'b1, 1'b1, 16'h800, 32'd2, read_data, error);
                end
            join
            idle(10);
            bus(1'b1, 1'b0, 16'h805, 32'd0, read_data, error);
            counter_value = read_data;
            for (int lane = 0; lane < 2; lane++) begin
                bus(1'b1, 1'b0, 16'(lane * 'h400 + 2 * 4), 32'd0, read_data, error);
                bin_total[lane] = read_data;
            end
            for (int lane = 0; lane < 2; lane++) begin
                longint unsigned counted;
                string mode_name;
                counted   = limited ? 100000 - counter_value : counter_value;
                mode_name = limited ? "sample" : "free";
                if (bin_total[lane] != counted || counted < 50)
                    fail($sformatf("stop in %s mode: bin 4 of lane %0d holds %0d, counter gives %0d",
                                   mode_name, lane, bin_total[lane], counted));
            end
        end

        idle(10);
        if (checked < 4000)
            fail($sformatf("only %0d outputs checked", checked));
        if (errors == 0)
            $display("PASS lookup_tb, %0d outputs checked", checked);
        else
            $display("FAIL lookup_tb, %0d errors", errors);
        $finish;
    end

endmodule
