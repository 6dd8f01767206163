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

    // offsets and coefficients, next and active sets per slice; the active set here
    // is the readback copy, and the merge and the filters keep their own
    logic [4*16-1:0]   offset_next;
    logic [4*16-1:0]   offset_active;
    logic [4*7*18-1:0] coefficients_next;
    logic [4*7*18-1:0] coefficients_active;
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
    // the shared bus next to registers placed at the filters. Reads are answered as before.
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

    // Reads are answered in three clocks: the offset is decoded, then each slice picks
    // its word, then the slice is chosen. The registers read sit at the filters across
    // the die, so every slice has its own copy of the field, and a one-clock answer did
    // not close at 100 MHz.
    logic        read_sel;
    logic        read_hit;
    logic [1:0]  read_slice;
    logic [4:0]  read_field [4];
    logic        pick_sel;
    logic        pick_hit;
    logic [1:0]  pick_slice;
    logic [17:0] pick_word [4];

    always_ff @(posedge clk) begin
        read_sel   <= !reset && rb_sel;
        read_hit   <= rb_addr[15:10] == 6'd0 && rb_addr[7:5] == 3'd0
                      && (rb_addr[4:0] <= 5'd8 || rb_addr[4:3] == 2'b10);
        read_slice <= rb_addr[9:8];
    end

    always_ff @(posedge clk) begin
        pick_sel   <= !reset && read_sel;
        pick_hit   <= read_hit;
        pick_slice <= read_slice;
    end

    for (genvar s = 0; s < 4; s++) begin : read_picks
        (* keep *) always_ff @(posedge clk)
            read_field[s] <= rb_addr[4:0];

        always_ff @(posedge clk) begin
            case (read_field[s])
                5'd0:    pick_word[s] <= 18'(offset_next[16*s +: 16]);
                5'd1:    pick_word[s] <= coefficients_next[18*(7*s + 0) +: 18];
                5'd2:    pick_word[s] <= coefficients_next[18*(7*s + 1) +: 18];
                5'd3:    pick_word[s] <= coefficients_next[18*(7*s + 2) +: 18];
                5'd4:    pick_word[s] <= coefficients_next[18*(7*s + 3) +: 18];
                5'd5:    pick_word[s] <= coefficients_next[18*(7*s + 4) +: 18];
                5'd6:    pick_word[s] <= coefficients_next[18*(7*s + 5) +: 18];
                5'd7:    pick_word[s] <= coefficients_next[18*(7*s + 6) +: 18];
                5'd8:    pick_word[s] <= 18'(swap_pending[s]);
                5'd16:   pick_word[s] <= 18'(offset_active[16*s +: 16]);
                5'd17:   pick_word[s] <= coefficients_active[18*(7*s + 0) +: 18];
                5'd18:   pick_word[s] <= coefficients_active[18*(7*s + 1) +: 18];
                5'd19:   pick_word[s] <= coefficients_active[18*(7*s + 2) +: 18];
                5'd20:   pick_word[s] <= coefficients_active[18*(7*s + 3) +: 18];
                5'd21:   pick_word[s] <= coefficients_active[18*(7*s + 4) +: 18];
                5'd22:   pick_word[s] <= coefficients_active[18*(7*s + 5) +: 18];
                5'd23:   pick_word[s] <= coefficients_active[18*(7*s + 6) +: 18];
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

    // readback copy of the active set
    (* keep *) always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (reset) begin
                offset_active[16*s +: 16]         <= '0;
                coefficients_active[126*s +: 126] <= COEFFICIENTS_RESET;
            end else if (swap_load[s]) begin
                offset_active[16*s +: 16]         <= offset_next[16*s +: 16];
                coefficients_active[126*s +: 126] <= coefficients_next[126*s +: 126];
            end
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
