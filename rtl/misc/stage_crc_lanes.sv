module stage_crc_lanes #(
    parameter int LANES = 8,
    parameter int WIDTH = 16
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic [LANES*WIDTH-1:0] data,
    input  logic                   valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]            ts,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic                   arm,
    input  logic                   disarm,
    input  logic [63:0]            start,
    input  logic [31:0]            length,
    input  logic [31:0]            period,

    output logic [31:0]            result,
    output logic [15:0]            windows,
    output logic                   armed,
    output logic                   running
);

    localparam int BITS = LANES * WIDTH;
    localparam int LANE_BITS = $clog2(LANES);
    localparam int COUNT_BITS = 32 - LANE_BITS;
    localparam int PARTS = LANES / 2;
    localparam int PART_WIDTH = BITS / PARTS;
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // reflected crc-32 steps
    function automatic logic [31:0] feed(input logic [31:0] state, input logic [BITS-1:0] bits, input int count);
        logic [31:0] next;
        logic        feedback;
        next = state;
        for (int i = 0; i < count; i++) begin
            feedback = next[0] ^ bits[i];
            next     = next >> 1;
            if (feedback)
                next = next ^ POLYNOMIAL;
        end
        return next;
    endfunction

    function automatic logic [31:0] unfeed_zeros(input logic [31:0] state, input int count);
        logic [31:0] previous;
        logic        feedback;
        previous = state;
        for (int i = 0; i < count; i++) begin
            feedback = previous[31];
            if (feedback)
                previous = previous ^ POLYNOMIAL;
            previous = {previous[30:0], feedback};
        end
        return previous;
    endfunction

    function automatic logic [32*32-1:0] state_masks();
        logic [32*32-1:0] masks;
        logic [31:0]      column;
        for (int j = 0; j < 32; j++) begin
            column = feed(32'd1 << j, '0, BITS);
            for (int k = 0; k < 32; k++)
                masks[k*32 + j] = column[k];
        end
        return masks;
    endfunction

    function automatic logic [32*32-1:0] undo_masks();
        logic [32*32-1:0] masks;
        logic [31:0]      column;
        for (int j = 0; j < 32; j++) begin
            column = unfeed_zeros(32'd1 << j, WIDTH);
            for (int k = 0; k < 32; k++)
                masks[k*32 + j] = column[k];
        end
        return masks;
    endfunction

    function automatic logic [32*BITS-1:0] data_masks();
        logic [32*BITS-1:0] masks;
        logic [BITS-1:0]    unit;
        logic [31:0]        column;
        for (int j = 0; j < BITS; j++) begin
            unit    = '0;
            unit[j] = 1'b1;
            column  = feed(32'd0, unit, BITS);
            for (int k = 0; k < 32; k++)
                masks[k*BITS + j] = column[k];
        end
        return masks;
    endfunction

    // Register value after the opening clock's state part, for a window whose first
    // sample sits in lane s. The cleared lanes ahead of it then carry the preset of
    // all ones up to lane s.
    function automatic logic [32*LANES-1:0] opening_values();
        logic [32*LANES-1:0] values;
        for (int lane = 0; lane < LANES; lane++)
            values[32*lane +: 32] = feed(32'hFFFF_FFFF, '0, (LANES - lane) * WIDTH);
        return values;
    endfunction

    localparam logic [32*32-1:0]    STATE_MASK = state_masks();
    localparam logic [32*32-1:0]    UNDO_MASK  = undo_masks();
    localparam logic [32*BITS-1:0]  DATA_MASK  = data_masks();
    localparam logic [32*LANES-1:0] OPENING    = opening_values();

    // Settings, taken at the arm. The next start steps a clock after the opening, from a
    // register beside it, because the opening decision reaches far across the die. The
    // start compare is not read again before the window and its rest of 7 clocks are over.
    logic [63:0]           next_start;
    logic [31:0]           step;
    logic [31:0]           length_less;
    logic                  opening;
    logic                  opened;

    always_ff @(posedge clk) begin
        opened <= opening;
        if (arm) begin
            next_start  <= start;
            step        <= period;
            length_less <= length == 32'd0 ? 32'd0 : length - 32'd1;
        end else if (opened) begin
            next_start <= next_start + 64'(step);
        end
    end

    logic [COUNT_BITS-1:0] span;
    logic [LANE_BITS-1:0]  last_offset;
    logic                  span_zero;
    logic                  span_one;
    logic                  single;

    always_ff @(posedge clk) begin
        span        <= length_less[31:LANE_BITS];
        last_offset <= length_less[LANE_BITS-1:0];
        span_zero   <= length_less[31:LANE_BITS] == '0;
        span_one    <= length_less[31:LANE_BITS] == COUNT_BITS'(1);
        single      <= step == 32'd0;
    end

    // Start compare, a clock ahead of the decision. The lanes to clear in the opening
    // clock are decoded here too, for a start in this clock and for one in an earlier
    // clock, so that the decision only picks between them. The last lane is taken from
    // length_less, because a window can open in the second clock after an arm, before
    // last_offset holds the new length.
    logic [LANE_BITS-1:0] end_offset;
    logic [BITS-1:0]      data_in;
    logic                 valid_in;
    logic                 due;
    logic                 same;
    logic [LANE_BITS-1:0] start_lane;
    logic [LANE_BITS-1:0] end_same;
    logic                 wraps_same;
    logic [LANES-1:0]     ahead_same;
    logic [LANES-1:0]     after_same;
    logic [LANES-1:0]     after_whole;

    assign end_offset = length_less[LANE_BITS-1:0];

    always_ff @(posedge clk) begin
        data_in    <= data;
        valid_in   <= !rst && valid;
        due        <= {1'b0, ts[63:LANE_BITS]} >= {1'b0, next_start[63:LANE_BITS]};
        same       <= ts[63:LANE_BITS] == next_start[63:LANE_BITS];
        start_lane <= next_start[LANE_BITS-1:0];
        {wraps_same, end_same} <= (LANE_BITS + 1)'(next_start[LANE_BITS-1:0]) + (LANE_BITS + 1)'(end_offset);
        for (int lane = 0; lane < LANES; lane++) begin
            ahead_same[lane]  <= lane < int'(next_start[LANE_BITS-1:0]);
            after_same[lane]  <= lane > int'(LANE_BITS'(next_start[LANE_BITS-1:0] + end_offset));
            after_whole[lane] <= lane > int'(end_offset);
        end
    end

    // window decision
    logic                  settle;
    logic [2:0]            rest;
    logic                  take;
    logic                  ends_here;
    logic [LANE_BITS-1:0]  first_lane;
    logic [LANE_BITS-1:0]  end_lane_open;
    logic                  wraps;
    logic [LANES-1:0]      after_open;
    logic [COUNT_BITS-1:0] remaining;
    logic                  extra_clock;
    logic                  last_clock;
    logic [LANE_BITS-1:0]  end_lane_held;
    logic [LANES-1:0]      after_held;

    assign opening       = armed && valid_in && !running && rest == 3'd0 && due;
    assign first_lane    = same ? start_lane : '0;
    assign end_lane_open = same ? end_same : last_offset;
    assign wraps         = same && wraps_same;
    assign after_open    = same ? after_same : after_whole;
    assign take          = valid_in && (running || opening);
    assign ends_here     = opening ? span_zero && !wraps : running && valid_in && last_clock;

    always_ff @(posedge clk) begin
        settle <= !rst && arm;
        if (rst || arm || disarm) begin
            armed   <= 1'b0;
            running <= 1'b0;
            rest    <= 3'd0;
        end else begin
            if (settle)
                armed <= 1'b1;
            else if (opening && single)
                armed <= 1'b0;
            if (take)
                running <= !ends_here;
            if (take && ends_here)
                rest <= 3'd7;
            else if (rest != 3'd0)
                rest <= rest - 3'd1;
        end
    end

    // Clocks left in the window. A window whose lanes run past a clock boundary takes
    // one clock more than its length alone gives, which is held apart from the count.
    always_ff @(posedge clk) begin
        if (!running) begin
            remaining     <= span;
            extra_clock   <= wraps;
            last_clock    <= wraps ? span_zero : span_one;
            end_lane_held <= end_lane_open;
            after_held    <= after_open;
        end else if (valid_in) begin
            if (extra_clock) begin
                extra_clock <= 1'b0;
                last_clock  <= remaining == COUNT_BITS'(1);
            end else begin
                remaining  <= remaining - COUNT_BITS'(1);
                last_clock <= remaining == COUNT_BITS'(2);
            end
        end
    end

    // The lanes outside the window are cleared two clocks after the decision. The
    // decision terms are registered next to the decision, and the clear flags are formed
    // from them in one LUT level, because the message register is spread over much of the die.
    logic                 clear_ahead;
    logic                 clear_after;
    logic [LANES-1:0]     ahead_lanes;
    logic [LANES-1:0]     after_lanes;
    logic [BITS-1:0]      data_early;
    logic                 early_open;
    logic                 early_take;
    logic                 early_closing;
    logic [LANE_BITS-1:0] early_lane;
    logic [LANE_BITS-1:0] trailing_early;
    logic [LANE_BITS-1:0] trailing;

    always_ff @(posedge clk) begin
        clear_ahead   <= opening && same;
        clear_after   <= ends_here;
        ahead_lanes   <= ahead_same;
        after_lanes   <= running ? after_held : after_open;
        data_early    <= data_in;
        early_open    <= opening;
        early_lane    <= first_lane;
        early_take    <= !rst && !arm && !disarm && take;
        early_closing <= !rst && !arm && !disarm && take && ends_here;
        trailing_early <= ~(running ? end_lane_held : end_lane_open);
        if (early_closing)
            trailing <= trailing_early;
    end

    logic [BITS-1:0]      data_late;
    logic [LANES-1:0]     lane_clear;
    logic                 late_open;
    logic                 late_take;
    logic                 late_closing;
    logic [LANE_BITS-1:0] late_lane;

    always_ff @(posedge clk) begin
        data_late <= data_early;
        for (int lane = 0; lane < LANES; lane++)
            lane_clear[lane] <= (clear_ahead && ahead_lanes[lane]) || (clear_after && after_lanes[lane]);
        late_open    <= early_open;
        late_lane    <= early_lane;
        late_take    <= !rst && !arm && early_take;
        late_closing <= !rst && !arm && early_closing;
    end

    logic [BITS-1:0]      message;
    logic                 message_open;
    logic                 message_take;
    logic [LANE_BITS-1:0] message_lane;
    logic                 closing;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_clear[lane])
                message[WIDTH*lane +: WIDTH] <= '0;
            else
                message[WIDTH*lane +: WIDTH] <= data_late[WIDTH*lane +: WIDTH];
        end
        message_open <= late_open;
        message_lane <= late_lane;
        message_take <= !rst && !arm && late_take;
        closing      <= !rst && !arm && late_closing;
    end

    // The data part of the tree is registered in slices and joins the state part a
    // clock later, which keeps it out of the state feedback.
    logic [32*PARTS-1:0]  part_terms;
    logic                 engine_open;
    logic                 engine_take;
    logic [LANE_BITS-1:0] engine_lane;
    logic                 engine_closing;
    logic [31:0]          data_term;
    logic [31:0]          state_term;
    logic [31:0]          engine_next;
    logic [31:0]          engine_crc;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 32; k++)
            for (int part = 0; part < PARTS; part++)
                part_terms[32*part + k] <= ^(message[PART_WIDTH*part +: PART_WIDTH]
                                             & DATA_MASK[k*BITS + PART_WIDTH*part +: PART_WIDTH]);
        engine_open    <= message_open;
        engine_take    <= !rst && !arm && message_take;
        engine_lane    <= message_lane;
        engine_closing <= !rst && !arm && closing;
    end

    always_comb begin
        data_term = '0;
        for (int part = 0; part < PARTS; part++)
            data_term = data_term ^ part_terms[32*part +: 32];
        for (int k = 0; k < 32; k++)
            state_term[k] = ^(engine_crc & STATE_MASK[k*32 +: 32]);
        engine_next = (engine_open ? OPENING[32*engine_lane +: 32] : state_term) ^ data_term;
    end

    always_ff @(posedge clk) begin
        if (engine_take)
            engine_crc <= engine_next;
    end

    // The lanes after the window's last sample were fed in as zeros. They are taken
    // back out one lane a clock before the result is kept, which takes up to seven
    // clocks and is why a stage waits eight clocks before it opens the next window.
    // The closing value is taken from the engine's next value, in the clock that writes
    // it, which wins back the clock of the registered clear decision for RESULT.
    logic [31:0]          undo;
    logic [LANE_BITS-1:0] undo_left;
    logic                 undoing;
    logic [31:0]          undo_step;

    always_comb begin
        for (int k = 0; k < 32; k++)
            undo_step[k] = ^(undo & UNDO_MASK[k*32 +: 32]);
    end

    always_ff @(posedge clk) begin
        if (engine_closing) begin
            undo      <= engine_next;
            undo_left <= trailing;
        end else if (undo_left != '0) begin
            undo      <= undo_step;
            undo_left <= undo_left - LANE_BITS'(1);
        end

        if (rst || arm) begin
            undoing <= 1'b0;
        end else if (engine_closing) begin
            undoing <= 1'b1;
        end else if (undo_left == '0) begin
            undoing <= 1'b0;
        end

        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else if (arm) begin
            windows <= '0;
        end else if (undoing && undo_left == '0) begin
            result  <= ~undo;
            windows <= windows + 16'd1;
        end
    end

`ifndef SYNTHESIS
    // no window may open on the start compare of the clock before the next start steps
    always_ff @(posedge clk) begin
        if (!rst && opened && opening)
            $error("stage_crc_lanes: window opened on a start that had not stepped yet");
    end
`endif

endmodule
