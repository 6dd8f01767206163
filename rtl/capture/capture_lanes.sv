module capture_lanes (
    input  logic        data_clock,
    input  logic [7:0]  data,

    input  logic        gearing_stop,
    input  logic        gearing_reset,

    input  logic        delay_loadn,
    input  logic [7:0]  delay_move,
    input  logic        delay_direction,
    output logic [7:0]  delay_limit,

    output logic        clk_slice,
    output logic [31:0] lane_bits
);

    // edge clock and divided slice clock
    logic edge_clock;

    ECLKSYNCB edge_sync (
        .ECLKI (data_clock),
        .STOP  (gearing_stop),
        .ECLKO (edge_clock)
    );

    // word alignment is done in the fabric, so ALIGNWD is unused
    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (edge_clock),
        .RST     (gearing_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_slice)
    );

    // lane l bits in time order at [4l +: 4], oldest first
    for (genvar l = 0; l < 8; l++) begin : lane
        logic delayed;

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) delay (
            .A         (data[l]),
            .LOADN     (delay_loadn),
            .MOVE      (delay_move[l]),
            .DIRECTION (delay_direction),
            .Z         (delayed),
            .CFLAG     (delay_limit[l])
        );

        IDDRX2F gearing (
            .D       (delayed),
            .SCLK    (clk_slice),
            .ECLK    (edge_clock),
            .RST     (1'b0),
            .ALIGNWD (1'b0),
            .Q0      (lane_bits[4*l]),
            .Q1      (lane_bits[4*l + 1]),
            .Q2      (lane_bits[4*l + 2]),
            .Q3      (lane_bits[4*l + 3])
        );
    end

endmodule
