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
    output logic                   running,
    output logic                   overrun
);

    localparam int BITS = LANES * WIDTH;
    localparam int LANE_BITS = $clog2(LANES);
    localparam int SECOND_BITS = 32 - WIDTH;
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // input register
    logic [BITS-1:0] data_in;
    logic            valid_in;
    logic [63:LANE_BITS] ts_in;

    always_ff @(posedge clk) begin
        data_in  <= data;
        ts_in    <= ts[63:LANE_BITS];
        valid_in <= !rst && valid;
    end

    // window control. A window shorter than two samples is run over two, so
    // that it holds the 32 bits that the start rule below needs.
    logic [63:0]          next_start;
    logic [31:0]          remaining;
    logic [31:0]          window_length;
    logic                 starts_here;
    logic [LANE_BITS-1:0] first_lane;
    logic [LANE_BITS:0]   available;
    logic [31:0]          wanted;
    logic                 ends_here;
    logic [LANE_BITS:0]   end_count;
    logic                 spill;
    logic                 closing_reg;

    assign window_length = length < 32'd2 ? 32'd2 : length;
    // the engine needs one clock between windows to return to zero, so a start
    // that falls inside a window, in its last clock or in the clock after it
    // moves on to the next period
    assign starts_here   = armed && !running && !closing_reg && valid_in
                        && ts_in >= next_start[63:LANE_BITS];
    assign first_lane    = starts_here && ts_in == next_start[63:LANE_BITS] ? next_start[LANE_BITS-1:0] : '0;
    assign available     = (LANE_BITS + 1)'(LANES) - {1'b0, first_lane};
    assign wanted        = starts_here ? window_length : remaining;
    assign ends_here     = (starts_here || (running && valid_in)) && wanted <= 32'(available);
    assign end_count     = ends_here ? (LANE_BITS + 1)'(wanted) : available;

    always_ff @(posedge clk) begin
        if (rst || disarm) begin
            armed   <= 1'b0;
            running <= 1'b0;
            spill   <= 1'b0;
        end else if (arm) begin
            armed      <= 1'b1;
            running    <= 1'b0;
            spill      <= 1'b0;
            next_start <= start;
        end else begin
            if (starts_here || (running && valid_in)) begin
                running   <= !ends_here;
                remaining <= wanted - 32'(available);
                spill     <= starts_here && first_lane == LANE_BITS'(LANES - 1);
            end
            if (starts_here) begin
                next_start <= next_start + 64'(period);
                armed      <= period != 32'd0;
            end else if (armed && (running || closing_reg) && ts_in >= next_start[63:LANE_BITS]) begin
                next_start <= next_start + 64'(period);
            end
        end
    end

    // lane mask and inversion of the window's first 32 bits. With the register
    // at zero, leading zero lanes leave it at zero, and inverting the first 32
    // message bits stands in for the all-ones preset.
    logic [BITS-1:0] message;
    logic            take;
    logic            closing;
    logic [LANE_BITS:0] tail_lanes;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic kept;
            logic [WIDTH-1:0] invert;
            kept   = lane >= int'(first_lane) && lane < int'(first_lane) + int'(end_count);
            invert = '0;
            if (starts_here && lane == int'(first_lane))
                invert = '1;
            if ((starts_here && lane == int'(first_lane) + 1) || (spill && !starts_here && lane == 0))
                invert = WIDTH'({SECOND_BITS{1'b1}});
            message[WIDTH * lane +: WIDTH] = kept ? data_in[WIDTH * lane +: WIDTH] ^ invert : '0;
        end
    end

    logic [BITS-1:0]    message_reg;
    logic               take_reg;
    logic [LANE_BITS:0] tail_reg;

    assign take       = starts_here || (running && valid_in);
    assign closing    = ends_here;
    assign tail_lanes = (LANE_BITS + 1)'(LANES) - (LANE_BITS + 1)'(first_lane) - end_count;

    always_ff @(posedge clk) begin
        message_reg <= take ? message : BITS'(32'hFFFF_FFFF);
        take_reg    <= !rst && take;
        closing_reg <= !rst && closing;
        tail_reg    <= tail_lanes;
    end

    // outside a window every clock loads the preset and shifts in 32 ones,
    // which leaves the register at zero
    logic            engine_init;
    logic            engine_enable;
    logic [31:0]     engine_crc;
    logic            open_reg;

    always_ff @(posedge clk)
        open_reg <= !rst && !arm && !disarm && (take ? !closing : open_reg && !closing_reg);

    assign engine_init   = !take_reg && !open_reg;
    assign engine_enable = take_reg || !open_reg;

    crc32_parallel #(.WIDTH(BITS)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (engine_init),
        .enable (engine_enable),
        .data   (message_reg),
        .crc    (engine_crc)
    );

    // the zero lanes after the window's last sample are taken back out, one
    // lane a clock, by running the register backwards over zero bits
    function automatic logic [31:0] unwind_lane(input logic [31:0] state);
        for (int step = 0; step < WIDTH; step++)
            state = state[31] ? ((state ^ POLYNOMIAL) << 1) | 32'd1 : state << 1;
        return state;
    endfunction

    logic               finishing;
    logic [LANE_BITS:0] tail_reg_late;
    logic               unwinding;
    logic [LANE_BITS:0] unwind_lanes;
    logic [31:0]        unwind_crc;

    always_ff @(posedge clk) begin
        finishing     <= !rst && closing_reg;
        tail_reg_late <= tail_reg;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            unwinding <= 1'b0;
            overrun   <= 1'b0;
            windows   <= '0;
            result    <= '0;
        end else begin
            if (finishing) begin
                if (unwinding)
                    overrun <= 1'b1;
                unwinding    <= 1'b1;
                unwind_crc   <= engine_crc;
                unwind_lanes <= tail_reg_late;
            end else if (unwinding) begin
                if (unwind_lanes == '0) begin
                    unwinding <= 1'b0;
                    result    <= ~unwind_crc;
                    windows   <= windows + 16'd1;
                end else begin
                    unwind_crc   <= unwind_lane(unwind_crc);
                    unwind_lanes <= unwind_lanes - 1'b1;
                end
            end
            if (arm) begin
                overrun <= 1'b0;
                windows <= '0;
            end
        end
    end

endmodule
