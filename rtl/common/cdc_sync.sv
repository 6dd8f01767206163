module cdc_sync #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // the bits of a multi-bit d cross independently, so d must be a level
    // signal or Gray coded
    (* async_reg = "true", keep = "true" *) logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++)
            stage[i] <= stage[i-1];
    end

    assign q = stage[STAGES-1];

endmodule
