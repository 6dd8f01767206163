module stage_crc_serial #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst,

    input  logic [WIDTH-1:0] data,
    input  logic             valid,
    input  logic [63:0]      index,
    input  logic [3:0]       ratio_log2,

    input  logic             arm,
    input  logic             disarm,
    input  logic [63:0]      start,
    input  logic [31:0]      length,
    input  logic [31:0]      period,

    output logic [31:0]      result,
    output logic [15:0]      windows,
    output logic             armed,
    output logic             running
);

    // registered in the unit
    logic [WIDTH-1:0] data_in;
    logic             valid_in;
    logic [63:0]      index_in;

    assign data_in  = data;
    assign index_in = index;
    assign valid_in = valid;

    // Sample timestamp j*R, a clock ahead of the window decision. Through clocks
    // without a sample it holds the last one, which is what the schedule compares
    // against there, and an arm clears it.
    logic [3:0]       ratio;
    logic [WIDTH-1:0] data_early;
    logic             valid_early;
    logic [63:0]      reach_early;
    logic [63:0]      reach_due;

    always_ff @(posedge clk) begin
        data_early  <= data_in;
        valid_early <= !rst && valid_in;
    end

    // a second copy for the due compares, to share out the load
    (* keep *) always_ff @(posedge clk) begin
        if (valid_in) begin
            reach_early <= index_in << ratio;
            reach_due   <= index_in << ratio;
        end else if (arm) begin
            reach_early <= '0;
            reach_due   <= '0;
        end
    end

    logic [WIDTH-1:0] sample;
    logic             sample_valid;
    logic [63:0]      reach;
    logic [63:0]      reach_end;

    always_ff @(posedge clk) begin
        sample       <= data_early;
        sample_valid <= !rst && valid_early;
        reach        <= reach_early;
        reach_end    <= reach_early + 64'(period);
    end

    // The decision stage runs a clock behind the timestamp, so an arm and a disarm
    // act there a clock late and meet the same samples as at the input. R is taken
    // at the arm itself, where the timestamps are formed.
    logic arm_late;
    logic disarm_late;
    logic clear;

    always_ff @(posedge clk) begin
        arm_late    <= !rst && arm;
        disarm_late <= !rst && disarm;
    end

    assign clear = rst || disarm_late || arm_late;

    // window length minus one, at least 1 sample
    logic [31:0] length_less;
    logic        length_one;
    logic        length_two;
    logic        single;

    always_ff @(posedge clk) begin
        length_less <= length < 32'd2 ? 32'd0 : length - 32'd1;
        length_one  <= length < 32'd2;
        length_two  <= length == 32'd2;
        single      <= period == 32'd0;
    end

    // Start schedule. The next start moves on by one period a clock. A sample a whole
    // period after the window's first one always has a start before it, which covers
    // periods shorter than the sample spacing. The flags are formed from the timestamp
    // a clock ahead, once for each start the schedule may move to, and picked when the
    // schedule moves. Those that depend on the window's first sample are also formed
    // for a window opened on this clock and picked on the next.
    logic [63:0] next_start;
    logic [63:0] following;
    logic [63:0] start_end;
    logic [63:0] following_end;
    logic [63:0] opened;
    logic [63:0] opened_end;
    logic        opened_any;
    logic        opened_last;
    logic        advance;
    logic        due;
    logic        new_held;
    logic        new_opening;
    logic        start_new;
    logic        pending;
    logic        starts_here;

    assign advance       = armed && due;
    assign start_end     = start + 64'(period);
    assign following_end = following + 64'(period);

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

    // each start the schedule can move to, against the sample timestamps
    logic start_due;
    logic following_due;
    logic held_due;
    logic following_new;
    logic held_new;
    logic following_opening;
    logic held_opening;
    logic periodic;
    logic passed_held_next;
    logic passed_opening_next;
    logic due_next;
    logic new_held_next;
    logic new_opening_next;

    assign start_due           = at_most(start, reach_due);
    assign following_due       = at_most(following, reach_due);
    assign held_due            = at_most(next_start, reach_due);
    assign following_new       = !opened_any || !at_most(following, opened);
    assign held_new            = !opened_any || !at_most(next_start, opened);
    assign following_opening   = !at_most(following, reach);
    assign held_opening        = !at_most(next_start, reach);
    assign periodic            = period != 32'd0;
    assign passed_held_next    = !arm_late && opened_any && at_most(opened_end, reach_early);
    assign passed_opening_next = at_most(reach_end, reach_early);

    assign due_next         = arm_late ? start_due : advance ? following_due : held_due;
    assign new_held_next    = arm_late || (advance ? following_new : held_new);
    assign new_opening_next = advance ? following_opening : held_opening;

    // The opening condition is also kept for either choice of reference, each formed
    // straight from the compares. The choice after an arm is always the held one, so
    // open_opening leaves the arm out. The due and passed terms are registered apart
    // and joined behind their flip-flops, to keep the OR off the compare chains.
    logic open_held;
    logic open_opening;
    logic passed_held;
    logic passed_opening;
    logic open_held_next;
    logic open_opening_next;

    assign open_held_next    = arm_late ? start_due :
                               advance ? following_due && following_new : held_due && held_new;
    assign open_opening_next = advance ? following_due && following_opening : held_due && held_opening;

    always_ff @(posedge clk) begin
        if (arm_late) begin
            next_start <= start;
            following  <= start_end;
        end else if (advance) begin
            next_start <= following;
            following  <= following_end;
        end

        due          <= due_next;
        new_held     <= new_held_next;
        new_opening  <= new_opening_next;
        open_held      <= open_held_next;
        open_opening   <= open_opening_next;
        passed_held    <= periodic && passed_held_next;
        passed_opening <= periodic && passed_opening_next;
        opened_last  <= !clear && starts_here;
    end

    logic open_now;

    assign start_new   = opened_last ? new_opening : new_held;
    assign open_now    = armed && (pending || (opened_last ? open_opening || passed_opening :
                                                             open_held || passed_held));
    assign starts_here = sample_valid && !running && open_now;

    // window
    logic        take;
    logic        ends_here;
    logic        last;
    logic [31:0] remaining;

    assign take      = sample_valid && (running || open_now);
    assign ends_here = starts_here ? length_one : running && sample_valid && last;

    always_ff @(posedge clk) begin
        if (rst || disarm_late) begin
            armed   <= 1'b0;
            running <= 1'b0;
            pending <= 1'b0;
        end else if (arm_late) begin
            armed      <= 1'b1;
            running    <= 1'b0;
            pending    <= 1'b0;
            opened_any <= 1'b0;
        end else begin
            if (take)
                running <= !ends_here;

            if (starts_here) begin
                armed      <= !single;
                opened_any <= 1'b1;
                pending    <= 1'b0;
            end else if (advance && start_new) begin
                pending <= 1'b1;
            end
        end

        if (arm || starts_here)
            ratio <= ratio_log2;
    end

    // The count only matters while a window is open. It is loaded on every clock
    // outside one, which includes the opening clock, so the opening decision stays off
    // its enables. The opening sample is kept for the schedule compares.
    always_ff @(posedge clk) begin
        if (!running) begin
            remaining <= length_less;
            last      <= length_two;
        end else if (sample_valid) begin
            remaining <= remaining - 32'd1;
            last      <= remaining == 32'd2;
        end
        if (starts_here) begin
            opened     <= reach;
            opened_end <= reach_end;
        end
    end

    // The engine registers its inputs, so the opening decision drives a few flip-flops
    // here rather than the whole signature register, and the signature follows a clock
    // later.
    logic [31:0] engine_crc;
    logic        closing;
    logic        closing_final;
    logic        closing_counted;

    crc32_parallel #(.WIDTH(WIDTH), .DATA_PARTS(1)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (starts_here),
        .enable (take),
        .data   (sample),
        .crc    (engine_crc)
    );

    // The count clears on the arm itself, as at the other stages, which is a clock
    // ahead of the decision stage. A result due in the clock of the arm still lands,
    // and one closed in the clock before it lands without being counted.
    always_ff @(posedge clk) begin
        closing         <= !clear && !arm && ends_here;
        closing_final   <= !rst && closing;
        closing_counted <= !rst && closing && !arm;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else begin
            if (closing_final)
                result <= ~engine_crc;
            if (arm)
                windows <= '0;
            else if (closing_counted)
                windows <= windows + 16'd1;
        end
    end

endmodule
