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

    // input register
    logic [WIDTH-1:0] data_in;
    logic             valid_in;
    logic [63:0]      index_in;

    always_ff @(posedge clk) begin
        data_in  <= data;
        index_in <= index;
        valid_in <= !rst && valid;
    end

    // Sample timestamp j*R, a clock ahead of the window decision. Through clocks
    // without a sample it holds the last one, which is what the schedule compares
    // against there, and an arm clears it.
    logic [3:0]       ratio;
    logic [WIDTH-1:0] data_early;
    logic             valid_early;
    logic [63:0]      reach_early;

    always_ff @(posedge clk) begin
        data_early  <= data_in;
        valid_early <= !rst && valid_in;
        if (valid_in)
            reach_early <= index_in << ratio;
        else if (arm)
            reach_early <= '0;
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
    logic        passed_held;
    logic        passed_opening;
    logic        start_new;
    logic        start_passed;
    logic        pending;
    logic        starts_here;

    assign advance       = armed && due;
    assign start_end     = start + 64'(period);
    assign following_end = following + 64'(period);

    always_ff @(posedge clk) begin
        if (arm_late) begin
            next_start <= start;
            following  <= start_end;
            due        <= start <= reach_early;
        end else if (advance) begin
            next_start <= following;
            following  <= following_end;
            due        <= following <= reach_early;
        end else begin
            due        <= next_start <= reach_early;
        end

        if (advance) begin
            new_held    <= !opened_any || following > opened;
            new_opening <= following > reach;
        end else begin
            new_held    <= !opened_any || next_start > opened;
            new_opening <= next_start > reach;
        end
        if (arm_late)
            new_held <= 1'b1;

        passed_held    <= !arm_late && opened_any && reach_early >= opened_end;
        passed_opening <= reach_early >= reach_end;
        opened_last    <= !clear && starts_here;
    end

    assign start_new    = opened_last ? new_opening : new_held;
    assign start_passed = !single && (opened_last ? passed_opening : passed_held);
    assign starts_here  = armed && !running && sample_valid && (pending || (due && start_new) || start_passed);

    // window
    logic        take;
    logic        ends_here;
    logic        last;
    logic [31:0] remaining;

    assign take      = starts_here || (running && sample_valid);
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
            if (take) begin
                running   <= !ends_here;
                remaining <= starts_here ? length_less : remaining - 32'd1;
                last      <= starts_here ? length_two : remaining == 32'd2;
            end

            if (starts_here) begin
                armed      <= !single;
                opened     <= reach;
                opened_end <= reach_end;
                opened_any <= 1'b1;
                pending    <= 1'b0;
            end else if (advance && start_new) begin
                pending <= 1'b1;
            end
        end

        if (arm || starts_here)
            ratio <= ratio_log2;
    end

    // engine
    logic [31:0] engine_crc;
    logic        closing;

    crc32_parallel #(.WIDTH(WIDTH)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (starts_here),
        .enable (take),
        .data   (sample),
        .crc    (engine_crc)
    );

    // The count clears on the arm itself, as at the other stages, which is a clock
    // ahead of the decision stage. A result due in the clock of the arm still lands.
    always_ff @(posedge clk) begin
        closing <= !clear && !arm && ends_here;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else begin
            if (closing)
                result <= ~engine_crc;
            if (arm)
                windows <= '0;
            else if (closing)
                windows <= windows + 16'd1;
        end
    end

endmodule
