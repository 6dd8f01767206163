module capture_train #(
    parameter logic [15:0] TRAIN_A  = 16'hB38F,
    parameter int          SETTLE   = 4,
    parameter int          DWELL    = 32,
    parameter int          UI_TAPS  = 100,
    parameter int          MIN_EYE  = 8
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           rst_keep,

    input  logic           train_start,
    input  logic [31:0]    lane_bits,

    output logic           delay_loadn,
    output logic [7:0]     delay_move,
    output logic           delay_direction,

    output logic [31:0]    word_pair,
    output logic           word_valid,

    output logic           trained,
    output logic           training,
    output logic           train_failed,
    output logic [8*7-1:0] lane_tap,
    output logic [8*7-1:0] lane_width,
    output logic [8*2-1:0] lane_rotation
);

    localparam logic [2:0] BAD      = 3'd4;
    localparam int         LAST_TAP = 127;

    function automatic logic [3:0] expected_bits(input int lane);
        return {~TRAIN_A[2*lane], ~TRAIN_A[2*lane + 1], TRAIN_A[2*lane], TRAIN_A[2*lane + 1]};
    endfunction

    // rotation r when bit j of the lane equals pattern bit (j + r) mod 4
    function automatic logic [2:0] classify(input logic [3:0] bits, input int lane);
        logic [3:0] pattern;
        logic [2:0] result;
        pattern = expected_bits(lane);
        result  = BAD;
        for (int r = 0; r < 4; r++) begin
            if (bits == {pattern[(3 + r) % 4], pattern[(2 + r) % 4], pattern[(1 + r) % 4], pattern[r]})
                result = 3'(r);
        end
        return result;
    endfunction

    typedef enum logic [3:0] {
        IDLE, LOAD, SETTLE_WAIT, MEASURE, UPDATE, STEP_HIGH, STEP_LOW, JUDGE, FINISH,
        PARK_LOAD, PARK_HIGH, PARK_LOW, VERIFY_SETTLE, VERIFY, CHECK, STORE
    } state_t;

    state_t     state;
    logic [6:0] tap;
    logic [7:0] count;

    // per-lane sweep results
    logic [7:0][2:0] first_class;
    logic [7:0]      steady;
    logic [7:0][2:0] run_class;
    logic [7:0][6:0] run_start;
    logic [7:0][7:0] run_length;
    logic [7:0]      run_bounded;
    logic [7:0][6:0] best_start;
    logic [7:0][6:0] best_end;
    logic [7:0]      best_low;
    logic [7:0]      best_high;
    logic [7:0]      best_valid;
    logic [7:0][2:0] current_class;
    logic [7:0][2:0] tap_class;

    for (genvar l = 0; l < 8; l++) begin : classes
        assign current_class[l] = classify(lane_bits[4*l +: 4], l);
        assign tap_class[l]     = steady[l] ? first_class[l] : BAD;
    end

    // eye centre per lane, half a bit inside an eye cut by the end of the range
    function automatic logic [6:0] eye_centre(input logic [6:0] first, input logic [6:0] last,
                                              input logic low_edge, input logic high_edge);
        if (low_edge && high_edge)
            return 7'(({1'b0, first} + {1'b0, last}) >> 1);
        else if (high_edge)
            return last >= 7'(UI_TAPS / 2) ? last - 7'(UI_TAPS / 2) : 7'd0;
        else if (low_edge)
            return {1'b0, first} + 8'(UI_TAPS / 2) > 8'(LAST_TAP) ? 7'(LAST_TAP) : first + 7'(UI_TAPS / 2);
        else
            return 7'd64;
    endfunction

    // registered, and settled well before parking starts
    logic [7:0][6:0] centre;
    logic [7:0][7:0] best_length;

    for (genvar l = 0; l < 8; l++) begin : centres
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                centre[l] <= '0;
            else
                centre[l] <= eye_centre(best_start[l], best_end[l], best_low[l], best_high[l]);
        end
    end

    // run comparisons, judged a clock ahead. JUDGE comes between the tap's measurement
    // and UPDATE, and between UPDATE and FINISH, so none of their inputs moves in the
    // clock before they are used.
    logic [7:0] run_break;
    logic       first_tap;
    logic       sweep_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            run_break <= '0;
            first_tap <= 1'b0;
        end else begin
            for (int l = 0; l < 8; l++)
                run_break[l] <= tap_class[l] != run_class[l];
            first_tap <= tap == 7'd0;
        end
    end

    // best eye per lane, judged in JUDGE and loaded on the next clock: in UPDATE for a
    // run ended by a change of class, in FINISH for the run that reaches the last tap
    logic [7:0] best_load;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            best_load   <= '0;
            best_start  <= '0;
            best_end    <= '0;
            best_low    <= '0;
            best_high   <= '0;
            best_valid  <= '0;
            best_length <= '0;
        end else begin
            for (int l = 0; l < 8; l++) begin
                best_load[l] <= state == JUDGE && (sweep_done || (tap != 7'd0 && tap_class[l] != run_class[l]))
                                && run_class[l] != BAD && (!best_valid[l] || run_length[l] > best_length[l]);
                if (state == IDLE && train_start) begin
                    best_valid[l] <= 1'b0;
                end else if (best_load[l]) begin
                    best_start[l]  <= run_start[l];
                    best_end[l]    <= sweep_done ? 7'(LAST_TAP) : tap - 1'b1;
                    best_length[l] <= run_length[l];
                    best_low[l]    <= run_bounded[l];
                    best_high[l]   <= !sweep_done;
                    best_valid[l]  <= 1'b1;
                end
            end
        end
    end

    // sequencer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            tap             <= '0;
            count           <= '0;
            delay_loadn     <= 1'b1;
            delay_move      <= '0;
            delay_direction <= 1'b0;
            sweep_done      <= 1'b0;
            first_class     <= '0;
            steady          <= '0;
            run_class       <= '0;
            run_start       <= '0;
            run_length      <= '0;
            run_bounded     <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (train_start) begin
                        state       <= LOAD;
                        sweep_done  <= 1'b0;
                        count       <= '0;
                        delay_loadn <= 1'b0;
                    end
                end

                LOAD: begin
                    count <= count + 1'b1;
                    if (count == 8'd3) begin
                        delay_loadn <= 1'b1;
                        tap         <= '0;
                        count       <= '0;
                        state       <= SETTLE_WAIT;
                    end
                end

                SETTLE_WAIT: begin
                    count <= count + 1'b1;
                    if (count == 8'(SETTLE - 1)) begin
                        count       <= '0;
                        first_class <= current_class;
                        steady      <= '1;
                        state       <= MEASURE;
                    end
                end

                MEASURE: begin
                    count <= count + 1'b1;
                    for (int l = 0; l < 8; l++) begin
                        if (current_class[l] != first_class[l])
                            steady[l] <= 1'b0;
                    end
                    if (count == 8'(DWELL - 1)) begin
                        count <= '0;
                        state <= JUDGE;
                    end
                end

                JUDGE: begin
                    if (sweep_done)
                        state <= FINISH;
                    else
                        state <= UPDATE;
                end

                UPDATE: begin
                    for (int l = 0; l < 8; l++) begin
                        if (first_tap) begin
                            run_class[l]   <= tap_class[l];
                            run_start[l]   <= '0;
                            run_length[l]  <= 8'd1;
                            run_bounded[l] <= 1'b0;
                        end else if (run_break[l]) begin
                            run_class[l]   <= tap_class[l];
                            run_start[l]   <= tap;
                            run_length[l]  <= 8'd1;
                            run_bounded[l] <= 1'b1;
                        end else begin
                            run_length[l] <= run_length[l] + 1'b1;
                        end
                    end
                    if (tap == 7'(LAST_TAP)) begin
                        sweep_done <= 1'b1;
                        state      <= JUDGE;
                    end else begin
                        state <= STEP_HIGH;
                    end
                end

                STEP_HIGH: begin
                    delay_move <= '1;
                    state      <= STEP_LOW;
                end

                STEP_LOW: begin
                    delay_move <= '0;
                    tap        <= tap + 1'b1;
                    state      <= SETTLE_WAIT;
                end

                FINISH: begin
                    delay_loadn <= 1'b0;
                    count       <= '0;
                    state       <= PARK_LOAD;
                end

                PARK_LOAD: begin
                    count <= count + 1'b1;
                    if (count == 8'd3) begin
                        delay_loadn <= 1'b1;
                        tap         <= '0;
                        state       <= PARK_HIGH;
                    end
                end

                PARK_HIGH: begin
                    for (int l = 0; l < 8; l++)
                        delay_move[l] <= tap < centre[l];
                    state <= PARK_LOW;
                end

                PARK_LOW: begin
                    delay_move <= '0;
                    tap        <= tap + 1'b1;
                    count      <= '0;
                    if (tap == 7'(LAST_TAP - 1))
                        state <= VERIFY_SETTLE;
                    else
                        state <= PARK_HIGH;
                end

                VERIFY_SETTLE: begin
                    count <= count + 1'b1;
                    if (count == 8'(SETTLE - 1)) begin
                        count       <= '0;
                        first_class <= current_class;
                        steady      <= '1;
                        state       <= VERIFY;
                    end
                end

                VERIFY: begin
                    count <= count + 1'b1;
                    for (int l = 0; l < 8; l++) begin
                        if (current_class[l] != first_class[l])
                            steady[l] <= 1'b0;
                    end
                    if (count == 8'(DWELL - 1))
                        state <= CHECK;
                end

                CHECK: state <= STORE;

                STORE: state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

    // registered, because it crosses to the dsp clock
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            training <= 1'b0;
        else
            training <= state != IDLE;
    end

    // results survive a slice reset, so a restarted slice needs no new sweep
    logic       store_now;
    logic [7:0] lane_ok;

    assign store_now = state == STORE;

    for (genvar l = 0; l < 8; l++) begin : results
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                lane_ok[l] <= 1'b0;
            else if (state == CHECK)
                lane_ok[l] <= best_valid[l] && best_length[l] >= 8'(MIN_EYE) && tap_class[l] != BAD;
        end

        always_ff @(posedge clk or posedge rst_keep) begin
            if (rst_keep) begin
                lane_tap[7*l +: 7]      <= '0;
                lane_width[7*l +: 7]    <= '0;
                lane_rotation[2*l +: 2] <= '0;
            end else if (store_now) begin
                lane_tap[7*l +: 7]      <= centre[l];
                lane_width[7*l +: 7]    <= best_length[l][6:0];
                lane_rotation[2*l +: 2] <= tap_class[l][1:0];
            end
        end
    end

    always_ff @(posedge clk or posedge rst_keep) begin
        if (rst_keep) begin
            trained      <= 1'b0;
            train_failed <= 1'b0;
        end else if (train_start && state == IDLE) begin
            trained      <= 1'b0;
            train_failed <= 1'b0;
        end else if (store_now) begin
            trained      <= lane_ok == 8'hFF;
            train_failed <= lane_ok != 8'hFF;
        end
    end

    // word assembly, lane bits taken from a window over two slice clocks
    logic [31:0] previous_bits;
    logic        primed;
    logic [15:0] word0;
    logic [15:0] word1;

    for (genvar l = 0; l < 8; l++) begin : assembly
        logic [7:0] window;
        logic [3:0] selected;

        assign window   = {lane_bits[4*l +: 4], previous_bits[4*l +: 4]};
        assign selected = window[4 - lane_rotation[2*l +: 2] +: 4];

        assign word0[2*l + 1] = selected[0];
        assign word0[2*l]     = selected[1];
        assign word1[2*l + 1] = selected[2];
        assign word1[2*l]     = selected[3];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            previous_bits <= '0;
            primed        <= 1'b0;
            word_pair     <= '0;
            word_valid    <= 1'b0;
        end else begin
            previous_bits <= lane_bits;
            primed        <= 1'b1;
            word_pair     <= {word1, word0};
            word_valid    <= primed && trained && state == IDLE;
        end
    end

endmodule
