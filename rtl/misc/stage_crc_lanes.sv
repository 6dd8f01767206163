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
    localparam int SECOND_BITS = 32 - WIDTH;
    localparam int COUNT_BITS = 32 - LANE_BITS;

    // The unit registers the inputs once, and the second register here lets the
    // schedule flags be formed a clock ahead.
    logic [BITS-1:0]     data_early;
    logic [BITS-1:0]     data_in;
    logic                valid_early;
    logic                valid_in;
    logic [63:LANE_BITS] clock_early;
    logic [63:LANE_BITS] clock_in;

    assign data_early  = data;
    assign clock_early = ts[63:LANE_BITS];
    assign valid_early = valid;

    always_ff @(posedge clk) begin
        data_in  <= data_early;
        clock_in <= clock_early;
        valid_in <= !rst && valid_early;
    end

    // The clock after an arm only loads the schedule flags, and a disarm waits one
    // clock, so both act on the same samples as without the extra input register.
    logic settle;
    logic disarm_late;
    logic flush;

    always_ff @(posedge clk) begin
        settle      <= !rst && arm;
        disarm_late <= !rst && disarm;
    end

    assign flush = rst || arm || disarm_late;

    // Window length minus one, at least 1. It is registered once more before use, so
    // that the lane sums below can be formed a clock ahead from the same value.
    logic [31:0]           length_last;
    logic [COUNT_BITS-1:0] span;
    logic                  span_zero;
    logic                  span_one;
    logic [LANE_BITS-1:0]  last_lane;
    logic                  dense;
    logic                  single;

    always_ff @(posedge clk) begin
        length_last <= length < 32'd2 ? 32'd1 : length - 32'd1;
        span        <= length_last[31:LANE_BITS];
        span_zero   <= length_last[31:LANE_BITS] == '0;
        span_one    <= length_last[31:LANE_BITS] == COUNT_BITS'(1);
        last_lane   <= length_last[LANE_BITS-1:0];
        dense       <= period != 32'd0 && period < 32'(LANES);
        single      <= period == 32'd0;
    end

    // start schedule. The next start moves on by one period a clock, which keeps up
    // with the timestamp for periods of a clock or more. Shorter periods always have a
    // start waiting once the busy clock is over, so the stage then just opens at the
    // first valid sample after it. The flags compare against the clock one stage ahead.
    logic [63:0] next_start;
    logic [63:0] following;
    logic [63:0] opened;
    logic        opened_any;
    logic        advance;
    logic        due;
    logic        same;
    logic        start_new_late;
    logic        due_new;

    assign advance = armed && due;

    // Compares are written as the borrow of a subtraction, so that each maps to its own
    // carry chain. Yosys otherwise shares one subtractor between a pair of compares and
    // adds a zero detect behind it.
    function automatic logic at_most(input logic [63:0] low, input logic [63:0] high);
        /* verilator lint_off UNUSEDSIGNAL */
        logic [64:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        difference = {1'b0, high} - {1'b0, low};
        return !difference[64];
    endfunction

    // Each start the schedule can move to is compared on its own, and the flag is
    // picked after the compare. This keeps the select out of the carry chains.
    logic [63:0] start_following;
    logic [63:0] following_following;
    logic [63:0] held_following;
    logic        following_due;
    logic        held_due;
    logic        following_same;
    logic        held_same;
    logic        following_new;
    logic        held_new;

    assign start_following     = start + 64'(period);
    assign following_following = following + 64'(period);
    assign held_following      = next_start + 64'(period);
    assign following_due       = at_most(64'(following[63:LANE_BITS]), 64'(clock_early));
    assign held_due            = at_most(64'(next_start[63:LANE_BITS]), 64'(clock_early));
    assign following_same      = following_due && at_most(64'(clock_early), 64'(following[63:LANE_BITS]));
    assign held_same           = held_due && at_most(64'(clock_early), 64'(next_start[63:LANE_BITS]));
    assign following_new       = !at_most(following, opened);
    assign held_new            = !at_most(next_start, opened);

    always_ff @(posedge clk) begin
        if (arm) begin
            next_start <= start;
            following  <= start_following;
        end else if (advance) begin
            next_start <= following;
            following  <= following_following;
        end else begin
            following  <= held_following;
        end
        due            <= !arm && (advance ? following_due : held_due);
        same           <= !arm && (advance ? following_same : held_same);
        start_new_late <= arm || !opened_any || held_new;
        due_new        <= !arm && (advance ? following_due && (!opened_any || following_new) :
                                             held_due && (!opened_any || held_new));
    end

    // last lane of a window that opens in the start's own lane
    logic [LANE_BITS-1:0] start_lane_next;
    logic                 wraps_same;
    logic [LANE_BITS-1:0] end_lane_same;

    assign start_lane_next = arm ? start[LANE_BITS-1:0] :
                             advance ? following[LANE_BITS-1:0] : next_start[LANE_BITS-1:0];

    logic [LANES-1:0]     ahead_of_start;

    always_ff @(posedge clk) begin
        {wraps_same, end_lane_same} <= (LANE_BITS + 1)'(start_lane_next) +
                                       (LANE_BITS + 1)'(length_last[LANE_BITS-1:0]);
        for (int lane = 0; lane < LANES; lane++)
            ahead_of_start[lane] <= lane < int'(start_lane_next);
    end

    // A start that passes while the stage is busy is held as pending. Whether it came
    // after the last opening is known a clock later, so it is held as a candidate first.
    logic                 pending;
    logic                 candidate;
    logic                 pending_now;
    logic                 closing_reg;
    logic                 open_now;
    logic                 starts_here;
    logic [LANE_BITS-1:0] first_lane;
    logic                 wraps;
    logic [LANE_BITS-1:0] end_lane_open;

    assign pending_now = pending || (candidate && start_new_late);
    assign open_now    = armed && !closing_reg && (pending_now || due_new);
    assign starts_here = valid_in && !running && open_now;
    assign first_lane  = pending_now || !same ? '0 : next_start[LANE_BITS-1:0];
    assign wraps         = !pending_now && same && wraps_same;
    assign end_lane_open = pending_now || !same ? last_lane : end_lane_same;

    // window extent in clocks
    logic [COUNT_BITS-1:0] remaining;
    logic                  last_clock;
    logic                  take;
    logic                  ends_here;
    logic [LANE_BITS-1:0]  end_lane;

    assign take      = valid_in && (running || open_now);
    assign ends_here = starts_here ? span_zero && !wraps : running && valid_in && last_clock;

    always_ff @(posedge clk) begin
        if (rst || disarm_late) begin
            armed     <= 1'b0;
            running   <= 1'b0;
            pending   <= 1'b0;
            candidate <= 1'b0;
        end else if (arm) begin
            armed      <= 1'b0;
            running    <= 1'b0;
            pending    <= 1'b0;
            candidate  <= 1'b0;
            opened_any <= 1'b0;
        end else begin
            if (settle)
                armed <= 1'b1;

            if (take)
                running <= !ends_here;

            if (starts_here) begin
                armed      <= !single;
                opened_any <= 1'b1;
                pending    <= dense || (same && pending_now && next_start[LANE_BITS-1:0] != '0);
                candidate  <= 1'b0;
            end else begin
                pending   <= pending_now;
                candidate <= advance;
            end
        end
    end

    // The window extent only matters while a window is open. It is loaded on every
    // clock outside one, which includes the opening clock, so the opening decision
    // stays off its enables. A window that wraps holds the count for its first clock
    // instead of loading one more, which keeps the wrap off the count's load. The
    // opening sample is kept for the schedule compares.
    logic extra_clock;

    always_ff @(posedge clk) begin
        if (starts_here)
            opened <= {clock_in, first_lane};
        if (!running) begin
            remaining   <= span;
            extra_clock <= wraps;
            last_clock  <= wraps ? span_zero : span_one;
            end_lane    <= end_lane_open;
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

    // Lanes ahead of the window's first sample are cleared. The window is then moved
    // up so that its last sample sits in the top lane, so the engine ends on it and no
    // lanes have to be taken back out. The carry is cleared between windows, which
    // always have an idle clock between them.
    logic [BITS-1:0]      window_data;
    logic                 take_reg;
    logic                 hold_reg;
    logic                 open_reg;
    logic                 wraps_reg;
    logic                 closing_late;
    logic [LANE_BITS-1:0] end_reg;
    logic [LANE_BITS-1:0] head_reg;
    logic [LANE_BITS-1:0] head_lane;

    // The lanes are cleared behind their register, so the window's opening drives
    // eight flip-flops rather than every data bit.
    logic [BITS-1:0]  window_raw;
    logic [LANES-1:0] lane_clear;

    always_ff @(posedge clk) begin
        window_raw <= data_in;
        for (int lane = 0; lane < LANES; lane++)
            lane_clear[lane] <= starts_here && !pending_now && same && ahead_of_start[lane];
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++)
            window_data[WIDTH * lane +: WIDTH] = lane_clear[lane] ? '0 : window_raw[WIDTH * lane +: WIDTH];
    end

    always_ff @(posedge clk) begin
        end_reg      <= running ? end_lane : end_lane_open;
        head_reg     <= running ? head_lane : ~last_lane;
        open_reg     <= starts_here;
        wraps_reg    <= wraps;
        take_reg     <= !flush && take;
        hold_reg     <= !flush && !take && running;
        closing_reg  <= !flush && ends_here;
        closing_late <= !flush && closing_reg;
        if (!running)
            head_lane <= ~last_lane;
    end

    logic [BITS-WIDTH-1:0]   carry;
    logic [2*BITS-WIDTH-1:0] joined;
    logic [BITS+3*WIDTH-1:0] by_four;
    logic [BITS+WIDTH-1:0]   by_two;
    logic [BITS-1:0]         shifted;

    assign joined  = {window_data, carry};
    assign by_four = end_reg[2] ? joined[4 * WIDTH +: BITS + 3 * WIDTH] : joined[0 +: BITS + 3 * WIDTH];
    assign by_two  = end_reg[1] ? by_four[2 * WIDTH +: BITS + WIDTH] : by_four[0 +: BITS + WIDTH];
    assign shifted = end_reg[0] ? by_two[WIDTH +: BITS] : by_two[0 +: BITS];

    // After the move the first sample sits in lane head_reg, which depends on the
    // length only. Its clock, or the next one taken when the window wraps, inverts the
    // window's first 32 bits. With the register at zero the leading zero lanes leave
    // it at zero, and the inversion stands in for the all-ones preset.
    logic             head_wait;
    logic             head_now;
    logic             spill;
    logic [BITS-1:0]  inversion;

    assign head_now = take_reg && ((open_reg && !wraps_reg) || head_wait);

    always_ff @(posedge clk) begin
        if (flush) begin
            head_wait <= 1'b0;
            spill     <= 1'b0;
        end else begin
            if (open_reg)
                head_wait <= wraps_reg;
            else if (take_reg)
                head_wait <= 1'b0;
            if (take_reg)
                spill <= head_now && head_reg == LANE_BITS'(LANES - 1);
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [WIDTH-1:0] invert;
            invert = '0;
            if (head_now && lane == int'(head_reg))
                invert = '1;
            if ((head_now && lane == int'(head_reg) + 1) || (spill && take_reg && lane == 0))
                invert = WIDTH'({SECOND_BITS{1'b1}});
            inversion[WIDTH * lane +: WIDTH] = invert;
        end
    end

    logic [BITS-1:0] message_reg;
    logic            take_late;
    logic            hold_late;

    always_ff @(posedge clk) begin
        if (take_reg)
            carry <= window_data[BITS-1:WIDTH];
        else if (!hold_reg)
            carry <= '0;
        message_reg <= take_reg ? shifted ^ inversion : BITS'(32'hFFFF_FFFF);
        take_late   <= !flush && take_reg;
        hold_late   <= !flush && hold_reg;
    end

    // Outside a window every clock loads the preset and shifts in 32 ones, which
    // leaves the register at zero. The engine registers the data half of its tree, so
    // its register follows the message a clock later.
    logic        engine_init;
    logic        engine_enable;
    logic [31:0] engine_crc;
    logic        closing_final;
    logic        finishing;

    assign engine_init   = !take_late && !hold_late;
    assign engine_enable = take_late || !hold_late;

    crc32_parallel #(.WIDTH(BITS), .DATA_PARTS(LANES / 2)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (engine_init),
        .enable (engine_enable),
        .data   (message_reg),
        .crc    (engine_crc)
    );

    always_ff @(posedge clk) begin
        closing_final <= !flush && closing_late;
        finishing     <= !flush && closing_final;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else if (arm) begin
            windows <= '0;
        end else if (finishing) begin
            result  <= ~engine_crc;
            windows <= windows + 16'd1;
        end
    end

endmodule
