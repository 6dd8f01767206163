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

    logic flush;

    assign flush = rst || arm || disarm;

    // input register
    logic [BITS-1:0]     data_in;
    logic                valid_in;
    logic [63:LANE_BITS] clock_in;

    always_ff @(posedge clk) begin
        data_in  <= data;
        clock_in <= ts[63:LANE_BITS];
        valid_in <= !rst && valid;
    end

    // start schedule. The next start moves on by one period a clock, which
    // keeps up with the timestamp for periods of a clock or more. Shorter
    // periods always have a start waiting once the busy clock is over, so the
    // stage then just opens at the first valid sample after it.
    logic [63:0]          next_start;
    logic [63:0]          opened;
    logic                 opened_any;
    logic                 pending;
    logic                 dense;
    logic                 start_due;
    logic                 start_new;
    logic                 start_inside;
    logic                 closing_reg;
    logic                 free;
    logic                 starts_here;
    logic [LANE_BITS-1:0] start_lane;
    logic [LANE_BITS-1:0] first_lane;

    assign dense        = period != 32'd0 && period < 32'(LANES);
    assign free         = armed && !running && !closing_reg;
    assign start_due    = next_start[63:LANE_BITS] <= clock_in;
    assign start_new    = !opened_any || next_start > opened;
    assign starts_here  = free && valid_in && (pending || (start_due && start_new));
    assign start_lane   = pending || next_start[63:LANE_BITS] != clock_in ? '0 : next_start[LANE_BITS-1:0];
    assign first_lane   = starts_here ? start_lane : '0;
    assign start_inside = next_start[63:LANE_BITS] == clock_in && next_start[LANE_BITS-1:0] > start_lane;

    // window extent, at least the 32 bits that the preset below needs
    logic [31:0]          remaining;
    logic [31:0]          window_length;
    logic [LANE_BITS:0]   available;
    logic [31:0]          wanted;
    logic                 take;
    logic                 ends_here;
    logic [LANE_BITS:0]   end_count;
    logic                 spill;
    logic [LANE_BITS-1:0] shift;
    logic [LANE_BITS-1:0] start_shift;
    logic [LANE_BITS-1:0] window_shift;

    assign window_length = length < 32'd2 ? 32'd2 : length;
    assign available     = (LANE_BITS + 1)'(LANES) - {1'b0, first_lane};
    assign wanted        = starts_here ? window_length : remaining;
    assign take          = starts_here || (running && valid_in);
    assign ends_here     = take && wanted <= 32'(available);
    assign end_count     = ends_here ? (LANE_BITS + 1)'(wanted) : available;
    assign start_shift   = LANE_BITS'(0) - first_lane - window_length[LANE_BITS-1:0];
    assign window_shift  = starts_here ? start_shift : shift;

    always_ff @(posedge clk) begin
        if (rst || disarm) begin
            armed   <= 1'b0;
            running <= 1'b0;
            pending <= 1'b0;
            spill   <= 1'b0;
        end else if (arm) begin
            armed      <= 1'b1;
            running    <= 1'b0;
            pending    <= 1'b0;
            spill      <= 1'b0;
            opened_any <= 1'b0;
            next_start <= start;
        end else if (armed || running) begin
            if (take) begin
                running   <= !ends_here;
                remaining <= wanted - 32'(available);
                spill     <= starts_here && first_lane == LANE_BITS'(LANES - 1);
            end

            if (armed && start_due)
                next_start <= next_start + 64'(period);

            if (starts_here) begin
                armed      <= period != 32'd0;
                opened     <= {clock_in, first_lane};
                opened_any <= 1'b1;
                shift      <= start_shift;
                pending    <= dense || (start_due && start_inside);
            end else if (armed && start_due && start_new) begin
                pending <= 1'b1;
            end
        end
    end

    // lane mask and inversion of the window's first 32 bits. With the register
    // at zero, leading zero lanes leave it at zero, and inverting the first 32
    // message bits stands in for the all-ones preset.
    logic [BITS-1:0] masked;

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
            masked[WIDTH * lane +: WIDTH] = kept ? data_in[WIDTH * lane +: WIDTH] ^ invert : '0;
        end
    end

    logic [BITS-1:0]      masked_reg;
    logic                 take_reg;
    logic                 hold_reg;
    logic                 first_reg;
    logic                 closing_late;
    logic [LANE_BITS-1:0] shift_reg;

    always_ff @(posedge clk) begin
        masked_reg  <= masked;
        shift_reg   <= window_shift;
        take_reg    <= !flush && take;
        hold_reg    <= !flush && !take && running;
        first_reg   <= starts_here;
        closing_reg <= !flush && ends_here;
    end

    // the window is moved up so that its last sample sits in the top lane,
    // so the engine ends on it and no lanes have to be taken back out
    logic [BITS-1:0]   carry;
    logic [2*BITS-1:0] joined;
    logic [BITS-1:0]   message_reg;
    logic              take_late;
    logic              hold_late;

    assign joined = {masked_reg, first_reg ? BITS'(0) : carry};

    always_ff @(posedge clk) begin
        if (take_reg)
            carry <= masked_reg;
        message_reg  <= take_reg ? joined[WIDTH * (LANES - int'(shift_reg)) +: BITS] : BITS'(32'hFFFF_FFFF);
        take_late    <= !flush && take_reg;
        hold_late    <= !flush && hold_reg;
        closing_late <= !flush && closing_reg;
    end

    // outside a window every clock loads the preset and shifts in 32 ones,
    // which leaves the register at zero
    logic        engine_init;
    logic        engine_enable;
    logic [31:0] engine_crc;
    logic        finishing;

    assign engine_init   = !take_late && !hold_late;
    assign engine_enable = take_late || !hold_late;

    crc32_parallel #(.WIDTH(BITS)) engine (
        .clk    (clk),
        .rst    (rst),
        .init   (engine_init),
        .enable (engine_enable),
        .data   (message_reg),
        .crc    (engine_crc)
    );

    always_ff @(posedge clk) begin
        finishing <= !flush && closing_late;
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
