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

    // R changes only at a cascade flush. Samples in the 16 clocks from a change are not
    // taken, because words of the old ratio still leave the acquisition unit in the
    // first few clocks, and the new segment gives its first output after more than 30.
    logic [3:0] ratio_last;
    logic       ratio_changed;
    logic [3:0] ratio_hold;
    logic       change_early;
    logic       change;

    assign ratio_changed = ratio_log2 != ratio_last;

    always_ff @(posedge clk) begin
        ratio_last   <= ratio_log2;
        change_early <= !rst && ratio_changed;
        change       <= change_early;
        if (rst)
            ratio_hold <= '0;
        else if (ratio_changed)
            ratio_hold <= 4'd15;
        else if (ratio_hold != '0)
            ratio_hold <= ratio_hold - 4'd1;
    end

    // sample timestamp j*R
    logic [WIDTH-1:0] data_in;
    logic             valid_in;
    logic [63:0]      reach;

    always_ff @(posedge clk) begin
        data_in  <= data;
        valid_in <= !rst && valid && !ratio_changed && ratio_hold == '0;
        reach    <= index << ratio_log2;
    end

    // Settings are taken at the arm. The schedule keeps the next start and the one
    // after it, so that a window can open on the sample right after the last one.
    logic [63:0] next_start;
    logic [63:0] following;
    logic [31:0] step;
    logic [31:0] length_less;
    logic        length_one;
    logic        length_two;
    logic        single;
    logic        settle;
    logic        opening;

    always_ff @(posedge clk) begin
        if (arm) begin
            next_start  <= start;
            step        <= period;
            length_less <= length == 32'd0 ? 32'd0 : length - 32'd1;
            length_one  <= length < 32'd2;
            length_two  <= length == 32'd2;
        end else if (opening) begin
            next_start <= following;
        end
        if (settle || opening)
            following <= (settle ? next_start : following) + 64'(step);
        single <= step == 32'd0;
    end

    // start compares, a clock ahead of the decision
    logic [WIDTH-1:0] sample;
    logic             sample_valid;
    logic             next_due;
    logic             following_due;
    logic             opened_last;

    always_ff @(posedge clk) begin
        sample        <= data_in;
        sample_valid  <= !rst && valid_in;
        next_due      <= reach >= next_start;
        following_due <= reach >= following;
    end

    // window
    logic        take;
    logic        ends_here;
    logic        last;
    logic [31:0] remaining;

    assign opening   = armed && sample_valid && !running && (opened_last ? following_due : next_due);
    assign take      = sample_valid && (running || opening);
    assign ends_here = opening ? length_one : running && sample_valid && last;

    always_ff @(posedge clk) begin
        settle <= !rst && arm;
        if (rst || arm || disarm) begin
            armed       <= 1'b0;
            running     <= 1'b0;
            opened_last <= 1'b0;
        end else if (change) begin
            running     <= 1'b0;
            opened_last <= 1'b0;
        end else begin
            if (settle)
                armed <= 1'b1;
            else if (opening && single)
                armed <= 1'b0;
            if (take)
                running <= !ends_here;
            opened_last <= opening;
        end
    end

    always_ff @(posedge clk) begin
        if (!running) begin
            remaining <= length_less;
            last      <= length_two;
        end else if (sample_valid) begin
            remaining <= remaining - 32'd1;
            last      <= remaining == 32'd2;
        end
    end

    // The engine registers its inputs, so the signature follows a clock later.
    logic [31:0] engine_crc;
    logic        closing;
    logic        closing_final;

    crc32_parallel #(.WIDTH(WIDTH), .DATA_PARTS(1)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (opening),
        .enable (take),
        .data   (sample),
        .crc    (engine_crc)
    );

    always_ff @(posedge clk) begin
        closing       <= !rst && !arm && !disarm && !change && take && ends_here;
        closing_final <= !rst && !arm && closing;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else if (arm) begin
            windows <= '0;
        end else if (closing_final) begin
            result  <= ~engine_crc;
            windows <= windows + 16'd1;
        end
    end

endmodule
