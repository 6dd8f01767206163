module dsp_adder_tree #(
    parameter int COUNT     = 8,
    parameter int WIDTH_IN  = 36,
    parameter int WIDTH_OUT = 39
) (
    input  logic                        clk,
    input  logic [COUNT*WIDTH_IN-1:0]   terms,
    output logic signed [WIDTH_OUT-1:0] sum
);

    localparam int LEVELS = $clog2(COUNT);
    localparam int SPAN   = 1 << LEVELS;

    logic [SPAN*WIDTH_IN-1:0]    padded;
    logic signed [WIDTH_OUT-1:0] leaf [SPAN];
    logic signed [WIDTH_OUT-1:0] node [SPAN-1];

    assign padded = (SPAN*WIDTH_IN)'(terms);

    always_comb
        for (int i = 0; i < SPAN; i++)
            leaf[i] = WIDTH_OUT'($signed(padded[i*WIDTH_IN +: WIDTH_IN]));

    // level k occupies node[SPAN - (SPAN >> (k-1)) +: SPAN >> k], one register per level
    for (genvar i = 0; i < SPAN / 2; i++) begin : first_level
        always_ff @(posedge clk)
            node[i] <= leaf[2*i] + leaf[2*i + 1];
    end

    for (genvar level = 2; level <= LEVELS; level++) begin : levels
        localparam int BELOW = SPAN - (SPAN >> (level - 2));
        localparam int HERE  = SPAN - (SPAN >> (level - 1));

        for (genvar i = 0; i < (SPAN >> level); i++) begin : adders
            always_ff @(posedge clk)
                node[HERE + i] <= node[BELOW + 2*i] + node[BELOW + 2*i + 1];
        end
    end

    assign sum = node[SPAN - 2];

endmodule
