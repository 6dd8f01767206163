// The write side and the accepted count take their power-up values from the
// configuration instead of a reset, so that a USB reset leaves them running.
// verilator lint_off PROCASSINIT
module usb_bridge #(
    parameter int BURST_LIMIT = 64
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        pin_edge,
    output logic        stalled,

    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    (* syn_useioff = 1 *) output logic usb_rd_n,
    (* syn_useioff = 1 *) output logic usb_oe_n,

    output logic        rx_valid,
    output logic [31:0] rx_data,
    input  logic        rx_ready,

    input  logic        tx_push,
    input  logic [31:0] tx_data,
    input  logic        tx_readout,
    output logic        tx_almost_full,

    output logic [31:0] ro_accepted = '0,
    output logic        write_refused,
    output logic        partial_word
);

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] READ    = 2'd1;
    localparam logic [1:0] RELEASE = 2'd2;
    localparam logic [1:0] WRITE   = 2'd3;

    // pin registers, placed in the I/O cells
    // An I/O cell has one reset input for its input, output and release registers, so
    // none of the three has a reset, as the write side below.
    (* syn_useioff = 1 *) logic [35:0] pin_in;
    (* syn_useioff = 1 *) logic        rxf_n_in;
    (* syn_useioff = 1 *) logic        txe_n_in = 1'b1;
    (* syn_useioff = 1 *) logic [35:0] pin_out;
    logic [35:0] pin_level;
    logic        release_next;
    logic [35:0] out_next;

    always_ff @(posedge clk) begin
        pin_in  <= pin_level;
        pin_out <= out_next;
    end

    // One release register per pin, one process each, because synthesis folds equal bits
    // of one process into a single flop that no I/O cell can hold. The buffer is
    // instantiated, since an inferred tristate reaches the pad through an inverter and
    // the register then stays in the fabric.
    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : bus_pin
        (* syn_useioff = 1 *) logic held = 1'b1;

        (* keep *) always_ff @(posedge clk)
            held <= release_next;

        if (bit_index < 32) begin : data
            BB buffer (.I(pin_out[bit_index]), .T(held), .O(pin_level[bit_index]), .B(usb_data[bit_index]));
        end else begin : enable
            BB buffer (.I(pin_out[bit_index]), .T(held), .O(pin_level[bit_index]), .B(usb_be[bit_index - 32]));
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rxf_n_in <= 1'b1;
        else
            rxf_n_in <= usb_rxf_n;
    end

    // TXE_N of the clock in which a reset is asserted still decides that clock's word
    always_ff @(posedge clk)
        txe_n_in <= usb_txe_n;

    // strobes now and in the sampled cycle
    // The strobes have fabric copies because a register packed in an I/O cell may drive
    // its pin only.
    logic read_strobe;
    logic write_strobe = 1'b0;
    logic read_sent;
    logic write_sent = 1'b0;
    logic write_deferred = 1'b0;
    logic write_held;
    logic write_live;

    // WR_N is gated in the fabric after its register. The word on the bus always follows
    // the one written at the last edge, so it is held back whenever that one was refused,
    // whatever TXE_N does now, and the refused word is written again first. A deferred
    // word is held back in the same way while the stall goes on (below).
    assign write_held = txe_n_in && (write_sent || write_deferred);
    assign write_live = write_strobe && !write_held;
    assign usb_wr_n   = !write_live;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_sent <= 1'b0;
        else
            read_sent <= read_strobe;
    end

    // bridge clock activity
    // clk may be a PLL output that runs on after the bridge clock stops, while the
    // flags it samples stay frozen. The pin toggle changes on every bridge edge and is
    // seen three clocks later, so the first unchanged sample shows that edge n + 1 never
    // came, where n is the edge handled three clocks back. Words moved at edges up to n
    // are committed and frozen, and the later ones count as never moved.
    logic       edge_sync;
    logic       edge_last;
    logic       edge_armed;
    logic       edge_missed;
    logic       stall;
    logic [3:0] stall_delay;

    cdc_sync edge_synchronizer (.clk(clk), .d(pin_edge), .q(edge_sync));

    assign edge_missed = edge_armed && edge_sync == edge_last;

    // the clock monitor hears of the stall four clocks late, so the frozen count has
    // reached the acquisition manager before the usb reset clears it
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            edge_last   <= 1'b0;
            edge_armed  <= 1'b0;
            stall       <= 1'b0;
            stall_delay <= '0;
        end else begin
            edge_last <= edge_sync;
            if (edge_sync != edge_last)
                edge_armed <= 1'b1;
            if (edge_missed)
                stall <= 1'b1;
            stall_delay <= {stall_delay[2:0], stall};
        end
    end

    assign stalled = stall_delay[3];

    // receive fifo
    (* ram_style = "distributed" *) logic [31:0] rx_buffer [64];
    logic [6:0]  rx_write_pointer;
    logic [6:0]  rx_written [2];
    logic [6:0]  rx_commit_pointer;
    logic [6:0]  rx_read_pointer;
    logic [6:0]  rx_level;
    logic        received;

    logic        rx_load;

    assign received = read_sent && !rxf_n_in && !stall;
    assign rx_level = rx_write_pointer - rx_read_pointer;
    assign rx_load  = rx_commit_pointer != rx_read_pointer && (!rx_valid || rx_ready);

    // output register
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_valid <= 1'b0;
            rx_data  <= '0;
        end else if (rx_load) begin
            rx_valid <= 1'b1;
            rx_data  <= rx_buffer[rx_read_pointer[5:0]];
        end else if (rx_ready) begin
            rx_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (received)
            rx_buffer[rx_write_pointer[5:0]] <= pin_in[31:0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_write_pointer  <= '0;
            rx_written[0]     <= '0;
            rx_written[1]     <= '0;
            rx_commit_pointer <= '0;
            rx_read_pointer   <= '0;
            partial_word      <= 1'b0;
        end else begin
            if (received)
                rx_write_pointer <= rx_write_pointer + 7'd1;
            rx_written[0] <= rx_write_pointer;
            rx_written[1] <= rx_written[0];
            if (!stall)
                rx_commit_pointer <= rx_written[1];
            if (rx_load)
                rx_read_pointer <= rx_read_pointer + 7'd1;
            partial_word <= received && pin_in[35:32] != 4'hF;
        end
    end

    // Two reads can be in flight when RD_N is decided, plus the one being decided, and
    // the level is a clock old, so RD_N is asserted only while four entries are free.
    logic rx_room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rx_room <= 1'b0;
        else
            rx_room <= rx_level <= 7'd60;
    end

    // transmit buffer, words stay until the bridge is seen to accept them
    logic [32:0] tx_buffer [16];
    logic [4:0]  tx_write_pointer;
    logic [4:0]  send_pointer;
    logic [4:0]  ack_pointer;
    logic [4:0]  tx_level;
    logic        tx_filling;
    logic        tx_accept;

    assign tx_level       = tx_write_pointer - ack_pointer;
    assign tx_almost_full = tx_filling;
    assign tx_accept      = tx_push && !tx_level[4];

    // The flag is registered a level early, so a push seen as allowed still finds at
    // most 13 words in the buffer, as with an unregistered flag at 14. A reply word
    // popped from its fifo is pushed two clocks later, so up to 15 are then held. The
    // flag is set through the reset, so it needs no term of the reset net itself.
    // The flag sits well above the words in flight between a push and the acceptance
    // seen for it, so the writer still has words when a stall ends.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tx_filling <= 1'b1;
        else
            tx_filling <= tx_level >= 5'd13;
    end

    // The oldest unaccepted word is read from a copy of the buffer, because synthesis
    // otherwise shares one read port between the two pointers and puts the acceptance
    // check in front of the RAM address, on the path to the data pins.
    logic [32:0] tx_copy [16];

    always_ff @(posedge clk) begin
        if (tx_accept) begin
            tx_buffer[tx_write_pointer[3:0]] <= {tx_readout, tx_data};
            tx_copy[tx_write_pointer[3:0]]   <= {tx_readout, tx_data};
        end
    end

    // acceptance of the word written one cycle back, always the oldest one unaccepted
    // TXE_N and RXF_N come from the I/O cells, so everything that does not depend on them
    // is formed first from registers and kept as nets, and the flags only pick results.
    (* keep *) logic        write_checked;
    (* keep *) logic        resend_due;
    (* keep *) logic [4:0]  ack_step;
    (* keep *) logic [4:0]  resend_pointer;
    (* keep *) logic        oldest_readout;
    (* keep *) logic [31:0] resend_word;
    (* keep *) logic [31:0] send_word;
    logic [4:0] ack_next;
    logic       readout_accepted;

    logic       send_readout;
    logic       resend_readout;
    logic       pin_readout;
    logic       sent_readout = 1'b0;

    assign write_checked  = write_sent && !stall;
    assign resend_due     = (write_sent || write_deferred) && !stall;
    assign ack_step       = write_checked ? ack_pointer + 5'd1 : ack_pointer;
    assign oldest_readout = write_checked && sent_readout;
    assign send_word      = tx_buffer[send_pointer[3:0]][31:0];
    assign send_readout   = tx_buffer[send_pointer[3:0]][32];

    always_comb begin
        resend_pointer = send_pointer;
        resend_word    = send_word;
        resend_readout = send_readout;
        if (resend_due) begin
            resend_pointer = ack_pointer;
            resend_word    = tx_copy[ack_pointer[3:0]][31:0];
            resend_readout = tx_copy[ack_pointer[3:0]][32];
        end
    end

    // readout flag of the word on the bus, and of the word of the last WR_N clock, which
    // the reset leaves alone so that the acceptance of the reset's own clock is counted
    always_ff @(posedge clk) begin
        pin_readout  <= txe_n_in ? resend_readout : send_readout;
        sent_readout <= pin_readout;
    end

    assign ack_next         = txe_n_in ? ack_pointer : ack_step;
    assign readout_accepted = !txe_n_in && oldest_readout;

    // length of the last two TXE_N stalls
    // After a refusal the writer alternates between the refused word and the one behind
    // it until TXE_N falls, so the first open clock carries the refused word only for
    // stalls of one parity. When the last two stalls were odd and longer than one clock,
    // the refused word is presented again a clock later than usual, unless TXE_N is low
    // in the clock after the refusal. A host that drains in equal blocks then loses no
    // open clock, and stalls of random length seldom arm the deferral.
    logic run_odd;
    logic run_long;
    logic stall_odd;
    logic defer_armed;
    logic refusal_defer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            run_odd     <= 1'b0;
            run_long    <= 1'b0;
            stall_odd   <= 1'b0;
            defer_armed <= 1'b0;
        end else if (txe_n_in) begin
            run_odd  <= !run_odd;
            run_long <= run_long || run_odd;
        end else begin
            if (run_odd || run_long) begin
                stall_odd   <= run_odd && run_long;
                defer_armed <= stall_odd && run_odd && run_long;
            end
            run_odd  <= 1'b0;
            run_long <= 1'b0;
        end
    end

    assign refusal_defer = write_checked && defer_armed && !run_odd && !run_long;

    // bus direction
    logic [1:0] mode;
    logic [6:0] burst;
    logic       last_was_read;
    logic       burst_done;
    logic       tx_waiting;
    logic       rx_possible;

    assign rx_possible = rx_room && !stall;

    function automatic logic [1:0] direction(input logic [1:0] now, input logic rx_wanted,
                                             input logic tx_wanted, input logic burst_end,
                                             input logic read_before);
        logic [1:0] next;
        next = now;
        case (now)
            IDLE: begin
                if (rx_wanted && !(tx_wanted && read_before))
                    next = READ;
                else if (tx_wanted)
                    next = WRITE;
            end
            READ: begin
                if (!rx_wanted || (tx_wanted && burst_end))
                    next = RELEASE;
            end
            RELEASE:
                next = IDLE;
            WRITE: begin
                if (rx_wanted && (!tx_wanted || burst_end))
                    next = READ;
                else if (!tx_wanted)
                    next = IDLE;
            end
            default:
                next = IDLE;
        endcase
        return next;
    endfunction

    // next state for each value of {TXE_N, RXF_N}, picked by the flags at the end.
    // Each choice is {mode, OE_N, release, present, defer, read, burst clear, last was
    // read, send pointer}.
    (* keep *) logic [3:0][13:0] choice;
    (* keep *) logic [3:0]       waiting_choice;
    // the release bit of chosen is formed apart as release_next
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] chosen;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int flags = 0; flags < 4; flags++) begin
            logic       tx_wanted;
            logic       rx_wanted;
            logic [1:0] next;
            logic       present_word;
            logic       read_word;
            logic       read_after;
            logic [4:0] send_after;

            // with TXE_N high the writer keeps the bus unless the bridge holds a request
            tx_wanted    = flags == 2 ? 1'b0 : tx_waiting;
            rx_wanted    = flags[0] ? 1'b0 : rx_possible;
            next         = direction(mode, rx_wanted, tx_wanted, burst_done, last_was_read);
            present_word = next == WRITE && tx_wanted;
            read_word    = mode == READ && next == READ && rx_room;

            read_after = last_was_read;
            if (mode == READ && next != READ)
                read_after = 1'b1;
            else if (mode == WRITE && next != WRITE)
                read_after = 1'b0;

            if (flags[1])
                send_after = present_word ? resend_pointer + 5'd1 : resend_pointer;
            else
                send_after = present_word ? send_pointer + 5'd1 : send_pointer;

            // the strobe takes the reset here, so that it stops through a timed path
            choice[flags] = {next, next != READ, next != WRITE, present_word && !rst,
                             present_word && flags[1] && refusal_defer, read_word,
                             next != mode, read_after, send_after};
            waiting_choice[flags] = send_after != tx_write_pointer;
        end
    end

    // With TXE_N high the bus is kept only where RXF_N is high too, and that choice
    // releases exactly when choice 1 does. The release then takes one LUT of the flags and
    // two choices instead of the full select, which sits on the path to 36 pins.
    assign chosen       = choice[{txe_n_in, rxf_n_in}];
    assign release_next = rxf_n_in ? choice[1][10] : txe_n_in || choice[0][10];

    // Whether a word waits is registered, formed a clock ahead from each choice's send
    // pointer and the write pointer, so the compare stays off the path to the 36 release
    // registers. It sees the write pointer a clock late, so a word pushed into an empty
    // buffer is presented a clock later, once it is in the buffer.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tx_waiting <= 1'b0;
        else
            tx_waiting <= waiting_choice[{txe_n_in, rxf_n_in}] && !stall && !edge_missed;
    end

    // WR_N, the data drivers and the record of the word written have no reset, so they
    // stop on the first clock edge of a reset, when the direction logic already sits in
    // IDLE. The bridge samples WR_N only at its edges, and a strobe released between two
    // would leave the word of the reset's own clock neither counted nor sent again.
    always_ff @(posedge clk) begin
        write_strobe   <= chosen[9];
        write_sent     <= write_live;
        write_deferred <= chosen[8];
    end

    logic [31:0] accepted_raw = '0;
    logic [31:0] accepted_delay [2] = '{'0, '0};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mode             <= IDLE;
            burst            <= '0;
            burst_done       <= 1'b0;
            last_was_read    <= 1'b0;
            usb_rd_n         <= 1'b1;
            usb_oe_n         <= 1'b1;
            read_strobe      <= 1'b0;
            tx_write_pointer <= '0;
            send_pointer     <= '0;
            ack_pointer      <= '0;
            write_refused    <= 1'b0;
        end else begin
            mode <= chosen[13:12];
            // burst_done is registered with the count, since the compare would otherwise
            // start the longest path to the bus release registers
            if (chosen[6]) begin
                burst      <= '0;
                burst_done <= 1'b0;
            end else if ((mode == READ && read_strobe) || (mode == WRITE && write_strobe)) begin
                burst      <= burst_done ? burst : burst + 7'd1;
                burst_done <= burst_done || burst == 7'(BURST_LIMIT - 2);
            end
            last_was_read <= chosen[5];

            usb_oe_n    <= chosen[11];
            usb_rd_n    <= !chosen[7];
            read_strobe <= chosen[7];

            send_pointer <= chosen[4:0];

            if (tx_accept)
                tx_write_pointer <= tx_write_pointer + 5'd1;
            ack_pointer <= ack_next;
            write_refused <= write_sent && txe_n_in && !stall;
        end
    end

    // accepted count, committed two clocks after the acceptance is seen
    // A USB reset leaves the count alone, so acceptances still on their way when it is
    // asserted are committed during it. A stall reloads the pipeline from the committed
    // count, so acceptances read from frozen flags never reach it.
    always_ff @(posedge clk) begin
        if (stall) begin
            accepted_raw      <= ro_accepted;
            accepted_delay[0] <= ro_accepted;
            accepted_delay[1] <= ro_accepted;
        end else begin
            if (readout_accepted)
                accepted_raw <= accepted_raw + 32'd1;
            accepted_delay[0] <= accepted_raw;
            accepted_delay[1] <= accepted_delay[0];
        end
        if (!stall)
            ro_accepted <= accepted_delay[1];
    end

    assign out_next = {4'hF, txe_n_in ? resend_word : send_word};

endmodule
