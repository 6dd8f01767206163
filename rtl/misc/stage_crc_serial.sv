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

    // sample timestamp j*R, with R taken at arm and at each window start
    logic [3:0]       ratio;
    logic [WIDTH-1:0] sample;
    logic             sample_valid;
    logic [63:0]      stamp;

    always_ff @(posedge clk) begin
        sample       <= data_in;
        stamp        <= index_in << ratio;
        sample_valid <= !rst && valid_in;
    end

    // start schedule. The next start moves on by one period a clock. A sample
    // a whole period after the window's first one always has a start before
    // it, which covers periods shorter than the sample spacing.
    logic [63:0] next_start;
    logic [63:0] frontier;
    logic [63:0] opened;
    logic [63:0] opened_end;
    logic        opened_any;
    logic        pending;
    logic        start_due;
    logic        start_new;
    logic        start_passed;
    logic        starts_here;

    assign start_due    = next_start <= (sample_valid ? stamp : frontier);
    assign start_new    = !opened_any || next_start > opened;
    assign start_passed = opened_any && period != 32'd0 && stamp >= opened_end;
    assign starts_here  = armed && !running && sample_valid && (pending || (start_due && start_new) || start_passed);

    // window
    logic        take;
    logic        ends_here;
    logic [31:0] remaining;
    logic [31:0] window_length;

    assign window_length = length == 32'd0 ? 32'd1 : length;
    assign take          = starts_here || (running && sample_valid);
    assign ends_here     = take && (starts_here ? window_length == 32'd1 : remaining == 32'd1);

    always_ff @(posedge clk) begin
        if (rst || disarm) begin
            armed   <= 1'b0;
            running <= 1'b0;
            pending <= 1'b0;
        end else if (arm) begin
            armed      <= 1'b1;
            running    <= 1'b0;
            pending    <= 1'b0;
            opened_any <= 1'b0;
            frontier   <= '0;
            next_start <= start;
            ratio      <= ratio_log2;
        end else if (armed || running) begin
            if (sample_valid)
                frontier <= stamp;

            if (take) begin
                running   <= !ends_here;
                remaining <= (starts_here ? window_length : remaining) - 32'd1;
            end

            if (armed && start_due)
                next_start <= next_start + 64'(period);

            if (starts_here) begin
                armed      <= period != 32'd0;
                opened     <= stamp;
                opened_end <= stamp + 64'(period);
                opened_any <= 1'b1;
                pending    <= 1'b0;
                ratio      <= ratio_log2;
            end else if (armed && start_due && start_new) begin
                pending <= 1'b1;
            end
        end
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

    always_ff @(posedge clk) begin
        closing <= !rst && !arm && !disarm && ends_here;
        if (rst) begin
            windows <= '0;
            result  <= '0;
        end else if (arm) begin
            windows <= '0;
        end else if (closing) begin
            result  <= ~engine_crc;
            windows <= windows + 16'd1;
        end
    end

endmodule
