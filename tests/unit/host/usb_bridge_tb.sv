`timescale 1ns/1ps

module usb_bridge_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic pin_edge = 1'b0;

    always #5.0 clk = ~clk;

    always @(posedge clk)
        pin_edge <= ~pin_edge;

    wire  [31:0] usb_data;
    wire  [3:0]  usb_be;
    logic        usb_txe_n = 1'b1;
    logic        usb_rxf_n = 1'b1;
    logic        usb_wr_n;
    logic        usb_rd_n;
    logic        usb_oe_n;
    logic        stalled;
    logic        rx_valid;
    logic [31:0] rx_data;
    logic        tx_push;
    logic [31:0] tx_data;
    logic        tx_almost_full;
    logic [31:0] ro_accepted;
    logic        write_refused;
    logic        partial_word;

    usb_bridge dut (
        .clk            (clk),
        .rst            (rst),
        .pin_edge       (pin_edge),
        .stalled        (stalled),
        .usb_data       (usb_data),
        .usb_be         (usb_be),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_ready       (1'b1),
        .tx_push        (tx_push),
        .tx_data        (tx_data),
        .tx_readout     (1'b1),
        .tx_almost_full (tx_almost_full),
        .ro_accepted    (ro_accepted),
        .write_refused  (write_refused),
        .partial_word   (partial_word)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("%0t ERROR %s", $time, message);
    endtask

    // bridge: samples on the rising edge, drives data and flags 1 ns after it
    logic        bridge_drive = 1'b0;
    logic [31:0] txe_plan [$];
    logic        rxf_random = 1'b0;
    integer      words_taken = 0;
    integer      edges = 0;
    integer      open_edges = 0;
    integer      open_unused = 0;
    integer      stalls = 0;
    logic        txe_was_high = 1'b0;

    assign usb_data = bridge_drive ? 32'hC0DE_0000 + edges : 32'bz;
    assign usb_be   = bridge_drive ? 4'hF : 4'bz;

    // stream source, which rewinds to the committed count when a reset ends
    integer next_word = 0;

    assign tx_push = !rst && !tx_almost_full;
    assign tx_data = next_word;

    always @(posedge clk)
        if (tx_push)
            next_word <= next_word + 1;

    always @(negedge rst) begin
        if (ro_accepted !== 32'(words_taken))
            fail($sformatf("%0d words committed at the end of a reset, the bridge took %0d", ro_accepted, words_taken));
        next_word = ro_accepted;
    end

    // every word the bridge takes must be the next one of the stream
    always @(posedge clk) begin
        edges++;
        if (!usb_txe_n) begin
            open_edges++;
            if (usb_wr_n && !rst && next_word != words_taken)
                open_unused++;
        end
        if (usb_txe_n && !txe_was_high)
            stalls++;
        txe_was_high = usb_txe_n;
        if (!usb_wr_n && !usb_oe_n)
            fail("WR_N and OE_N both low");
        if (!usb_wr_n && bridge_drive)
            fail("image writes while the bridge drives the bus");
        if (!usb_wr_n && !usb_txe_n) begin
            if (usb_data !== 32'(words_taken))
                fail($sformatf("bridge took word %h, the stream is at %0d", usb_data, words_taken));
            words_taken++;
        end
        #1;
        bridge_drive = !usb_oe_n;
        usb_txe_n = txe_plan.size() != 0 ? txe_plan.pop_front() : 1'b0;
        usb_rxf_n = rxf_random ? $urandom_range(0, 3) == 0 : 1'b1;
    end

    task automatic plan(input integer high, input integer low);
        repeat (high) txe_plan.push_back(1'b1);
        repeat (low) txe_plan.push_back(1'b0);
    endtask

    task automatic drain();
        while (txe_plan.size() != 0)
            @(posedge clk);
        @(posedge clk);
    endtask

    task automatic reset_pulse(input real phase_ns, input integer clocks);
        #(phase_ns) rst = 1'b1;
        repeat (clocks) @(posedge clk);
        #0.5 rst = 1'b0;
    endtask

    // TXE_N high long enough for every acceptance to be committed
    task automatic settle();
        drain();
        plan(12, 0);
        repeat (10) @(posedge clk);
        if (ro_accepted !== 32'(words_taken))
            fail($sformatf("%0d words committed, the bridge took %0d", ro_accepted, words_taken));
    endtask

    // open clocks a stall of the given length leaves unused, with the last stall even or odd
    task automatic measure(input integer high, input integer low, input integer repeats, input string name);
        integer unused_before;
        integer taken_before;
        integer open_before;
        integer stalls_before;
        unused_before = open_unused;
        taken_before  = words_taken;
        open_before   = open_edges;
        stalls_before = stalls;
        repeat (repeats) plan(high, low);
        drain();
        $display("%s: %0d words on %0d open clocks, %0d stalls, %0d open clocks unused", name,
                 words_taken - taken_before, open_edges - open_before, stalls - stalls_before,
                 open_unused - unused_before);
    endtask

    // the same with TXE_N high on each clock independently
    task automatic measure_random(input integer percent, input integer clocks, input string name);
        integer unused_before;
        integer taken_before;
        integer open_before;
        unused_before = open_unused;
        taken_before  = words_taken;
        open_before   = open_edges;
        repeat (clocks) txe_plan.push_back($urandom_range(0, 99) < percent);
        drain();
        $display("%s: %0d words on %0d open clocks, %0d open clocks unused", name,
                 words_taken - taken_before, open_edges - open_before, open_unused - unused_before);
    endtask

    integer pattern_bits;

    initial begin
        repeat (10) @(posedge clk);
        #0.5 rst = 1'b0;
        repeat (20) @(posedge clk);

        // every pattern of 10 clocks, after an even and after an odd stall
        for (int prime = 2; prime <= 3; prime++) begin
            for (int pattern = 0; pattern < 1024; pattern++) begin
                plan(prime, 4);
                for (int bit_index = 0; bit_index < 10; bit_index++)
                    txe_plan.push_back(pattern[bit_index]);
                plan(0, 6);
            end
            drain();
        end
        settle();
        $display("TXE_N patterns: %0d words taken on %0d open clocks", words_taken, open_edges);

        // random stalls and requests from the host
        rxf_random = 1'b1;
        for (int i = 0; i < 1000; i++)
            plan($urandom_range(1, 4), $urandom_range(1, 4));
        drain();
        rxf_random = 1'b0;
        settle();

        // a usb reset asserted in each clock of a 6-clock pattern and at three phases
        for (int pattern = 0; pattern < 64; pattern++) begin
            for (int position = 0; position < 8; position++) begin
                for (int phase = 0; phase < 3; phase++) begin
                    plan(2 + pattern[0], 3);
                    for (int bit_index = 0; bit_index < 6; bit_index++)
                        txe_plan.push_back(pattern[bit_index]);
                    plan(0, 4);
                    repeat (6 + position) @(posedge clk);
                    reset_pulse(1.0 + 4.0 * phase, 8);
                    drain();
                    repeat (4) @(posedge clk);
                end
            end
        end
        settle();
        $display("usb resets: 1536 resets, %0d words taken", words_taken);

        // throughput of the stall patterns of the rate cases
        measure(11, 5, 100, "open 5 of 16");
        measure(512, 512, 2, "open 512 of 1024");
        measure(2, 6, 100, "stalls of 2 clocks");
        measure(3, 6, 100, "stalls of 3 clocks");
        measure(1, 6, 100, "stalls of 1 clock");
        measure_random(33, 20000, "high on 33 % of the clocks at random");

        settle();
        if (errors == 0)
            $display("PASS usb_bridge_tb");
        else
            $display("FAIL usb_bridge_tb %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        fail("watchdog");
        $display("FAIL usb_bridge_tb %0d errors", errors);
        $finish;
    end

endmodule
