module acq_usb (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_count,

    // readout fifo read side, word is {first, last, data}
    input  logic        fifo_link_up,
    input  logic        fifo_empty,
    output logic        fifo_pop,
    input  logic [33:0] fifo_word,

    // host port
    output logic [31:0] ro_data,
    output logic        ro_last,
    output logic        ro_valid,
    output logic        ro_open,
    input  logic        ro_ready,
    input  logic [31:0] ro_accepted,

    // to clk_dsp
    output logic [31:0] accepted_gray,
    output logic [12:0] packet_left,
    output logic        quiescent
);

    // Five-word skid. The pop leaves from a register here and is registered again at
    // the fifo beside its block RAM enable, so a word arrives four clocks after its pop
    // was decided, and five words keep one a clock flowing. A pop that finds the fifo
    // empty is dropped there, and pop_accepted follows the fifo's own decision.
    logic [33:0] skid_word [5];
    logic [2:0]  skid_count;
    logic        pop_accepted;
    logic        pop_fetched;
    logic        fetch_pending;
    logic        take;
    logic [2:0]  reserved;

    assign take     = ro_valid && ro_ready;
    assign reserved = skid_count + 3'(fifo_pop) + 3'(pop_accepted) + 3'(pop_fetched)
                      + 3'(fetch_pending) - 3'(take);

    assign ro_data = skid_word[0][31:0];
    assign ro_last = skid_word[0][32];

    logic mid_packet;
    logic rewound;
    logic accepted_open;

    // next state of the skid count and the packet state
    logic [2:0] count_next;
    logic       pop_next;
    logic       accepted_next;
    logic       fetched_next;
    logic       fetch_next;
    logic       mid_next;
    logic       rewound_next;
    logic       valid_next;

    always_comb begin
        count_next    = skid_count + 3'(fetch_pending) - 3'(take);
        pop_next      = !fifo_empty && reserved < 3'd5;
        accepted_next = fifo_pop && !fifo_empty;
        fetched_next  = pop_accepted;
        fetch_next    = pop_fetched;
        mid_next      = take ? !ro_last : mid_packet;
        rewound_next  = rewound && !take;

        // a fifo reset keeps the packet state, because the taken words still go out
        if (!fifo_link_up) begin
            count_next    = '0;
            pop_next      = 1'b0;
            accepted_next = 1'b0;
            fetched_next  = 1'b0;
            fetch_next    = 1'b0;
        end
        if (rst) begin
            count_next    = '0;
            pop_next      = 1'b0;
            accepted_next = 1'b0;
            fetched_next  = 1'b0;
            fetch_next    = 1'b0;
            mid_next      = 1'b0;
            rewound_next  = 1'b1;
        end
        valid_next = count_next != 0 && fifo_link_up && !rst;
    end

    // ro_valid leaves from a register, made from the next state. When the fifo link
    // drops, the word at the head is still offered for that one clock, as if the link
    // had dropped a clock later, and a take then is counted as usual.
    // Each word of the skid loads on a take or on an arrival at its place, from the fifo
    // or from the word above it, so its input is a single choice behind an enable.
    logic [4:0] skid_load;
    logic [4:0] skid_from_fifo;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            skid_load[i]      = fifo_link_up && (take || (fetch_pending && skid_count == 3'(i)));
            skid_from_fifo[i] = !take || (fetch_pending && skid_count == 3'(i + 1));
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            skid_count    <= '0;
            fifo_pop      <= 1'b0;
            pop_accepted  <= 1'b0;
            pop_fetched   <= 1'b0;
            fetch_pending <= 1'b0;
            mid_packet    <= 1'b0;
            rewound       <= 1'b1;
            for (int i = 0; i < 5; i++)
                skid_word[i] <= '0;
            ro_valid      <= 1'b0;
        end else begin
            skid_count    <= count_next;
            fifo_pop      <= pop_next;
            pop_accepted  <= accepted_next;
            pop_fetched   <= fetched_next;
            fetch_pending <= fetch_next;
            mid_packet    <= mid_next;
            rewound       <= rewound_next;
            ro_valid      <= valid_next;
            for (int i = 0; i < 5; i++)
                if (skid_load[i])
                    skid_word[i] <= skid_from_fifo[i] ? fifo_word : skid_word[i < 4 ? i + 1 : 4];
        end
    end

    // A rewind can land inside a packet, which the host port must know before the first
    // word of the rewound stream arrives. Until then the packet state of the accepted
    // words stands for the stream. ro_open is registered from the next state as well.
    // The fifo read data is late, so it enters only at the last step, and the register
    // has no reset, so it follows the others a clock after a usb reset is asserted.
    logic head_from_fifo;
    logic head_first;
    logic open_other;
    logic open_accepted_next;

    always_comb begin
        head_from_fifo = fifo_link_up && fetch_pending && (skid_count == 3'd0 || (take && skid_count == 3'd1));
        head_first     = take ? skid_word[1][33] : skid_word[0][33];
        open_other     = valid_next ? !head_first : rewound_next ? open_accepted_next : mid_next;
    end

    always_ff @(posedge clk)
        ro_open <= valid_next && head_from_fifo ? !fifo_word[33] : open_other;

    // Words still owed to the packet at the output. After a DSP reset the ring restart
    // fills them with zeros. A usb reset forgets the count until the next packet starts.
    function automatic logic [12:0] packet_words(input logic [7:0] kind, input logic [12:0] count);
        case (kind)
            8'h90:   return 13'd16;
            8'h91:   return count;
            8'h92:   return 13'd1;
            default: return 13'd0;
        endcase
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            packet_left <= '0;
        else if (take && skid_word[0][33])
            packet_left <= packet_words(skid_word[0][31:24], skid_word[0][12:0]);
        else if (take && packet_left != 0)
            packet_left <= packet_left - 13'd1;
    end

    // Acceptances are counted here and never cleared by the usb reset, because clk_dsp
    // measures the stream by this count across every usb reset. The host port may
    // report several at once, so the published count steps by one a clock to keep
    // its Gray code to one changing bit.
    // The host port's count runs on through a usb reset and commits the acceptances
    // that were on their way when it was asserted, so only its steps are used, and the
    // steps are taken during the reset as well.
    logic [31:0] accepted_last;
    logic [4:0]  newest_accepted;
    logic [31:0] accepted_total;
    logic [31:0] published;
    logic [31:0] in_flight;
    logic [31:0] accepted_step;

    logic        taken;
    logic [4:0]  taken_count;
    logic        taken_last [32];
    logic        resuming;

    // no reset, so that neither a usb nor a dsp reset breaks a step
    always_ff @(posedge clk) begin
        accepted_last   <= ro_accepted;
        accepted_step   <= ro_accepted - accepted_last;
        newest_accepted <= 5'(ro_accepted - 32'd1);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            taken     <= 1'b0;
            in_flight <= '0;
        end else begin
            taken     <= take;
            in_flight <= in_flight + 32'(taken) - accepted_step;
        end
    end

    // last flags of the taken words by their place in the stream, which fewer than 32
    // taken words can be ahead of the accepted count. Words taken and never accepted
    // are dropped by the usb reset, so until it ends the place of the next taken word
    // follows the accepted count.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            resuming <= 1'b1;
        else
            resuming <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (resuming)
            taken_count <= 5'(ro_accepted);
        else if (take)
            taken_count <= taken_count + 5'd1;
    end

    always_ff @(posedge clk)
        if (take)
            taken_last[taken_count] <= ro_last;


    assign open_accepted_next = rst_count ? 1'b0
                                : accepted_step != 0 ? !taken_last[newest_accepted] : accepted_open;

    always_ff @(posedge clk or posedge rst_count) begin
        if (rst_count)
            accepted_open <= 1'b0;
        else
            accepted_open <= open_accepted_next;
    end

    always_ff @(posedge clk or posedge rst_count) begin
        if (rst_count) begin
            accepted_total <= '0;
            published      <= '0;
            accepted_gray  <= '0;
        end else begin
            accepted_total <= accepted_total + accepted_step;
            if (published != accepted_total) begin
                published     <= published + 32'd1;
                accepted_gray <= (published + 32'd1) ^ ((published + 32'd1) >> 1);
            end
        end
    end

    // quiescent is low through a usb reset, because acceptances of its first clocks are
    // still being committed then
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            quiescent <= 1'b0;
        else
            quiescent <= in_flight == 0 && skid_count == 0 && !fifo_pop && !pop_accepted && !pop_fetched
                         && !fetch_pending
                         && fifo_empty && !taken
                         && published == accepted_total && accepted_step == 0;
    end

endmodule
