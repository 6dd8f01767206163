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
    input  logic           bit_late,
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

    typedef enum logic [4:0] {
        IDLE, LOAD, SETTLE_WAIT, MEASURE, JUDGE, SCAN, STEP_HIGH, STEP_LOW, CENTRE,
        FINISH, PARK_LOAD, PARK_HIGH, PARK_LOW, VERIFY_SETTLE, VERIFY, CHECK, STORE
    } state_t;

    state_t     state;
    logic [6:0] tap;
    logic [7:0] count;
    logic [2:0] position;
    logic       sweep_done;

    // tap compares, registered. The tap is held for at least a clock before each use.
    logic tap_first;
    logic tap_last;
    logic tap_park_end;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tap_first    <= 1'b1;
            tap_last     <= 1'b0;
            tap_park_end <= 1'b0;
        end else begin
            tap_first    <= tap == 7'd0;
            tap_last     <= tap == 7'(LAST_TAP);
            tap_park_end <= tap == 7'(LAST_TAP - 1);
        end
    end

    // the scan and centre states, decoded a clock ahead, because they enable every
    // record register
    logic scanning;
    logic centring;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scanning <= 1'b0;
            centring <= 1'b0;
        end else begin
            scanning <= state == JUDGE || (state == SCAN && !(position == 3'd7 && (sweep_done || !tap_last)));
            centring <= (state == SCAN && position == 3'd7 && sweep_done) || (state == CENTRE && position != 3'd7);
        end
    end

    // per-lane records. Lane l sits at index l at rest. A scan rotates all eight past
    // one judge at index 0 in eight clocks, so the run and eye bookkeeping is built
    // once rather than once a lane. The classes are not rotated.
    logic [7:0][2:0] first_class;
    logic [7:0]      steady;
    logic [7:0][2:0] run_class;
    logic [7:0][6:0] run_start;
    logic [7:0][7:0] run_length;
    logic [7:0]      run_bounded;
    logic [7:0][6:0] best_start;
    logic [7:0][6:0] best_end;
    logic [7:0][7:0] best_length;
    logic [7:0]      best_low;
    logic [7:0]      best_high;
    logic [7:0]      best_valid;
    logic [7:0][2:0] current_class;
    logic [7:0][2:0] tap_class;

    for (genvar l = 0; l < 8; l++) begin : classes
        assign current_class[l] = classify(lane_bits[4*l +: 4], l);
        assign tap_class[l]     = steady[l] ? first_class[l] : BAD;
    end

    // eye centre, half a bit inside an eye cut by the end of the range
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

    // judge of the lane at index 0: the run that ends at a change of class or at the
    // end of the sweep becomes the best eye if it is longer, and the run goes on. The
    // compares are made a clock ahead, from index 0 in JUDGE and from index 1, the
    // next lane to arrive, while scanning.
    logic       change;
    logic       ending;
    logic       better;
    logic [2:0] class_held;
    logic [2:0] next_run_class;
    logic [6:0] next_run_start;
    logic [7:0] next_run_length;
    logic       next_run_bounded;
    logic [6:0] next_best_start;
    logic [6:0] next_best_end;
    logic [7:0] next_best_length;
    logic       next_best_low;
    logic       next_best_high;
    logic       next_best_valid;
    logic [2:0] judged;
    logic [2:0] judged_class;

    // the classes of a tap are copied into a ring in JUDGE and turned with the records
    logic [7:0][2:0] class_ring;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            class_ring <= '0;
        else if (state == JUDGE)
            class_ring <= tap_class;
        else if (scanning)
            class_ring <= {class_ring[0], class_ring[7:1]};
    end

    assign judged       = scanning ? 3'd1 : 3'd0;
    assign judged_class = scanning ? class_ring[1] : tap_class[0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            change     <= 1'b0;
            better     <= 1'b0;
            class_held <= '0;
        end else begin
            change     <= judged_class != run_class[judged];
            better     <= run_class[judged] != BAD
                          && (!best_valid[judged] || run_length[judged] > best_length[judged]);
            class_held <= judged_class;
        end
    end

    assign ending = sweep_done || (!tap_first && change);

    always_comb begin
        next_run_class   = run_class[0];
        next_run_start   = run_start[0];
        next_run_length  = run_length[0];
        next_run_bounded = run_bounded[0];
        if (!sweep_done) begin
            if (tap_first || change) begin
                next_run_class   = class_held;
                next_run_start   = tap;
                next_run_length  = 8'd1;
                next_run_bounded = !tap_first;
            end else begin
                next_run_length  = run_length[0] + 1'b1;
            end
        end

        next_best_start  = best_start[0];
        next_best_end    = best_end[0];
        next_best_length = best_length[0];
        next_best_low    = best_low[0];
        next_best_high   = best_high[0];
        next_best_valid  = best_valid[0];
        if (ending && better) begin
            next_best_start  = run_start[0];
            next_best_end    = sweep_done ? 7'(LAST_TAP) : tap - 1'b1;
            next_best_length = run_length[0];
            next_best_low    = run_bounded[0];
            next_best_high   = !sweep_done;
            next_best_valid  = 1'b1;
        end
    end

    // centres, shifted in during the centre scan so that lane l lands at index l
    logic [7:0][6:0] centre;
    logic [7:0]      below_centre;
    logic [6:0]      tap_step;

    assign tap_step = tap + 1'b1;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            centre       <= '0;
            below_centre <= '0;
        end else begin
            if (centring)
                centre <= {eye_centre(best_start[0], best_end[0], best_low[0], best_high[0]), centre[7:1]};
            // below_centre[l] is tap < centre[l] while parking, kept by an equality test
            for (int l = 0; l < 8; l++) begin
                if (state == FINISH)
                    below_centre[l] <= centre[l] != 7'd0;
                else if (state == PARK_LOW && tap_step == centre[l])
                    below_centre[l] <= 1'b0;
            end
        end
    end

    // lane classes, measured in place
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            first_class <= '0;
            steady      <= '0;
        end else if ((state == SETTLE_WAIT || state == VERIFY_SETTLE) && count == 8'(SETTLE - 1)) begin
            first_class <= current_class;
            steady      <= '1;
        end else if (state == MEASURE || state == VERIFY) begin
            for (int l = 0; l < 8; l++) begin
                if (current_class[l] != first_class[l])
                    steady[l] <= 1'b0;
            end
        end
    end

    // lane records, rotated through the judge while scanning. The centre scan turns
    // only the eye bounds, so the other fields stay in place.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            run_class   <= '0;
            run_start   <= '0;
            run_length  <= '0;
            run_bounded <= '0;
            best_start  <= '0;
            best_end    <= '0;
            best_length <= '0;
            best_low    <= '0;
            best_high   <= '0;
            best_valid  <= '0;
        end else if (scanning) begin
            run_class   <= {next_run_class, run_class[7:1]};
            run_start   <= {next_run_start, run_start[7:1]};
            run_length  <= {next_run_length, run_length[7:1]};
            run_bounded <= {next_run_bounded, run_bounded[7:1]};
            best_start  <= {next_best_start, best_start[7:1]};
            best_end    <= {next_best_end, best_end[7:1]};
            best_length <= {next_best_length, best_length[7:1]};
            best_low    <= {next_best_low, best_low[7:1]};
            best_high   <= {next_best_high, best_high[7:1]};
            best_valid  <= {next_best_valid, best_valid[7:1]};
        end else if (centring) begin
            best_start  <= {best_start[0], best_start[7:1]};
            best_end    <= {best_end[0], best_end[7:1]};
            best_low    <= {best_low[0], best_low[7:1]};
            best_high   <= {best_high[0], best_high[7:1]};
        end else if (state == IDLE && train_start) begin
            best_valid <= '0;
        end
    end

    // sequencer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            tap             <= '0;
            count           <= '0;
            position        <= '0;
            delay_loadn     <= 1'b1;
            delay_move      <= '0;
            delay_direction <= 1'b0;
            sweep_done      <= 1'b0;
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
                        count <= '0;
                        state <= MEASURE;
                    end
                end

                MEASURE: begin
                    count <= count + 1'b1;
                    if (count == 8'(DWELL - 1)) begin
                        count <= '0;
                        state <= JUDGE;
                    end
                end

                JUDGE: begin
                    position <= '0;
                    state    <= SCAN;
                end

                SCAN: begin
                    position <= position + 1'b1;
                    if (position == 3'd7) begin
                        if (sweep_done) begin
                            state <= CENTRE;
                        end else if (tap_last) begin
                            sweep_done <= 1'b1;
                        end else begin
                            state <= STEP_HIGH;
                        end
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

                CENTRE: begin
                    position <= position + 1'b1;
                    if (position == 3'd7)
                        state <= FINISH;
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
                    delay_move <= below_centre;
                    state      <= PARK_LOW;
                end

                PARK_LOW: begin
                    delay_move <= '0;
                    tap        <= tap_step;
                    count      <= '0;
                    if (tap_park_end)
                        state <= VERIFY_SETTLE;
                    else
                        state <= PARK_HIGH;
                end

                VERIFY_SETTLE: begin
                    count <= count + 1'b1;
                    if (count == 8'(SETTLE - 1)) begin
                        count <= '0;
                        state <= VERIFY;
                    end
                end

                VERIFY: begin
                    count <= count + 1'b1;
                    if (count == 8'(DWELL - 1))
                        state <= CHECK;
                end

                CHECK: state <= STORE;

                STORE: state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && (scanning != (state == SCAN) || centring != (state == CENTRE)))
            $error("capture_train: scan enables out of step with the state");
    end
`endif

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

    // bit_late takes every lane one bit older than its rotation, up to a whole slice
    // clock, so no lane wraps while the others do not
    for (genvar l = 0; l < 8; l++) begin : assembly
        logic [7:0] window;
        logic [2:0] age;
        logic [3:0] selected;

        assign window   = {lane_bits[4*l +: 4], previous_bits[4*l +: 4]};
        assign age      = 3'(lane_rotation[2*l +: 2]) + 3'(bit_late);
        assign selected = window[3'd4 - age +: 4];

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
