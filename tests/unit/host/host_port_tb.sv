`timescale 1ns/1ps

module host_port_tb;

    `include "regbus_units.svh"

    // clocks
    // clk_usb stands for the URC PLL output, which runs on when the bridge clock stops
    logic clk_usb = 1'b0;
    logic usb_clk = 1'b0;
    logic clk_dsp = 1'b0;
    logic usb_clock_running = 1'b1;

    always #5.0 clk_dsp = ~clk_dsp;
    always #5.015 clk_usb = ~clk_usb;

    // +usb_skew_ps=n delays the bridge clock against clk_usb, as a PLL out of phase would
    integer usb_skew_ps = 0;

    initial
        void'($value$plusargs("usb_skew_ps=%d", usb_skew_ps));

    always @(clk_usb)
        if (usb_clock_running) begin
            if (usb_skew_ps == 0)
                usb_clk = clk_usb;
            else
                usb_clk <= #(usb_skew_ps * 1ps) clk_usb;
        end

    // resets as the top level forms them
    // The software usb reset passes a synchronizer and sets the reset on a clk_usb edge,
    // and only power-up and clock loss set it asynchronously.
    logic       por = 1'b1;
    logic       dsp_reset_request = 1'b0;
    logic       usb_reset_request = 1'b0;
    logic       rst_dsp;
    logic       rst_usb;
    logic       usb_clock_lost;
    logic       usb_reset_arst;
    logic       usb_request_sync;
    logic [7:0] usb_reset_stage;

    reset_bridge dsp_reset (.clk(clk_dsp), .arst(por || dsp_reset_request), .rst(rst_dsp));
    cdc_sync usb_request_synchronizer (.clk(clk_usb), .d(usb_reset_request), .q(usb_request_sync));

    assign usb_reset_arst = por || usb_clock_lost;

    always_ff @(posedge clk_usb or posedge usb_reset_arst) begin
        if (usb_reset_arst)
            usb_reset_stage <= '1;
        else if (usb_request_sync)
            usb_reset_stage <= '1;
        else
            usb_reset_stage <= {usb_reset_stage[6:0], 1'b0};
    end

    always_ff @(posedge clk_usb or posedge usb_reset_arst) begin
        if (usb_reset_arst)
            rst_usb <= 1'b1;
        else
            rst_usb <= usb_reset_stage[7];
    end

    // bridge pins
    wire  [31:0] usb_data;
    wire  [3:0]  usb_be;
    logic        usb_txe_n = 1'b1;
    logic        usb_rxf_n = 1'b1;
    logic        usb_wr_n;
    logic        usb_rd_n;
    logic        usb_oe_n;
    logic        usb_reset_n;

    // readout stream
    logic [31:0] ro_data;
    logic        ro_last;
    logic        ro_valid;
    logic        ro_open;
    logic        ro_ready;
    logic [31:0] ro_accepted;

    // register bus
    logic                   bus_request;
    logic                   bus_write;
    logic [23:0]            bus_address;
    logic [31:0]            bus_wdata;
    logic                   bus_done;
    logic [31:0]            bus_rdata;
    logic                   bus_error;
    logic                   bus_timeout;
    logic [RB_UNITS-1:0]    rb_sel;
    logic                   rb_we;
    logic [15:0]            rb_addr;
    logic [31:0]            rb_wdata;
    logic [RB_UNITS-1:0]    rb_ack;
    logic [32*RB_UNITS-1:0] rb_rdata;
    logic [RB_UNITS-1:0]    rb_err;
    logic [RB_UNITS-1:0]    unit_down = '0;
    logic                   host_ack;
    logic [31:0]            host_rdata;
    logic                   host_err;

    host_port dut (
        .usb_pin_clk    (usb_clk),
        .pin_reset      (por),
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb),
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp),
        .usb_data       (usb_data),
        .usb_be         (usb_be),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (usb_reset_n),
        .usb_pll_lock   (1'b1),
        .usb_clock_lost (usb_clock_lost),
        .ro_data        (ro_data),
        .ro_last        (ro_last),
        .ro_valid       (ro_valid),
        .ro_open        (ro_open),
        .ro_ready       (ro_ready),
        .ro_accepted    (ro_accepted),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_wdata      (bus_wdata),
        .bus_done       (bus_done),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .bus_timeout    (bus_timeout),
        .rb_sel         (rb_sel[RB_HOST_PORT]),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (host_ack),
        .rb_rdata       (host_rdata),
        .rb_err         (host_err)
    );

    regbus_fabric fabric (
        .clk         (clk_dsp),
        .rst         (rst_dsp),
        .bus_request (bus_request),
        .bus_write   (bus_write),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_error   (bus_error),
        .bus_timeout (bus_timeout),
        .rb_sel      (rb_sel),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (rb_ack),
        .rb_rdata    (rb_rdata),
        .rb_err      (rb_err),
        .unit_down   (unit_down)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR %s", $time, message);
    endtask

    // unit models: one register file per unit, random latency, the cascade never answers
    logic [31:0] unit_memory [0:RB_UNITS*256-1];
    integer      model_unit = -1;
    integer      model_countdown = 0;
    logic        model_we;
    logic [15:0] model_addr;
    logic [31:0] model_wdata;
    logic [RB_UNITS-1:0] model_ack;
    logic [31:0] model_rdata;
    logic        model_err;

    initial begin
        for (int i = 0; i < RB_UNITS * 256; i++)
            unit_memory[i] = 32'hA500_0000 + i;
    end

    always @(posedge clk_dsp) begin
        model_ack <= '0;
        model_err <= 1'b0;
        model_rdata <= '0;
        for (int unit = 0; unit < RB_UNITS; unit++) begin
            if (rb_sel[unit] && unit != RB_HOST_PORT) begin
                if (model_unit != -1)
                    fail("second select while a unit access is open");
                model_unit      <= unit;
                model_countdown <= unit == RB_STAGE_CRC ? 63 : $urandom_range(0, 20);
                model_we        <= rb_we;
                model_addr      <= rb_addr;
                model_wdata     <= rb_wdata;
            end
        end
        if (model_unit != -1 && model_unit != RB_CASCADE) begin
            if (model_countdown == 0) begin
                model_ack[model_unit] <= 1'b1;
                model_err <= model_addr[7:4] == 4'hF;
                if (model_we && model_addr[7:4] != 4'hF)
                    unit_memory[model_unit * 256 + model_addr[7:0]] <= model_wdata;
                if (!model_we)
                    model_rdata <= unit_memory[model_unit * 256 + model_addr[7:0]];
                model_unit <= -1;
            end else begin
                model_countdown <= model_countdown - 1;
            end
        end
        if (rst_dsp || (bus_done && model_unit == RB_CASCADE))
            model_unit <= -1;
    end

    always_comb begin
        rb_ack   = model_ack;
        rb_err   = {RB_UNITS{model_err}} & model_ack;
        rb_rdata = '0;
        for (int unit = 0; unit < RB_UNITS; unit++)
            if (model_ack[unit])
                rb_rdata[32*unit +: 32] = model_rdata;
        rb_ack[RB_HOST_PORT] = host_ack;
        rb_err[RB_HOST_PORT] = host_err;
        rb_rdata[32*RB_HOST_PORT +: 32] = host_rdata;
    end

    // bridge model
    // It samples the strobes and data on the rising edge and drives data and flags
    // 1 ns after it. A word moves when RD_N (WR_N) and RXF_N (TXE_N) are low at an edge.
    logic [31:0] to_image [$];
    logic [31:0] bridge_given [$];
    logic [31:0] to_host [$];
    integer      pushed_total = 0;
    logic [31:0] bridge_out = '0;
    logic        bridge_drive = 1'b0;
    integer      bridge_capacity = 48;
    integer      stall_left = 0;
    logic        bridge_full = 1'b0;
    integer      stall_percent = 0;
    logic        pulse_mode = 1'b0;
    integer      pulse_left = 0;
    integer      rxf_percent = 0;
    integer      rxf_left = 0;
    integer      refused_total = 0;
    integer      host_drain_percent = 100;

    assign usb_data = bridge_drive ? bridge_out : 32'bz;
    assign usb_be   = bridge_drive ? 4'hF : 4'bz;

    always @(posedge usb_clk) begin
        logic oe_seen;
        if (!usb_wr_n && !usb_txe_n) begin
            if ($isunknown(usb_data) || usb_be !== 4'hF)
                fail("bridge write with unknown data or byte enables");
            to_host.push_back(usb_data);
            pushed_total++;
        end
        if (!usb_rd_n && !usb_rxf_n) begin
            if (!bridge_drive)
                fail("read strobe while the bridge does not drive the bus");
            bridge_given.push_back(to_image.pop_front());
        end
        if (bridge_drive && !usb_wr_n)
            fail("image writes while the bridge drives the bus");
        if (rst_usb)
            refused_total = 0;
        else if (!usb_wr_n && usb_txe_n)
            refused_total++;
        oe_seen = !usb_oe_n;
        #1;
        bridge_drive = oe_seen;
        // RXF_N also goes high for a few clocks while words wait, as on a busy bus
        if (rxf_left == 0 && $urandom_range(0, 99) < rxf_percent)
            rxf_left = $urandom_range(1, 4);
        usb_rxf_n    = to_image.size() == 0 || rxf_left != 0;
        if (rxf_left != 0)
            rxf_left--;
        bridge_out   = to_image.size() != 0 ? to_image[0] : 32'hDEAD_BEEF;
        if (pulse_mode) begin
            // TXE_N pulses of one clock and longer, at any point of a burst
            if (pulse_left == 0 && $urandom_range(0, 99) < 20)
                pulse_left = $urandom_range(0, 1) ? 1 : $urandom_range(2, 5);
            usb_txe_n = pulse_left != 0;
            if (pulse_left != 0)
                pulse_left--;
        end else begin
            if (stall_left == 0 && $urandom_range(0, 99) < stall_percent)
                stall_left = $urandom_range(2, 12);
            // the bridge frees its buffer in blocks, so TXE_N stays high for several clocks
            if (to_host.size() >= bridge_capacity)
                bridge_full = 1'b1;
            else if (to_host.size() <= bridge_capacity - 8)
                bridge_full = 1'b0;
            usb_txe_n = stall_left != 0 || bridge_full;
            if (stall_left != 0)
                stall_left--;
        end
    end

    // the interface passes on only the words the bridge gave, in order; a usb reset drops
    // those not yet passed on
    always @(posedge clk_usb) begin
        if (!rst_usb && dut.rx_valid && dut.rx_ready) begin
            if (bridge_given.size() == 0)
                fail($sformatf("request word %h passed on beyond the words the bridge gave", dut.rx_data));
            else if (dut.rx_data !== bridge_given.pop_front())
                fail($sformatf("request word %h passed on out of order", dut.rx_data));
        end
    end

    always @(posedge rst_usb)
        bridge_given.delete();

    // The bridge's direction and pointers may change between clk_usb edges only while
    // WR_N is high, and the accepted count only at an edge. A reset that reached them
    // between two edges with WR_N low could send a stale word at the next one and count it.
    realtime usb_edge_time = 0.0;

    always @(posedge clk_usb)
        usb_edge_time = $realtime;

    always @(dut.bridge.mode or dut.bridge.send_pointer or dut.bridge.ack_pointer or
             dut.bridge.tx_write_pointer or dut.bridge.tx_waiting)
        if ($realtime != usb_edge_time && usb_wr_n === 1'b0)
            fail("bridge state changed between clk_usb edges with WR_N low");

    always @(ro_accepted)
        if ($realtime != usb_edge_time)
            fail("accepted count changed between clk_usb edges");

    // host side of the bridge: packet parser
    logic [31:0] reply_queue [$];
    integer      readout_words = 0;
    integer      repeated_words = 0;
    integer      readout_left = 0;
    integer      reply_left = 0;
    integer      stream_check = 0;
    logic [31:0] stream_word [0:8191];
    logic        stream_last [0:8191];
    logic        stream_first [0:8191];
    integer      stream_length;
    integer      stream_limit;

    logic parser_on = 1'b1;
    integer popped_total = 0;
    integer resume_mark [0:7];
    integer resume_position [0:7];
    integer resumes = 0;
    integer resumes_applied = 0;
    bit     exact_resume [0:7];
    integer exact_checked = 0;

    // After a usb reset the stream resumes at the committed count, which must be exactly
    // the words the host has seen. The host would drop back to that position and the
    // repeated words would have to match.
    function automatic integer packet_rest(input integer position);
        integer rest = 0;
        if (stream_first[position])
            return 0;
        while (!stream_last[position + rest])
            rest++;
        return rest + 1;
    endfunction

    always @(posedge usb_clk) begin
        logic [31:0] word;
        if (to_host.size() != 0 && $urandom_range(0, 99) < host_drain_percent) begin
            if (resumes_applied < resumes && popped_total == resume_mark[resumes_applied]) begin
                if (resume_position[resumes_applied] > stream_check)
                    fail($sformatf("stream resumes at %0d beyond the %0d words seen", resume_position[resumes_applied], stream_check));
                if (resume_position[resumes_applied] != stream_check)
                    fail($sformatf("stream resumes at %0d after usb reset %0d, the host has %0d words",
                                   resume_position[resumes_applied], resumes_applied, stream_check));
                if (exact_resume[resumes_applied])
                    exact_checked++;
                $display("%0t usb reset %0d: stream resumes at word %0d, the host has %0d", $time,
                         resumes_applied, resume_position[resumes_applied], stream_check);
                repeated_words = repeated_words + stream_check - resume_position[resumes_applied];
                stream_check = resume_position[resumes_applied];
                readout_left = packet_rest(stream_check);
                reply_left   = 0;
                resumes_applied++;
            end
            word = to_host.pop_front();
            popped_total++;
            if (!parser_on) begin
                readout_left = 0;
                reply_left   = 0;
            end else if (readout_left != 0) begin
                if (word !== stream_word[stream_check])
                    fail($sformatf("readout word %0d is %h, expected %h", stream_check, word, stream_word[stream_check]));
                stream_check++;
                readout_words++;
                readout_left--;
            end else if (reply_left != 0) begin
                reply_queue.push_back(word);
                reply_left--;
            end else if (word[31:24] >= 8'h90 && word[31:24] <= 8'h92) begin
                if (word !== stream_word[stream_check])
                    fail($sformatf("readout header %0d is %h, expected %h", stream_check, word, stream_word[stream_check]));
                stream_check++;
                readout_words++;
                readout_left = word[15:0];
            end else if (word[31:24] == 8'h81 || word[31:24] == 8'h82 || word[31:24] == 8'hEE) begin
                reply_queue.push_back(word);
                reply_left = word[15:0];
            end else begin
                fail($sformatf("unexpected packet header %h", word));
            end
        end
    end

    // readout source, rewinding to the first word not accepted after a usb reset
    integer stream_position = 0;
    integer stream_base = 0;
    integer accepted_seen = 0;
    integer readout_percent = 60;
    logic   offer;

    initial begin
        integer position;
        integer packet;
        integer length;
        position = 0;
        packet = 0;
        stream_limit = 0;
        while (position < 6000) begin
            if (stream_limit == 0 && position >= 3000)
                stream_limit = position;
            length = $urandom_range(1, 40);
            stream_word[position]  = {8'h91, packet[7:0], 16'(length)};
            stream_last[position]  = 1'b0;
            stream_first[position] = 1'b1;
            position++;
            for (int i = 0; i < length; i++) begin
                stream_word[position]  = {packet[15:0], 16'(i)};
                stream_last[position]  = i == length - 1;
                stream_first[position] = 1'b0;
                position++;
            end
            packet++;
        end
        stream_length = position;
    end

    // The stream may end only between packets, because replies wait for the packet in
    // progress to end and a request would otherwise never be answered.
    function automatic integer packet_boundary(input integer position);
        while (position < stream_length && !stream_first[position])
            position++;
        return position;
    endfunction

    // The accepted count runs on through a usb reset and commits the acceptances of its
    // first clocks during it, so the source rewinds when the reset ends.
    logic [31:0] accepted_base = '0;
    logic        rewind_due = 1'b0;

    always @(ro_accepted)
        accepted_seen = ro_accepted - accepted_base;

    always @(posedge rst_usb)
        rewind_due = !por;

    always @(negedge rst_usb) begin
        stream_base     = stream_base + accepted_seen;
        stream_position = stream_base;
        accepted_base   = ro_accepted;
        accepted_seen   = 0;
        if (rewind_due) begin
            resume_mark[resumes]     = pushed_total;
            resume_position[resumes] = stream_base;
            resumes++;
        end
        rewind_due = 1'b0;
    end

    always @(posedge clk_usb) begin
        if (ro_valid && ro_ready)
            stream_position <= stream_position + 1;
        offer <= $urandom_range(0, 99) < readout_percent;
    end

    assign ro_valid = offer && !rst_usb && stream_position < stream_limit;
    assign ro_data  = stream_word[stream_position];
    assign ro_last  = stream_last[stream_position];
    assign ro_open  = !stream_first[stream_position] && stream_position < stream_length;

    // host requests
    logic [31:0] data [$];
    logic [31:0] read_back [$];

    task automatic send_word(input logic [31:0] word);
        to_image.push_back(word);
    endtask

    task automatic get_reply_word(output logic [31:0] word);
        integer waited = 0;
        while (reply_queue.size() == 0) begin
            @(posedge clk_dsp);
            waited++;
            if (waited > 20000) begin
                fail("no reply");
                $display("FAIL host_port_tb %0d errors", errors);
                $finish;
            end
        end
        word = reply_queue.pop_front();
    endtask

    task automatic write_request(input logic [7:0] opcode, input logic [7:0] tag, input logic [31:0] address,
                                 input logic [31:0] expected_status);
        logic [31:0] word;
        send_word({opcode, tag, 16'(data.size())});
        send_word(address);
        foreach (data[i])
            send_word(data[i]);
        get_reply_word(word);
        if (word !== {8'h81, tag, 16'd1})
            fail($sformatf("write reply header %h, tag %h", word, tag));
        get_reply_word(word);
        if (word !== expected_status)
            fail($sformatf("write status %h, expected %h (tag %h)", word, expected_status, tag));
    endtask

    task automatic read_request(input logic [7:0] opcode, input logic [7:0] tag, input logic [31:0] address,
                                input integer count, output logic [31:0] status);
        logic [31:0] word;
        send_word({opcode, tag, 16'(count)});
        send_word(address);
        get_reply_word(word);
        if (word !== {8'h82, tag, 16'(count + 1)})
            fail($sformatf("read reply header %h, tag %h", word, tag));
        read_back.delete();
        for (int i = 0; i < count; i++) begin
            get_reply_word(word);
            read_back.push_back(word);
        end
        get_reply_word(status);
    endtask

    function automatic logic read_back_matches();
        if (read_back.size() != data.size())
            return 1'b0;
        foreach (data[i])
            if (read_back[i] !== data[i])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic [31:0] memory_of(input integer unit, input integer offset);
        return unit_memory[unit * 256 + offset];
    endfunction

    // one address in every window, and the unit that must see it
    logic [31:0] windows [0:25] = '{
        32'h0000_0010, 32'h0000_0110, 32'h0000_0210, 32'h0000_1010, 32'h0000_1110,
        32'h0000_1210, 32'h0000_1310, 32'h0000_2010, 32'h0000_2110, 32'h0000_2210,
        32'h0000_2310, 32'h0000_4010, 32'h0000_4110, 32'h0000_4210, 32'h0000_5010,
        32'h0000_5810, 32'h0000_5F10, 32'h0001_0010, 32'h0001_4010, 32'h0001_8010,
        32'h0001_C010, 32'h0002_0010, 32'h0002_1010, 32'h0002_2010, 32'h0002_3010,
        32'h0000_1010
    };
    integer window_unit [0:25] = '{
        RB_HOUSEKEEPING, RB_CONVERTER_SPI, RB_STAGE_CRC, RB_CAPTURE, RB_CAPTURE + 1,
        RB_CAPTURE + 2, RB_CAPTURE + 3, RB_CORRECTION, RB_CORRECTION + 1, RB_CORRECTION + 2,
        RB_CORRECTION + 3, RB_TRIGGER_A, RB_TRIGGER_B, RB_COMBINER, RB_ACQUISITION,
        RB_DIRECTORY, RB_DIRECTORY, RB_LOOKUP, RB_LOOKUP + 1, RB_LOOKUP + 2,
        RB_LOOKUP + 3, RB_HISTOGRAM, RB_HISTOGRAM + 1, RB_HISTOGRAM + 2, RB_HISTOGRAM + 3,
        RB_CAPTURE
    };

    logic [31:0] status;
    logic [31:0] word;
    time         started;

    task automatic stop_bridge_clock(input int position);
        readout_percent = position >= 2 ? 0 : 100;
        host_drain_percent = 100;
        stall_percent = position == 1 ? 30 : 0;
        stream_limit = packet_boundary(stream_position + 600);
        if (position == 3) begin
            // a table write that the bridge hands over a few words at a time
            rxf_percent = 60;
            send_word({8'h03, 8'h85, 16'd400});
            send_word(32'h0000_1100);
            for (int i = 0; i < 400; i++)
                send_word(32'h5555_0000 + i);
        end
        repeat (300) @(posedge clk_dsp);
        begin
            logic moved;
            logic refused;
            logic idle;
            logic read;
            do begin
                moved   = !usb_wr_n && !usb_txe_n;
                refused = !usb_wr_n && usb_txe_n;
                idle    = usb_wr_n && !ro_valid;
                read    = !usb_rd_n && !usb_rxf_n;
                @(posedge usb_clk);
                #2;
            end while (position == 0 ? !moved || usb_wr_n || usb_txe_n
                       : position == 1 ? !refused
                       : position == 2 ? !idle || !usb_wr_n
                       : !read || usb_rd_n || usb_rxf_n);
        end
        exact_resume[resumes] = 1'b1;
        usb_clock_running = 1'b0;
        readout_percent = 90;
        host_drain_percent = 70;
        stall_percent = 5;
        #3000;
        if (!usb_clock_lost || !rst_usb)
            fail($sformatf("clock loss %0d not seen", position));
        to_image.delete();
        rxf_percent = 0;
        usb_clock_running = 1'b1;
        wait (!rst_usb);
        read_request(8'h02, 8'h81, 32'h0000_6001, 1, status);
        if (read_back[0] !== 32'(position + 1) || status !== 0)
            fail($sformatf("clock losses %0d after stop %0d", read_back[0], position));
    endtask
    integer      pulse_words;
    integer      pulse_start;

    initial begin
        #1000000;
        fail("watchdog");
        $display("FAIL host_port_tb %0d errors", errors);
        $finish;
    end

    initial begin
        stall_percent = 5;
        host_drain_percent = 70;
        #200 por = 1'b0;
        wait (!rst_usb && !rst_dsp && !usb_clock_lost);
        repeat (20) @(posedge clk_dsp);

        // incrementing write and read back
        data = {32'h1111_0001, 32'h1111_0002, 32'h1111_0003, 32'h1111_0004};
        write_request(8'h01, 8'h11, 32'h0000_1000, 32'd0);
        read_request(8'h02, 8'h12, 32'h0000_1000, 4, status);
        if (!read_back_matches() || status !== 0)
            fail("incrementing read back");

        // table port: every word to one address
        data = {32'h2222_0001, 32'h2222_0002, 32'h2222_0003};
        write_request(8'h03, 8'h21, 32'h0000_4005, 32'd0);
        read_request(8'h04, 8'h22, 32'h0000_4005, 3, status);
        if (read_back.size() != 3 || read_back[0] !== 32'h2222_0003 || read_back[2] !== 32'h2222_0003 || status !== 0)
            fail("table port read back");
        if (memory_of(RB_TRIGGER_A, 6) !== 32'hA500_0000 + RB_TRIGGER_A * 256 + 6)
            fail("table port write moved the address");

        // empty requests
        data = {};
        write_request(8'h01, 8'h31, 32'h0000_0000, 32'd0);
        read_request(8'h02, 8'h32, 32'h0000_0000, 0, status);
        if (status !== 0)
            fail("empty read status");

        // unknown opcode, then a normal request
        send_word(32'h0755_0003);
        get_reply_word(word);
        if (word !== 32'hEE55_0001)
            fail($sformatf("protocol error header %h", word));
        get_reply_word(word);
        if (word !== 32'h0755_0003)
            fail($sformatf("protocol error word %h", word));
        read_request(8'h02, 8'h41, 32'h0000_1001, 1, status);
        if (read_back[0] !== 32'h1111_0002 || status !== 0)
            fail("request after protocol error");

        // bus errors: unmapped offsets, unmapped window, time-out, unit in reset, beyond 24 bits
        data = {32'h5, 32'h6, 32'h7};
        write_request(8'h01, 8'h51, 32'h0000_00EF, {16'd1, 15'd0, 1'b1});
        read_request(8'h02, 8'h52, 32'h0000_7000, 2, status);
        if (status !== {16'd0, 15'd0, 1'b1} || read_back[0] !== 0)
            fail("unmapped window");
        started = $time;
        read_request(8'h02, 8'h53, 32'h0000_3000, 1, status);
        if (status !== {16'd0, 15'd0, 1'b1})
            fail("time-out status");
        if ($time - started < 2560)
            fail("time-out came early");
        unit_down[RB_TRIGGER_B] = 1'b1;
        read_request(8'h02, 8'h54, 32'h0000_4100, 1, status);
        if (status !== {16'd0, 15'd0, 1'b1})
            fail("unit in reset");
        unit_down[RB_TRIGGER_B] = 1'b0;
        read_request(8'h02, 8'h55, 32'h0100_0000, 1, status);
        if (status !== {16'd0, 15'd0, 1'b1})
            fail("address beyond 24 bits");

        // every window once
        data = {32'hC0DE_0000};
        foreach (windows[i]) begin
            data[0] = 32'hC0DE_0000 + i;
            write_request(8'h01, 8'h60 + 8'(i), windows[i], 32'd0);
            if (memory_of(window_unit[i], windows[i][7:0]) !== data[0])
                fail($sformatf("window %h did not reach unit %0d", windows[i], window_unit[i]));
        end

        // host port registers
        read_request(8'h02, 8'h71, 32'h0000_6000, 9, status);
        word = read_back[0];
        if (status !== 0 || word[0] !== 1'b1 || read_back[4] !== 32'd1 || read_back[3] < 32'd5)
            fail($sformatf("host registers %h %h %h %h", read_back[0], read_back[2], read_back[3], read_back[4]));
        $display("host registers: status %h requests %0d bus errors %0d time-outs %0d",
                 read_back[0], read_back[2], read_back[3], read_back[4]);
        data = {32'h1};
        write_request(8'h01, 8'h72, 32'h0000_6008, 32'd0);
        repeat (4) @(posedge clk_dsp);
        if (usb_reset_n !== 1'b0)
            fail("bridge reset not driven");
        data = {32'h0};
        write_request(8'h01, 8'h73, 32'h0000_6008, 32'd0);
        read_request(8'h02, 8'h74, 32'h0000_6009, 1, status);
        if (status !== {16'd0, 15'd0, 1'b1})
            fail("unmapped host register");

        // bridge clock stops for 3 us while readout runs, at three points of the stream:
        // a word moved at the last edge with WR_N and TXE_N still low, so the writer on the
        // PLL clock would see every further word as accepted; a word refused at the last
        // edge; and no word offered. The stream must resume at exactly the first word the
        // bridge did not take each time. A fourth stop comes while a request is read with
        // RD_N and RXF_N low, and no word beyond those the bridge gave may be passed on.
        for (int position = 0; position < 4; position++)
            stop_bridge_clock(position);

        // usb reset alone during a long write; the first request after it must work
        data = {};
        for (int i = 0; i < 300; i++)
            data.push_back(32'h3333_0000 + i);
        send_word({8'h03, 8'h91, 16'd300});
        send_word(32'h0000_1100);
        foreach (data[i])
            send_word(data[i]);
        repeat (300) @(posedge clk_dsp);
        usb_reset_request = 1'b1;
        to_image.delete();
        repeat (3) @(posedge clk_dsp);
        usb_reset_request = 1'b0;
        @(negedge rst_usb);
        read_request(8'h02, 8'h92, 32'h0000_1000, 1, status);
        if (read_back[0] !== 32'h1111_0001 || status !== 0)
            fail("first request after usb reset");

        // usb reset asserted in the clock after an edge at which the bridge took a readout
        // word, while WR_N is still low for the next one
        readout_percent = 100;
        stall_percent = 0;
        if (stream_limit < stream_position + 600)
            stream_limit = packet_boundary(stream_position + 600);
        repeat (100) @(posedge clk_dsp);
        do
            @(posedge usb_clk);
        while (usb_wr_n || usb_txe_n);
        #1 usb_reset_request = 1'b1;
        readout_percent = 90;
        stall_percent = 5;
        repeat (3) @(posedge clk_dsp);
        usb_reset_request = 1'b0;
        @(negedge rst_usb);

        // dsp reset during a long read, then a request during the reset
        send_word({8'h02, 8'hA1, 16'd120});
        send_word(32'h0000_0200);
        repeat (400) @(posedge clk_dsp);
        dsp_reset_request = 1'b1;
        repeat (2) @(posedge clk_dsp);
        get_reply_word(word);
        if (word !== {8'h82, 8'hA1, 16'd121})
            fail($sformatf("cut read header %h", word));
        for (int i = 0; i < 120; i++)
            get_reply_word(word);
        get_reply_word(word);
        if (word !== 32'd1)
            fail($sformatf("cut read status %h", word));
        data = {32'h4444_0001};
        write_request(8'h01, 8'hA2, 32'h0000_1000, 32'd1);
        read_request(8'h02, 8'hA3, 32'h0000_1000, 2, status);
        if (status !== 32'd1 || read_back[0] !== 0)
            fail("read during dsp reset");
        dsp_reset_request = 1'b0;
        @(negedge rst_dsp);
        read_request(8'h02, 8'hA4, 32'h0000_1000, 1, status);
        if (read_back[0] !== 32'h1111_0001 || status !== 0)
            fail("first request after dsp reset");

        // drain readout and compare counts
        readout_percent = 100;
        wait (stream_position >= stream_limit);
        repeat (300) @(posedge usb_clk);
        if (stream_check != stream_limit || stream_base + accepted_seen != stream_limit)
            fail($sformatf("host reached word %0d, accepted %0d, stream %0d",
                           stream_check, stream_base + accepted_seen, stream_limit));
        $display("readout: %0d stream words, %0d received, %0d repeated after %0d usb resets",
                 stream_limit, readout_words, repeated_words, resumes);
        if (exact_checked != 4)
            fail($sformatf("%0d of 4 resumes after a clock stop checked", exact_checked));

        // TXE_N pulses of one and more clocks during readout and register traffic
        pulse_words = readout_words;
        pulse_start = stream_limit;
        stall_percent = 0;
        pulse_mode = 1'b1;
        rxf_percent = 10;
        stream_limit = stream_length;
        for (int i = 0; i < 12; i++) begin
            data = {};
            for (int j = 0; j <= i; j++)
                data.push_back(32'h6666_0000 + 256 * i + j);
            write_request(8'h01, 8'hB0 + 8'(i), 32'h0000_1010, 32'd0);
            read_request(8'h02, 8'hC0 + 8'(i), 32'h0000_1010, i + 1, status);
            if (!read_back_matches() || status !== 0)
                fail($sformatf("read back %0d under TXE_N pulses", i));
        end
        wait (stream_position >= stream_limit);
        repeat (300) @(posedge usb_clk);
        pulse_mode = 1'b0;
        rxf_percent = 0;
        host_drain_percent = 100;
        if (stream_check != stream_limit || stream_base + accepted_seen != stream_limit)
            fail($sformatf("under TXE_N pulses the host reached word %0d, accepted %0d, stream %0d",
                           stream_check, stream_base + accepted_seen, stream_limit));
        if (readout_words - pulse_words != stream_limit - pulse_start)
            fail($sformatf("%0d words received under TXE_N pulses, %0d sent",
                           readout_words - pulse_words, stream_limit - pulse_start));
        repeat (100) @(posedge usb_clk);
        read_request(8'h02, 8'hD0, 32'h0000_6007, 1, status);
        word = read_back[0];
        if (status !== 0 || word[15:0] !== 16'(refused_total))
            fail($sformatf("%0d refused words counted, %0d seen at the bridge", word[15:0], refused_total));
        if (refused_total < 100)
            fail($sformatf("only %0d refused words", refused_total));
        $display("TXE_N pulses: %0d stream words, %0d refused words presented again",
                 readout_words - pulse_words, refused_total);

        if (errors == 0)
            $display("PASS host_port_tb");
        else
            $display("FAIL host_port_tb %0d errors", errors);
        $finish;
    end


endmodule
