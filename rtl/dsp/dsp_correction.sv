module dsp_correction (
    input  logic               clk,
    input  logic               rst,

    input  logic [4*32-1:0]    lut_code,
    input  logic [3:0]         lut_valid,
    input  logic [63:0]        lut_ts,

    input  logic               flush_next,
    input  logic               swap_allowed_next,

    output logic               x_valid,
    output logic [63:0]        x_ts,

    output logic [8*17-1:0]    y_data,
    output logic               y_valid,
    output logic [63:0]        y_ts,

    input  logic               rb_sel,
    input  logic               rb_we,
    input  logic [15:0]        rb_addr,
    input  logic [31:0]        rb_wdata,
    output logic               rb_ack,
    output logic [31:0]        rb_rdata,
    output logic               rb_err
);

    localparam logic [7*18-1:0] COEFFICIENTS_RESET = 126'd65536 << (3*18);
    localparam int FIR_LATENCY = 1 + 1 + 3 + 3 + 1;

    // local reset and flush, registered from the same inputs as the cascade's own
    logic reset;
    logic flush;

    (* keep *) always_ff @(posedge clk)
        reset <= rst;

    (* keep *) always_ff @(posedge clk)
        flush <= flush_next;

    // offsets and coefficients: the next set per slice; the merge and the filters keep
    // their own active sets, and the read logic its own copies of both
    logic [4*16-1:0]   offset_next;
    logic [4*7*18-1:0] coefficients_next;
    logic [3:0]        swap_pending;
    logic [3:0]        swap_write;
    logic [3:0]        swap_load;

    logic rb_write;

    assign rb_write = rb_sel && rb_we;

    for (genvar s = 0; s < 4; s++) begin : swap_requests
        assign swap_write[s] = rb_write && rb_addr == 16'(256*s + 8) && rb_wdata[0];
    end

    // A new offset reaches the merge output three clocks after the write, so a swap with
    // no segment open is also held while a valid clock sits in the two input registers,
    // where it could still open a segment ahead of the new set (valid_soon below).
    logic valid_soon;
    logic swap_allowed;

    assign swap_allowed = flush_next || (swap_allowed_next && !valid_soon);

    // A swap is made on a clock with a flush or with no segment open. The load strobe is
    // registered a clock ahead from the next state of the cascade, so every copy of the
    // active set changes on exactly that clock without a long enable path.
    always_ff @(posedge clk) begin
        if (reset)
            swap_load <= '0;
        else
            for (int s = 0; s < 4; s++)
                swap_load[s] <= (swap_write[s] || (swap_pending[s] && !swap_load[s])) && swap_allowed;
    end

    // Writes of the next set go through one strobe per register and one data copy per
    // slice, registered a clock before the write, so that no clock enable is decoded from
    // the shared bus next to registers placed at the filters. The read logic keeps its own
    // copy (below).
    logic [3:0]      write_offset;
    logic [27:0]     write_coefficient;
    logic [4*18-1:0] write_data;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            write_offset[s] <= !reset && rb_write && rb_addr == 16'(256*s);
            for (int k = 0; k < 7; k++)
                write_coefficient[7*s + k] <= !reset && rb_write && rb_addr == 16'(256*s + 1 + k);
        end
    end

    for (genvar s = 0; s < 4; s++) begin : write_copies
        (* keep *) always_ff @(posedge clk)
            write_data[18*s +: 18] <= rb_wdata[17:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            offset_next       <= '0;
            coefficients_next <= {4{COEFFICIENTS_RESET}};
            swap_pending      <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (write_offset[s])
                    offset_next[16*s +: 16] <= write_data[18*s +: 16];
                for (int k = 0; k < 7; k++)
                    if (write_coefficient[7*s + k])
                        coefficients_next[18*(7*s + k) +: 18] <= write_data[18*s +: 18];
            end

            // a swap waits for a flush unless no segment is open
            for (int s = 0; s < 4; s++) begin
                if (swap_load[s])
                    swap_pending[s] <= 1'b0;
                if (swap_write[s])
                    swap_pending[s] <= 1'b1;
            end
        end
    end

    // Reads are answered in four clocks: the offset is registered, each slice picks one
    // of eight words from its next set and one from its active set, then the field's
    // upper bits choose among them and the swap flag, then the slice is chosen. The pick
    // reads only a readback copy of each slice's sets, written on the same strobes as the
    // next set and loaded on the same swap strobe as the active set, so that it has no
    // path to the registers placed at the filters. A three-clock answer from the filters'
    // registers, with one 17-way pick, did not close at 100 MHz.
    logic        read_sel;
    logic        read_hit;
    logic [1:0]  read_slice;
    logic        half_sel;
    logic        half_hit;
    logic [1:0]  half_slice;
    logic        pick_sel;
    logic        pick_hit;
    logic [1:0]  pick_slice;
    logic [17:0] pick_word [4];

    always_ff @(posedge clk) begin
        read_sel   <= !reset && rb_sel;
        read_hit   <= rb_addr[15:10] == 6'd0 && rb_addr[7:5] == 3'd0
                      && (rb_addr[4:0] <= 5'd8 || rb_addr[4:3] == 2'b10);
        read_slice <= rb_addr[9:8];
        half_sel   <= !reset && read_sel;
        half_hit   <= read_hit;
        half_slice <= read_slice;
        pick_sel   <= !reset && half_sel;
        pick_hit   <= half_hit;
        pick_slice <= half_slice;
    end

    for (genvar s = 0; s < 4; s++) begin : read_picks
        logic [4:0]   field;
        logic [1:0]   field_high;
        logic         field_zero;
        logic [17:0]  next_copy [8];
        logic [17:0]  active_copy [8];
        logic         pending_copy;
        logic [17:0]  next_word;
        logic [17:0]  active_word;

        (* keep *) always_ff @(posedge clk)
            field <= rb_addr[4:0];

        // readback copy of the slice's next set, written like the next set; word 0 is
        // the offset, words 1 to 7 the coefficients
        (* keep *) always_ff @(posedge clk) begin
            if (reset) begin
                next_copy[0] <= '0;
                for (int k = 0; k < 7; k++)
                    next_copy[k + 1] <= COEFFICIENTS_RESET[18*k +: 18];
                pending_copy <= 1'b0;
            end else begin
                if (write_offset[s])
                    next_copy[0] <= 18'(write_data[18*s +: 16]);
                for (int k = 0; k < 7; k++)
                    if (write_coefficient[7*s + k])
                        next_copy[k + 1] <= write_data[18*s +: 18];
                pending_copy <= swap_pending[s];
            end
        end

        // readback copy of the active set, loaded from the copy of the next set
        (* keep *) always_ff @(posedge clk) begin
            if (reset) begin
                active_copy[0] <= '0;
                for (int k = 0; k < 7; k++)
                    active_copy[k + 1] <= COEFFICIENTS_RESET[18*k +: 18];
            end else if (swap_load[s]) begin
                for (int k = 0; k < 8; k++)
                    active_copy[k] <= next_copy[k];
            end
        end

        always_ff @(posedge clk) begin
            next_word   <= next_copy[field[2:0]];
            active_word <= active_copy[field[2:0]];
            field_high  <= field[4:3];
            field_zero  <= field[2:0] == 3'd0;
        end

        always_ff @(posedge clk) begin
            case (field_high)
                2'b00:   pick_word[s] <= next_word;
                2'b01:   pick_word[s] <= field_zero ? 18'(pending_copy) : '0;
                2'b10:   pick_word[s] <= active_word;
                default: pick_word[s] <= '0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rb_ack   <= 1'b0;
            rb_err   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= pick_sel;
            rb_err   <= pick_sel && !pick_hit;
            rb_rdata <= pick_sel && pick_hit ? 32'(pick_word[pick_slice]) : '0;
        end
    end

    // active offsets of the merge
    logic [4*16-1:0] offset_merge;

    (* keep *) always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (reset)
                offset_merge[16*s +: 16] <= '0;
            else if (swap_load[s])
                offset_merge[16*s +: 16] <= offset_next[16*s +: 16];
        end
    end

    logic [8*18-1:0] x_data;

    // two register stages from the capture side, so the placer can cross the die
    logic [4*32-1:0] code_stage [2];
    logic [3:0]      valid_stage [2];
    logic [63:0]     ts_stage [2];

    always_ff @(posedge clk) begin
        code_stage[0]  <= lut_code;
        code_stage[1]  <= code_stage[0];
        valid_stage[0] <= flush ? 4'd0 : lut_valid;
        valid_stage[1] <= flush ? 4'd0 : valid_stage[0];
        ts_stage[0]    <= lut_ts;
        ts_stage[1]    <= ts_stage[0];
    end

    // a valid clock in either input register, registered from the clock before
    always_ff @(posedge clk)
        valid_soon <= !flush && (&lut_valid || &valid_stage[0]);

    // merge, slice s feeds lanes s and s + 4
    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            x_data[18*s +: 18]     <= 18'(code_stage[1][32*s +: 16]) - 18'd32768
                                      - 18'($signed(offset_merge[16*s +: 16]));
            x_data[18*(s+4) +: 18] <= 18'(code_stage[1][32*s + 16 +: 16]) - 18'd32768
                                      - 18'($signed(offset_merge[16*s +: 16]));
        end
        x_valid <= !reset && !flush && (&valid_stage[1]);
        x_ts    <= ts_stage[1];
    end

    // correction filters
    for (genvar s = 0; s < 4; s++) begin : slices
        logic [16:0] y_early;
        logic [16:0] y_late;

        dsp_correction_fir #(.SLICE(s)) fir (
            .clk               (clk),
            .rst               (rst),
            .x_data            (x_data),
            .coefficients_next (coefficients_next[126*s +: 126]),
            .coefficients_load (swap_load[s]),
            .y_early           (y_early),
            .y_late            (y_late)
        );

        assign y_data[17*s +: 17]     = y_early;
        assign y_data[17*(s+4) +: 17] = y_late;
    end

    // y clock m is valid when x clocks m-1, m and m+1 are
    logic [2:0]             x_valid_history;
    logic [FIR_LATENCY-3:0] y_valid_delay;
    logic [63:0]            y_ts_delay [FIR_LATENCY];

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            x_valid_history <= '0;
            y_valid_delay   <= '0;
        end else begin
            x_valid_history <= {x_valid, x_valid_history[2:1]};
            y_valid_delay   <= {y_valid_delay[FIR_LATENCY-4:0], &x_valid_history};
        end
        y_ts_delay[0] <= x_ts;
        for (int i = 1; i < FIR_LATENCY; i++)
            y_ts_delay[i] <= y_ts_delay[i-1];
    end

    assign y_valid = y_valid_delay[FIR_LATENCY-3];
    assign y_ts    = y_ts_delay[FIR_LATENCY-1];

endmodule
