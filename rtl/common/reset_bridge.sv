module reset_bridge #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic arst,
    output logic rst
);

    (* async_reg = "true", keep = "true" *) logic [STAGES-1:0] stage;

    always_ff @(posedge clk or posedge arst) begin
        if (arst)
            stage <= '1;
        else
            stage <= {stage[STAGES-2:0], 1'b0};
    end

    assign rst = stage[STAGES-1];

endmodule
