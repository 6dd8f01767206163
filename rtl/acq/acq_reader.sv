module acq_reader #(
    parameter int DIR_LOG2   = 7,
    parameter int OUT_DEPTH  = 512,
    parameter int LEVEL_BITS = 10
) (
    input  logic                  clk,
    input  logic                  rst,

    // controller
    input  logic                  memory_ready,
    input  logic                  close_done,
    output logic                  token_enable,
    output logic                  read_request,
    output logic [21:0]           read_block,
    input  logic                  read_accept,
    input  logic                  read_valid,
    input  logic [31:0]           read_data,

    // directory, one clock read latency
    output logic [DIR_LOG2+3:0]   dir_address,
    input  logic [31:0]           dir_data,
    input  logic                  walk_busy,

    // ring link state and answers from clk_dsp
    input  logic                  ring_link_up,
    input  logic                  request_ready,
    output logic                  request_valid,
    output logic                  request_restart,
    input  logic                  answer_valid,
    input  logic                  answer_restart,
    input  logic [12:0]           answer_pad,
    input  logic [31:0]           answer_seq,
    input  logic [31:0]           answer_offset,
    input  logic [31:0]           answer_closed,

    // readout fifo, word is {first, last, data}
    input  logic                  out_link_up,
    input  logic [LEVEL_BITS-1:0] out_level,
    output logic                  out_push,
    output logic [33:0]           out_word
);

    localparam logic [7:0] PACKET_HEADER = 8'h90;
    localparam logic [7:0] PACKET_DATA   = 8'h91;
    localparam logic [7:0] PACKET_END    = 8'h92;
    localparam int         PACKET_WORDS  = 4096;

    typedef enum logic [3:0] {
        WAIT_RESTART,
        WAIT_REWIND,
        PAD,
        RECORD_WAIT,
        NEXT_RECORD,
        HEADER_ADDRESS,
        HEADER_READ,
        HEADER_WORD,
        DATA_HEADER,
        DATA_BURSTS,
        DATA_DRAIN,
        END_HEADER,
        END_CRC
    } reader_t;

    (* fsm_encoding = "one-hot" *) reader_t state;
    logic [31:0] written_seq;
    logic [31:0] lost_boundary;
    logic [31:0] gen_seq;
    logic [31:0] skip_left;
    logic        skip_done;
    logic        record_ready;
    logic        rewind_due;
    logic        record_lost;
    logic [12:0] pad_left;

    // directory word, from the block RAM's own output register
    logic [31:0] entry_word;

    assign entry_word = dir_data;

    // fields taken from the entry as its header goes out
    logic [3:0]  header_index;
    logic        first_odd;
    logic [31:0] valid_length;
    logic [24:0] start_address;
    logic [24:0] region_base;
    logic [24:0] region_size;

    // data walk, with the comparisons of the counts kept in flags beside them
    logic [24:0] address;
    logic [24:0] region_end;
    logic [25:0] words_left;
    logic        words_more;
    logic        words_big;
    logic [12:0] packet_left;
    logic [25:0] record_words;
    logic        record_any;
    logic        record_big;

    // The word count and its comparisons follow the entry fields a few clocks behind.
    // Both fields arrive at least 8 entry words before the last one, which uses them.
    always_ff @(posedge clk) begin
        record_words <= 26'((33'(first_odd) + 33'(valid_length) + 33'd1) >> 1);
        record_any   <= record_words != 0;
        record_big   <= record_words > 26'(PACKET_WORDS);
    end

    // bursts in flight
    logic [2:0]  outstanding;
    logic [LEVEL_BITS:0] reserved;
    logic [7:0]  burst_keep  [4];
    logic [7:0]  burst_final [4];
    logic        kept;
    logic [1:0]  issue_slot;
    logic [1:0]  return_slot;
    logic [2:0]  return_beat;

    logic        answer_taken;
    logic        link_lost;
    logic        requested;

    // Both link states come from synchronizers in the fifos, so they are held here
    // once. A link loss then acts a clock later, as if the crossing were a clock slower.
    // Only the fifo write itself still sees the readout link directly.
    logic ring_link;
    logic out_link;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ring_link <= 1'b0;
            out_link  <= 1'b0;
        end else begin
            ring_link <= ring_link_up;
            out_link  <= out_link_up;
        end
    end

    assign link_lost = !ring_link && state != WAIT_RESTART;

    // Literal words go out only with no read in flight, so they keep their order. The
    // room is a register, so it lags a push by a clock, which its margin covers. It
    // also holds the ring link, which every literal state needs.
    logic literal_room;
    logic data_room;

    // The suspect walk writes word 1 of closed entries from clk_dsp, and a write and a
    // read of one address from two clocks give undefined read data. Word 1 is therefore
    // taken only if the walk's flag was low at the last two samples of its synchronizer.
    // The walk lowers the flag a clk_dsp clock after its last write and writes no earlier
    // than 15 clk_dsp clocks after raising it, so the read that is taken lies at least
    // 26 ns after a write and well before the next.
    logic walk_recent;
    logic header_flags;

    assign header_flags = header_index == 4'd1
                          && (state == HEADER_ADDRESS || state == HEADER_READ || state == HEADER_WORD);

    // The next burst is worked out three clocks after the address or the packet count
    // moves, and the request is a register, so a request stays up one clock after it is
    // lost. The margin in data_room covers it. Both counts move only on an accept or as
    // a packet starts, and the issue wait keeps the next request four clocks away.
    logic [24:0] to_region_end;
    logic [3:0]  burst_words;
    logic        next_wraps;
    logic [1:0]  issue_wait;
    logic [LEVEL_BITS+1:0] committed;

    always_ff @(posedge clk)
        to_region_end <= region_end - address;

    // A burst holds at most 8 words, so only the low bits of the limits are kept, and
    // 16 stands for no limit.
    logic [4:0] limit_block;
    logic [4:0] limit_packet;
    logic [4:0] limit_region;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            limit_block  <= '0;
            limit_packet <= '0;
            limit_region <= '0;
        end else begin
            limit_block  <= 5'd8 - 5'(address[2:0]);
            limit_packet <= packet_left[12:4] == 0 ? 5'(packet_left[3:0]) : 5'd16;
            limit_region <= to_region_end[24:4] == 0 ? 5'(to_region_end[3:0]) : 5'd16;
        end
    end

    logic [3:0] next_words;

    // the smallest of the three, with the compares side by side rather than in series
    always_comb begin
        if (limit_region < limit_block && limit_region < limit_packet)
            next_words = 4'(limit_region);
        else if (limit_packet < limit_block)
            next_words = 4'(limit_packet);
        else
            next_words = 4'(limit_block);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            burst_words  <= '0;
            literal_room <= 1'b0;
            walk_recent  <= 1'b0;
            committed    <= '0;
            next_wraps   <= 1'b0;
            data_room    <= 1'b0;
            read_request <= 1'b0;
        end else begin
            burst_words  <= next_words;
            next_wraps   <= limit_region <= limit_block && limit_region <= limit_packet;
            committed    <= (LEVEL_BITS+2)'(out_level) + (LEVEL_BITS+2)'(reserved);
            walk_recent  <= walk_busy;
            literal_room <= out_link_up && ring_link_up && !rewind_due && outstanding == 0
                            && !read_accept && 32'(out_level) < 32'(OUT_DEPTH - 4)
                            && !(header_flags && (walk_busy || walk_recent));
            data_room    <= out_link_up && !rewind_due && outstanding < 3'd3
                            && 32'(committed) + 32'd32 <= 32'(OUT_DEPTH);
            read_request <= state == DATA_BURSTS && packet_left != 0 && data_room && !link_lost
                            && issue_wait == 0 && !read_accept;
        end
    end

    assign read_block = address[24:3];
    assign token_enable = state != WAIT_RESTART;

    // word to push this clock
    logic        literal_push;
    logic [33:0] literal_word;
    logic        data_keep;
    logic        data_last;
    logic [31:0] crc;
    logic        crc_init;

    always_comb begin
        literal_push = 1'b0;
        literal_word = '0;
        crc_init     = 1'b0;
        case (state)
            PAD: begin
                literal_push = literal_room;
                literal_word = {1'b0, pad_left == 13'd1, 32'd0};
            end
            NEXT_RECORD: begin
                literal_push = literal_room && record_ready;
                literal_word = {2'b10, PACKET_HEADER, gen_seq[7:0], 16'd16};
                crc_init     = literal_push;
            end
            HEADER_WORD: begin
                literal_push = literal_room;
                literal_word = {1'b0, header_index == 4'd15,
                                header_index == 4'd1 ? entry_word | {28'd0, record_lost, 3'd0} : entry_word};
            end
            DATA_HEADER: begin
                literal_push = literal_room && words_more;
                literal_word = {2'b10, PACKET_DATA, gen_seq[7:0],
                                words_big ? 16'(PACKET_WORDS) : 16'(words_left)};
            end
            END_HEADER: begin
                literal_push = literal_room;
                literal_word = {2'b10, PACKET_END, gen_seq[7:0], 16'd1};
            end
            END_CRC: begin
                literal_push = literal_room;
                literal_word = {2'b01, ~crc};
            end
            default: ;
        endcase
    end

    // Beats of a burst that belong to the stream, and its last beat when it ends the
    // packet, as masks made a clock after the burst size, so the return side only
    // selects a bit. They are ready when the request rises, three clocks before its
    // accept. Both are made by shifts alone, which keeps them off the carry chains.
    logic [7:0] beats_kept;
    logic [7:0] beat_final;
    logic       burst_ends;

    always_ff @(posedge clk) begin
        beats_kept <= 8'(9'(~(9'h1FF << burst_words)) << address[2:0]);
        beat_final <= 8'(9'(9'(9'd1 << burst_words) >> 1) << address[2:0]);
        burst_ends <= 13'(burst_words) == packet_left;
    end

    // return side
    always_comb begin
        data_keep = read_valid && burst_keep[return_slot][return_beat];
        data_last = burst_final[return_slot][return_beat];
    end

    // Returned words wait a clock in a register before they are pushed. A literal word
    // cannot meet one there, because literal_room still saw the burst in flight.
    logic        returned;
    logic        returned_last;
    logic [31:0] returned_data;
    logic        data_push;
    logic        position_step;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            returned      <= 1'b0;
            returned_last <= 1'b0;
            returned_data <= '0;
        end else begin
            returned      <= data_keep && !rewind_due;
            returned_last <= data_last;
            returned_data <= read_data;
        end
    end

    assign data_push     = returned && !rewind_due && out_link && skip_done;
    assign position_step = literal_push || (returned && !rewind_due);

    logic        push_next;
    logic [33:0] word_next;

    always_comb begin
        // a literal push and a data push never meet, so the word is picked on data_push,
        // which comes straight from registers
        push_next = 1'b0;
        word_next = data_push ? {1'b0, returned_last, returned_data} : literal_word;
        if (literal_push)
            push_next = skip_done || state == PAD;
        else if (data_push)
            push_next = 1'b1;
    end

    // The fifo write is registered, so the fifo sees a push a clock late. A push meant
    // for a link that just went down is dropped here or by the fifo, as it was before.
    // literal_room and data_room see the level two clocks late, within their margins.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            out_push <= 1'b0;
        else
            out_push <= push_next && out_link_up;
    end

    always_ff @(posedge clk)
        out_word <= word_next;

    // the CRC runs a clock behind the stream, which the end packet never outruns
    logic        crc_init_delayed;
    logic        crc_enable_delayed;
    logic [31:0] crc_data_delayed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            crc_init_delayed   <= 1'b0;
            crc_enable_delayed <= 1'b0;
            crc_data_delayed   <= '0;
        end else begin
            crc_init_delayed   <= crc_init;
            crc_enable_delayed <= returned && !rewind_due;
            crc_data_delayed   <= returned_data;
        end
    end

    crc32_parallel #(.WIDTH(32)) record_crc (
        .clk    (clk),
        .rst    (rst),
        .init   (crc_init_delayed),
        .enable (crc_enable_delayed),
        .data   (crc_data_delayed),
        .crc    (crc)
    );

    // Words before the resume point are generated and dropped. The count is loaded only
    // by an answer, so the push decision reaches it as an enable alone. The end of a
    // record stops the skip and leaves the count, which is not read again before a load.
    logic skip_load;

    assign skip_load = answer_taken && (state == WAIT_REWIND || ring_link);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            skip_left <= '0;
            skip_done <= 1'b1;
        end else if (skip_load) begin
            skip_left <= answer_offset;
            skip_done <= answer_offset == 0;
        end else if (state == END_CRC && literal_push) begin
            skip_done <= 1'b1;
        end else if (position_step && !skip_done && state != PAD) begin
            skip_left <= skip_left - 32'd1;
            skip_done <= skip_left == 32'd1;
        end
    end

    // one request at a time, sent once nothing is left in flight
    assign request_valid   = (state == WAIT_RESTART ? memory_ready && ring_link : out_link)
                             && (state == WAIT_RESTART || state == WAIT_REWIND)
                             && !requested && outstanding == 0 && request_ready && !link_lost;
    assign request_restart = state == WAIT_RESTART;

    // The answer pulse is taken into a register here first, because the crossing's
    // flops sit with the rest of the manager and the answer loads many registers. Its
    // data holds until the next request, so it is read from the crossing directly.
    logic answer_seen;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            answer_seen <= 1'b0;
        else
            answer_seen <= answer_valid;

    assign answer_taken = answer_seen && requested && answer_restart == (state == WAIT_RESTART)
                          && (state == WAIT_RESTART || (state == WAIT_REWIND && out_link));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= WAIT_RESTART;
            written_seq     <= '0;
            lost_boundary   <= '0;
            gen_seq         <= '0;
            record_ready    <= 1'b0;
            rewind_due      <= 1'b0;
            record_lost     <= 1'b0;
            pad_left        <= '0;
            requested       <= 1'b0;
            issue_wait      <= '0;
            header_index    <= '0;
            first_odd       <= 1'b0;
            valid_length    <= '0;
            start_address   <= '0;
            region_base     <= '0;
            region_size     <= '0;
            address         <= '0;
            region_end      <= '0;
            words_left      <= '0;
            words_more      <= 1'b0;
            words_big       <= 1'b0;
            packet_left     <= '0;
            outstanding     <= '0;
            reserved        <= '0;
            kept            <= 1'b0;
            issue_slot      <= '0;
            return_slot     <= '0;
            return_beat     <= '0;
            dir_address     <= '0;
            for (int i = 0; i < 4; i++) begin
                burst_keep[i]  <= '0;
                burst_final[i] <= '0;
            end
        end else begin
            if (close_done)
                written_seq <= written_seq + 32'd1;

            if (request_valid)
                requested <= 1'b1;
            if (answer_taken)
                requested <= 1'b0;

            record_ready <= written_seq != gen_seq;

            if (issue_wait != 0)
                issue_wait <= issue_wait - 2'd1;

            // bursts in flight, counted down as their last beat returns
            if (read_accept) begin
                burst_keep[issue_slot]  <= beats_kept;
                burst_final[issue_slot] <= burst_ends ? beat_final : '0;
                issue_slot              <= issue_slot + 2'd1;
            end
            if (read_valid)
                return_beat <= return_beat + 3'd1;
            if (read_valid && return_beat == 3'd7)
                return_slot <= return_slot + 2'd1;
            case ({read_accept, read_valid && return_beat == 3'd7})
                2'b10: outstanding <= outstanding + 3'd1;
                2'b01: outstanding <= outstanding - 3'd1;
                default: ;
            endcase
            // a kept word leaves the reservation a clock late, which only holds back room
            kept     <= data_keep;
            reserved <= reserved + (read_accept ? (LEVEL_BITS+1)'(burst_words) : '0)
                                 - (kept ? (LEVEL_BITS+1)'(1) : '0);

            // any readout fifo reset means a rewind to the first unaccepted word
            if (!out_link && state != WAIT_RESTART && state != WAIT_REWIND) begin
                rewind_due <= 1'b1;
                state      <= WAIT_REWIND;
            end

            case (state)
                WAIT_RESTART: begin
                    if (!ring_link) begin
                        requested <= 1'b0;
                    end else if (answer_taken) begin
                        written_seq     <= answer_closed;
                        lost_boundary   <= answer_closed;
                        gen_seq         <= answer_seq;
                        rewind_due      <= 1'b0;
                        pad_left        <= answer_pad;
                        if (answer_pad != 0)
                            state <= PAD;
                        else
                            state <= RECORD_WAIT;
                    end
                end

                // the packet that the memory reset cut is filled up with zero words
                PAD: begin
                    if (literal_push) begin
                        pad_left <= pad_left - 13'd1;
                        if (pad_left == 13'd1)
                            state <= RECORD_WAIT;
                    end
                end

                WAIT_REWIND: begin
                    if (answer_taken) begin
                        gen_seq         <= answer_seq;
                        rewind_due      <= 1'b0;
                        pad_left        <= answer_pad;
                        if (answer_pad != 0)
                            state <= PAD;
                        else
                            state <= RECORD_WAIT;
                    end else if (!out_link) begin
                        requested <= 1'b0;
                    end
                end

                // lets record_ready catch up with a new gen_seq
                RECORD_WAIT:
                    state <= NEXT_RECORD;

                NEXT_RECORD: begin
                    record_lost  <= $signed(gen_seq - lost_boundary) < 0;
                    header_index <= '0;
                    dir_address  <= {gen_seq[DIR_LOG2-1:0], 4'd0};
                    if (literal_push)
                        state <= HEADER_ADDRESS;
                end

                // the block RAM output is registered once more before it is used
                HEADER_ADDRESS:
                    state <= HEADER_READ;

                HEADER_READ:
                    state <= HEADER_WORD;

                HEADER_WORD: begin
                    if (literal_push) begin
                        case (header_index)
                            4'd4:  first_odd     <= entry_word[0];
                            4'd7:  valid_length  <= entry_word;
                            4'd9:  start_address <= entry_word[24:0];
                            4'd11: region_base   <= entry_word[24:0];
                            4'd12: region_size   <= entry_word[24:0];
                            default: ;
                        endcase
                        header_index <= header_index + 4'd1;
                        dir_address  <= {gen_seq[DIR_LOG2-1:0], header_index + 4'd1};
                        if (header_index == 4'd15)
                            state <= DATA_HEADER;
                        else
                            state <= HEADER_ADDRESS;
                    end

                    // The data walk is loaded on every header clock, so its enables do
                    // not wait for the push. Its fields are final from word 12 on.
                    address    <= start_address;
                    region_end <= region_base + region_size;
                    if (record_lost || valid_length == 0) begin
                        words_left <= '0;
                        words_more <= 1'b0;
                        words_big  <= 1'b0;
                    end else begin
                        words_left <= record_words;
                        words_more <= record_any;
                        words_big  <= record_big;
                    end
                end

                DATA_HEADER: begin
                    if (!words_more) begin
                        state <= END_HEADER;
                    end else if (literal_push) begin
                        issue_wait  <= 2'd3;
                        packet_left <= words_big ? 13'(PACKET_WORDS) : 13'(words_left);
                        words_left  <= words_big ? words_left - 26'(PACKET_WORDS) : '0;
                        words_more  <= words_big;
                        words_big   <= words_left > 26'(2 * PACKET_WORDS);
                        state       <= DATA_BURSTS;
                    end
                end

                DATA_BURSTS: begin
                    if (read_accept) begin
                        packet_left <= packet_left - 13'(burst_words);
                        issue_wait  <= 2'd3;
                        if (next_wraps)
                            address <= region_base;
                        else
                            address <= address + 25'(burst_words);
                        if (burst_ends)
                            state <= DATA_DRAIN;
                    end
                end

                DATA_DRAIN:
                    if (outstanding == 0)
                        state <= DATA_HEADER;

                END_HEADER:
                    if (literal_push)
                        state <= END_CRC;

                END_CRC:
                    if (literal_push) begin
                        gen_seq         <= gen_seq + 32'd1;
                        state           <= RECORD_WAIT;
                    end

                default:
                    state <= WAIT_RESTART;
            endcase

            // a new ring epoch on the clk_dsp side drops everything in progress
            if (link_lost) begin
                requested  <= 1'b0;
                rewind_due <= 1'b1;
                state      <= WAIT_RESTART;
            end
        end
    end

endmodule
