module acq_ring #(
    parameter int RING_LOG2 = 25,
    parameter int DIR_LOG2  = 7
) (
    input  logic               clk,
    input  logic               rst,

    // record engine
    input  logic               alloc_take,
    input  logic [RING_LOG2:0] alloc_size,
    input  logic [RING_LOG2+1:0] next_size,
    input  logic               alloc_rollback,
    input  logic [RING_LOG2:0] rollback_pointer,
    input  logic               close_valid,
    input  logic [RING_LOG2:0] close_end,
    input  logic [31:0]        close_words,
    input  logic [31:0]        next_seq,
    input  logic               seq_step,
    input  logic               engine_quiet,
    output logic               ring_up,
    output logic               ring_up_next,
    output logic [RING_LOG2:0] alloc_pointer,
    output logic               space_fits,
    output logic               slot_free,
    output logic [31:0]        oldest_seq,
    output logic [31:0]        lost_boundary,

    // link state of the write fifo
    input  logic               link_up,

    // acceptance count and quiescence from clk_usb, not yet synchronized
    input  logic [31:0]        accepted_gray,
    input  logic [12:0]        packet_left_async,
    input  logic               quiescent_async,

    // requests from the reader and answers to it
    input  logic               request_valid,
    input  logic               request_restart,
    input  logic               answer_ready,
    output logic               answer_valid,
    output logic [109:0]       answer_data,

    // status
    output logic [RING_LOG2:0] released,
    output logic [31:0]        accepted,
    output logic [31:0]        records_lost
);

    localparam int SLOTS = 1 << DIR_LOG2;

    // crossings
    logic [31:0] accepted_sync;
    logic        quiescent;

    cdc_sync #(.WIDTH(32)) accepted_crossing (.clk(clk), .d(accepted_gray), .q(accepted_sync));
    cdc_sync quiescent_crossing (.clk(clk), .d(quiescent_async), .q(quiescent));

    // the open packet's count only moves while words are taken, so it is still once settled
    logic [12:0] packet_left;

    cdc_sync #(.WIDTH(13)) packet_crossing (.clk(clk), .d(packet_left_async), .q(packet_left));

    // The Gray code is decoded over two clocks. The parities of its 4-bit groups are
    // registered first, then each bit adds the groups above it and the rest of its own
    // group. A ripple through 32 bits is too slow for one clock.
    logic [31:0] gray_held;
    logic [7:0]  group_parity;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            gray_held    <= '0;
            group_parity <= '0;
        end else begin
            gray_held <= accepted_sync;
            for (int k = 0; k < 8; k++)
                group_parity[k] <= ^accepted_sync[4*k +: 4];
        end
    end

    function automatic logic [31:0] from_groups(input logic [31:0] gray, input logic [7:0] groups);
        logic [31:0] binary;
        for (int i = 0; i < 32; i++)
            binary[i] = ^(groups >> (i/4 + 1)) ^ ^(gray[4*(i/4) +: 4] >> (i % 4));
        return binary;
    endfunction

    always_ff @(posedge clk or posedge rst)
        if (rst)
            accepted <= '0;
        else
            accepted <= from_groups(gray_held, group_parity);

    // the count must sit still, with nothing in flight, before it is trusted
    logic [31:0] accepted_last;
    logic [3:0]  settle;
    logic        settled;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            accepted_last <= '0;
            settle        <= '0;
        end else begin
            accepted_last <= accepted;
            if (accepted != accepted_last || !quiescent)
                settle <= '0;
            else if (settle != 4'd15)
                settle <= settle + 4'd1;
        end
    end

    assign settled = settle == 4'd15;

    // region end and data words of each record
    // A slot is read in the clock of its own write only when the closing record is the
    // oldest, and then nothing of it has been accepted, so no release can follow from the
    // value read. The memories therefore carry no read-during-write logic.
    (* no_rw_check *) logic [RING_LOG2:0] table_end   [SLOTS];
    (* no_rw_check *) logic [31:0]        table_words [SLOTS];
    logic [DIR_LOG2-1:0] close_slot;
    logic [31:0]         table_words_read;
    logic [RING_LOG2:0]  table_end_read;

    assign close_slot = DIR_LOG2'(next_seq - 32'd1);

    // the block RAM output is slow, so its read register is followed by a second one
    always_ff @(posedge clk) begin
        if (close_valid) begin
            table_end[close_slot]   <= close_end;
            table_words[close_slot] <= close_words;
        end
        table_words_read <= table_words[DIR_LOG2'(oldest_seq)];
        table_end_read   <= table_end[DIR_LOG2'(oldest_seq)];
    end

    // release records whose last packet word the bridge has accepted
    logic [31:0]        start_position;
    logic [RING_LOG2:0] alloc;
    logic               memory_down;
    logic               oldest_open;
    logic               oldest_lost;
    logic [31:0]        oldest_words;
    logic [31:0]        oldest_packets;
    logic [RING_LOG2:0] oldest_end;
    logic [31:0]        oldest_length;
    logic [31:0]        oldest_offset;
    logic               oldest_done;
    logic               oldest_padding;
    logic [31:0]        position_offset;
    logic [2:0]         release_wait;

    assign position_offset = accepted - start_position;

    // free words of the ring, 2^RING_LOG2 when released and alloc are equal
    logic [RING_LOG2:0] free_space;

    assign free_space = (released - alloc) ^ (RING_LOG2+1)'(1 << RING_LOG2);

    // The oldest record's figures are registered, so after each release the next
    // comparison waits five clocks for them. The offset is compared with the length in
    // the same clock as it is formed, which keeps the count to release at 3 clocks.
    // The engine reads the free slot in the clock after its sequence number steps, so
    // the step is taken into the comparison a clock ahead.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            oldest_open   <= 1'b0;
            oldest_lost   <= 1'b0;
            oldest_words  <= '0;
            oldest_packets <= '0;
            oldest_end    <= '0;
            oldest_length <= '0;
            oldest_offset <= '0;
            oldest_done   <= 1'b0;
            oldest_padding <= 1'b0;
            space_fits    <= 1'b0;
            slot_free     <= 1'b0;
        end else begin
            oldest_open   <= oldest_seq != next_seq;
            oldest_lost   <= $signed(oldest_seq - lost_boundary) < 0;
            oldest_words  <= table_words_read;
            oldest_end    <= table_end_read;
            oldest_packets <= (oldest_words + 32'd4095) >> 12;
            oldest_length <= oldest_lost || oldest_words == 0 ? 32'd19 : oldest_words + oldest_packets + 32'd19;
            // After a restart the stream position stays behind its start until the
            // pad words are accepted, so a negative offset releases nothing.
            oldest_offset  <= position_offset;
            oldest_done    <= !position_offset[31] && position_offset >= oldest_length;
            oldest_padding <= position_offset[31];
            space_fits    <= {1'b0, free_space} >= next_size;
            slot_free     <= (next_seq - oldest_seq) >> DIR_LOG2 == 0
                             && !(seq_step && (next_seq - oldest_seq) == 32'(SLOTS - 1));
        end
    end

    assign ring_up       = !memory_down;
    assign alloc_pointer = alloc;

    // ring restart and the packet it must fill up
    typedef enum logic [2:0] { RUN, MEASURE_HEADER, MEASURE_PACKETS, ANSWER_RESTART, ANSWER_REWIND, ANSWER_PAD } ring_t;

    ring_t       state;
    logic        restart_wanted;
    logic        rewind_wanted;
    logic [31:0] measure;
    logic [31:0] words_left;
    logic [12:0] pad;

    logic [12:0] packet_size;
    logic [1:0]  measure_phase;
    logic        releasing;

    // The measurement compares are registered on every clock and read only in a later
    // phase of each step, so no wide compare drives the state or the counter enables.
    logic measure_zero;
    logic measure_short;
    logic words_none;

    always_ff @(posedge clk) begin
        measure_zero  <= measure == 0;
        measure_short <= measure < (state == MEASURE_HEADER ? 32'd17 : 32'(packet_size));
        words_none    <= words_left == 0;
    end

    assign releasing = oldest_open && oldest_done && release_wait == 0;


    // next state of the down flag, which the record engine registers beside itself
    assign ring_up_next = state == ANSWER_RESTART || (link_up && !memory_down);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= RUN;
            oldest_seq     <= '0;
            lost_boundary  <= '0;
            start_position <= '0;
            alloc          <= '0;
            released       <= '0;
            memory_down    <= 1'b1;
            restart_wanted <= 1'b0;
            rewind_wanted  <= 1'b0;
            measure        <= '0;
            words_left     <= '0;
            packet_size    <= '0;
            measure_phase  <= '0;
            pad            <= '0;
            answer_valid   <= 1'b0;
            answer_data    <= '0;
            records_lost   <= '0;
            release_wait   <= '0;
        end else begin
            answer_valid <= 1'b0;

            if (!link_up)
                memory_down <= 1'b1;

            if (request_valid) begin
                if (request_restart)
                    restart_wanted <= 1'b1;
                else
                    rewind_wanted <= 1'b1;
            end

            if (alloc_take)
                alloc <= alloc + alloc_size;
            else if (alloc_rollback)
                alloc <= rollback_pointer;

            if (release_wait != 0)
                release_wait <= release_wait - 3'd1;

            if (state == RUN && releasing) begin
                if (!oldest_lost)
                    released <= oldest_end;
                start_position <= start_position + oldest_length;
                oldest_seq     <= oldest_seq + 32'd1;
                release_wait   <= 3'd6;
            end

            case (state)
                // The measurement starts from figures loaded on every clock here, so
                // only the state waits for the restart decision.
                RUN: begin
                    measure       <= oldest_offset;
                    words_left    <= oldest_lost ? 32'd0 : oldest_words;
                    pad           <= !oldest_open ? packet_left : oldest_padding ? 13'(-oldest_offset) : 13'd0;
                    measure_phase <= '0;
                    if (releasing || release_wait != 0) begin
                        state <= RUN;
                    end else if (restart_wanted && link_up && engine_quiet && settled && answer_ready
                                 && (!oldest_open || oldest_padding)) begin
                        // With nothing outstanding, as after a DSP reset, the usb side knows the open
                        // packet. Inside a restart pad, the pad words still owed are sent again.
                        state <= ANSWER_RESTART;
                    end else if (rewind_wanted && !memory_down && settled && answer_ready && oldest_open
                                 && oldest_padding) begin
                        state <= ANSWER_PAD;
                    end else if (restart_wanted && link_up && engine_quiet && settled && answer_ready
                                 && !oldest_open) begin
                        // with nothing outstanding, as after a DSP reset, the usb side knows the open packet
                        state <= ANSWER_RESTART;
                    end else if (restart_wanted && link_up && engine_quiet && settled && answer_ready) begin
                        state <= MEASURE_HEADER;
                    end else if (rewind_wanted && !memory_down && settled && answer_ready) begin
                        state <= ANSWER_REWIND;
                    end
                end

                MEASURE_HEADER: begin
                    measure_phase <= 2'd1;
                    if (measure_phase == 2'd0) begin
                        state <= MEASURE_HEADER;
                    end else if (measure_short) begin
                        pad   <= measure_zero ? 13'd0 : 13'(32'd17 - measure);
                        state <= ANSWER_RESTART;
                    end else begin
                        measure       <= measure - 32'd17;
                        measure_phase <= 2'd0;
                        state         <= MEASURE_PACKETS;
                    end
                end

                // one data packet every three clocks, then the end packet
                MEASURE_PACKETS: begin
                    if (measure_phase == 2'd0)
                        packet_size <= words_left > 32'd4096 ? 13'd4097 : 13'(words_left + 32'd1);
                    measure_phase <= measure_phase == 2'd2 ? 2'd0 : measure_phase + 2'd1;
                    if (measure_phase != 2'd2) begin
                        state <= MEASURE_PACKETS;
                    end else if (words_none) begin
                        pad   <= measure_zero ? 13'd0 : 13'(32'd2 - measure);
                        state <= ANSWER_RESTART;
                    end else if (measure_short) begin
                        pad   <= measure_zero ? 13'd0 : packet_size - 13'(measure);
                        state <= ANSWER_RESTART;
                    end else begin
                        measure    <= measure - 32'(packet_size);
                        words_left <= words_left > 32'd4096 ? words_left - 32'd4096 : 32'd0;
                    end
                end

                // A record lost before keeps its packet positions, so its readout resumes
                // after the pad. Any other record is sent again from a fresh header.
                ANSWER_RESTART: begin
                    answer_valid <= 1'b1;
                    if (oldest_open && oldest_lost) begin
                        answer_data <= {1'b1, pad, oldest_seq, oldest_offset + 32'(pad), next_seq};
                    end else begin
                        answer_data    <= {1'b1, pad, oldest_seq, 32'd0, next_seq};
                        start_position <= accepted + 32'(pad);
                    end
                    records_lost   <= records_lost + (next_seq - (oldest_lost ? lost_boundary : oldest_seq));
                    lost_boundary  <= next_seq;
                    alloc          <= '0;
                    released       <= '0;
                    memory_down    <= 1'b0;
                    restart_wanted <= 1'b0;
                    rewind_wanted  <= 1'b0;
                    state          <= RUN;
                end

                ANSWER_REWIND: begin
                    answer_valid  <= 1'b1;
                    answer_data   <= {1'b0, 13'd0, oldest_seq, oldest_open ? oldest_offset : 32'd0, next_seq};
                    rewind_wanted <= 1'b0;
                    state         <= RUN;
                end

                // a rewind inside a restart pad sends the rest of the pad, then the record from its start
                ANSWER_PAD: begin
                    answer_valid  <= 1'b1;
                    answer_data   <= {1'b0, pad, oldest_seq, 32'd0, next_seq};
                    rewind_wanted <= 1'b0;
                    state         <= RUN;
                end

                default:
                    state <= RUN;
            endcase
        end
    end

endmodule
