module dsp_halfband_mac #(
    parameter int N = 5
) (
    input  logic              clk,
    input  logic [N*17-1:0]   first,
    input  logic [N*17-1:0]   second,
    input  logic [16:0]       centre,
    input  logic [N*18-1:0]   coefficients,
    output logic signed [16:0] result
);

    localparam int TREE_WIDTH = 36 + $clog2(N + 2);

    // symmetric pre-add
    logic [N*18-1:0]    pair_sum;
    logic [N*18-1:0]    coefficient_reg;
    logic signed [16:0] centre_delay [4];

    always_ff @(posedge clk) begin
        for (int p = 0; p < N; p++)
            pair_sum[18*p +: 18] <= 18'($signed(first[17*p +: 17])) + 18'($signed(second[17*p +: 17]));
        coefficient_reg <= coefficients;
        centre_delay[0] <= centre;
        for (int i = 1; i < 4; i++)
            centre_delay[i] <= centre_delay[i-1];
    end

    // products
    logic [(N+2)*36-1:0] terms;

    for (genvar p = 0; p < N; p++) begin : taps
        dsp_multiplier multiplier (
            .clk     (clk),
            .a       (pair_sum[18*p +: 18]),
            .b       (coefficient_reg[18*p +: 18]),
            .product (terms[36*p +: 36])
        );
    end

    // centre tap 0.5 and the rounding half of rnd_18
    assign terms[36*N +: 36]     = {{2{centre_delay[3][16]}}, centre_delay[3], 17'd0};
    assign terms[36*(N+1) +: 36] = 36'd1 << 17;

    logic signed [TREE_WIDTH-1:0] sum;

    dsp_adder_tree #(.COUNT(N + 2), .WIDTH_IN(36), .WIDTH_OUT(TREE_WIDTH)) tree (
        .clk   (clk),
        .terms (terms),
        .sum   (sum)
    );

    // sat_17 of the rounded sum
    logic signed [TREE_WIDTH-19:0] shifted;

    assign shifted = sum[TREE_WIDTH-1:18];

    always_ff @(posedge clk) begin
        if (shifted > 65535)
            result <= 17'sd65535;
        else if (shifted < -65536)
            result <= -17'sd65536;
        else
            result <= shifted[16:0];
    end

endmodule
