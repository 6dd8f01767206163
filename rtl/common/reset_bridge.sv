module reset_bridge (
    input  logic clk,
    input  logic arst,
    output logic rst
);

    (* async_reg = "true", keep = "true" *) logic [1:0] stage;

    always_ff @(posedge clk or posedge arst) begin
        if (arst)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    assign rst = stage[1];

endmodule
