module cdc_pulse (
    input  logic src_clk,
    input  logic src_rst,
    input  logic pulse_in,
    input  logic dst_clk,
    input  logic dst_rst,
    output logic pulse_out
);

    logic src_local_rst;
    logic dst_local_rst;

    // either reset clears both toggles, so no phantom pulse after a one-sided reset
    reset_bridge src_reset (.clk(src_clk), .arst(src_rst | dst_rst), .rst(src_local_rst));
    reset_bridge dst_reset (.clk(dst_clk), .arst(src_rst | dst_rst), .rst(dst_local_rst));

    // source toggle
    logic src_toggle;

    always_ff @(posedge src_clk or posedge src_local_rst) begin
        if (src_local_rst)
            src_toggle <= 1'b0;
        else if (pulse_in)
            src_toggle <= ~src_toggle;
    end

    // destination edge detect
    (* async_reg = "true", keep = "true" *) logic [1:0] dst_stage;
    logic dst_last;

    always_ff @(posedge dst_clk or posedge dst_local_rst) begin
        if (dst_local_rst) begin
            dst_stage <= 2'b00;
            dst_last  <= 1'b0;
        end else begin
            dst_stage <= {dst_stage[0], src_toggle};
            dst_last  <= dst_stage[1];
        end
    end

    // two source pulses closer than about three destination clocks cancel out
    assign pulse_out = dst_stage[1] ^ dst_last;

endmodule
