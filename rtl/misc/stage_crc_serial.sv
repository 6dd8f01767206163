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

    // first index at or after the start timestamp, ceil(start / R), found by
    // shifting one bit a clock after each arm or window start
    logic [63:0] next_start;
    logic [63:0] shifted;
    logic        sticky;
    logic [3:0]  shifts_left;
    logic        dividing;
    logic [63:0] start_index;

    // window
    logic        starts_here;
    logic        ends_here;
    logic [31:0] remaining;
    logic [31:0] window_length;

    assign window_length = length == 32'd0 ? 32'd1 : length;
    assign starts_here   = armed && !dividing && !running && valid_in && index_in >= start_index;
    assign ends_here     = valid_in && ((starts_here && window_length == 32'd1) || (running && remaining == 32'd1));

    always_ff @(posedge clk) begin
        if (rst || disarm) begin
            armed    <= 1'b0;
            running  <= 1'b0;
            dividing <= 1'b0;
        end else if (arm) begin
            armed       <= 1'b1;
            running     <= 1'b0;
            dividing    <= 1'b1;
            next_start  <= start;
            shifted     <= start;
            sticky      <= 1'b0;
            shifts_left <= ratio_log2;
        end else begin
            if (dividing) begin
                if (shifts_left == 4'd0) begin
                    dividing    <= 1'b0;
                    start_index <= shifted + 64'(sticky);
                end else begin
                    shifts_left <= shifts_left - 4'd1;
                    shifted     <= shifted >> 1;
                    sticky      <= sticky || shifted[0];
                end
            end

            // a start that falls inside a window moves on to the next period
            if (starts_here || (armed && running && !dividing && valid_in && index_in >= start_index)) begin
                armed       <= period != 32'd0;
                next_start  <= next_start + 64'(period);
                shifted     <= next_start + 64'(period);
                sticky      <= 1'b0;
                shifts_left <= ratio_log2;
                dividing    <= period != 32'd0;
            end

            if (starts_here) begin
                running   <= !ends_here;
                remaining <= window_length - 32'd1;
            end else if (running && valid_in) begin
                running   <= !ends_here;
                remaining <= remaining - 32'd1;
            end
        end
    end

    // engine
    logic [31:0] engine_crc;
    logic        take;
    logic        closing;

    assign take = starts_here || (running && valid_in);

    crc32_parallel #(.WIDTH(WIDTH)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (starts_here),
        .enable (take),
        .data   (data_in),
        .crc    (engine_crc)
    );

    always_ff @(posedge clk) begin
        closing <= !rst && ends_here;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else if (closing) begin
            result  <= ~engine_crc;
            windows <= windows + 16'd1;
        end else if (arm) begin
            windows <= '0;
        end
    end

endmodule
