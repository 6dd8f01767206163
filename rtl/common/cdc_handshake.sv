module cdc_handshake #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_ready,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    // either reset clears both sides of the request/acknowledge pair together
    logic src_local_rst;
    logic dst_local_rst;

    reset_bridge src_reset (.clk(src_clk), .arst(src_rst | dst_rst), .rst(src_local_rst));
    reset_bridge dst_reset (.clk(dst_clk), .arst(src_rst | dst_rst), .rst(dst_local_rst));

    logic src_peer_up;
    logic dst_peer_up;

    cdc_sync src_peer_sync (.clk(src_clk), .d(~dst_local_rst), .q(src_peer_up));
    cdc_sync dst_peer_sync (.clk(dst_clk), .d(~src_local_rst), .q(dst_peer_up));

    // source side
    logic             request;
    logic             acknowledge;
    logic             src_acknowledge;
    logic             busy;
    logic [WIDTH-1:0] held_data;

    cdc_sync src_ack_sync (.clk(src_clk), .d(acknowledge), .q(src_acknowledge));

    always_ff @(posedge src_clk or posedge src_local_rst) begin
        if (src_local_rst) begin
            request   <= 1'b0;
            busy      <= 1'b0;
            held_data <= '0;
        end else if (!busy) begin
            if (src_valid && src_peer_up) begin
                request   <= 1'b1;
                busy      <= 1'b1;
                held_data <= src_data;
            end
        end else if (request) begin
            if (src_acknowledge)
                request <= 1'b0;
        end else if (!src_acknowledge) begin
            busy <= 1'b0;
        end
    end

    assign src_ready = !busy && src_peer_up && !src_local_rst;

    // destination side
    logic dst_request;

    cdc_sync dst_request_sync (.clk(dst_clk), .d(request), .q(dst_request));

    always_ff @(posedge dst_clk or posedge dst_local_rst) begin
        if (dst_local_rst) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= '0;
        end else begin
            dst_valid <= 1'b0;
            if (dst_request && !acknowledge && dst_peer_up) begin
                acknowledge <= 1'b1;
                dst_valid   <= 1'b1;
                dst_data    <= held_data;
            end else if (!dst_request) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
