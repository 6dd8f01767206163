module async_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 9,
    parameter bit POP_REGISTER = 1'b0
) (
    input  logic                wr_clk,
    input  logic                wr_rst,
    input  logic                wr_en,
    input  logic [WIDTH-1:0]    wr_data,
    output logic                wr_full,
    output logic [DEPTH_LOG2:0] wr_level,
    output logic                wr_both_out_of_reset,

    input  logic                rd_clk,
    input  logic                rd_rst,
    input  logic                rd_en,
    output logic [WIDTH-1:0]    rd_data,
    output logic                rd_empty,
    output logic [DEPTH_LOG2:0] rd_level,
    output logic                rd_both_out_of_reset
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] binary;
        binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    // A reset on either side is asserted on both at once, so both pointers clear
    // together and neither synchronizer sees a Gray jump. Each side then waits
    // for the other to leave reset before it accepts a transfer.
    logic wr_local_rst;
    logic rd_local_rst;

    reset_bridge wr_reset (.clk(wr_clk), .arst(wr_rst | rd_rst), .rst(wr_local_rst));
    reset_bridge rd_reset (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_local_rst));

    logic wr_peer_up;
    logic rd_peer_up;

    cdc_sync wr_peer_sync (.clk(wr_clk), .d(~rd_local_rst), .q(wr_peer_up));
    cdc_sync rd_peer_sync (.clk(rd_clk), .d(~wr_local_rst), .q(rd_peer_up));

    // The flags are registered next to their users, so the reset bridges, which may sit
    // far away, reach only reset pins. A flag clears with its side's reset and sets a
    // clock after the peer is seen up.
    always_ff @(posedge wr_clk or posedge wr_local_rst) begin
        if (wr_local_rst)
            wr_both_out_of_reset <= 1'b0;
        else
            wr_both_out_of_reset <= wr_peer_up;
    end

    always_ff @(posedge rd_clk or posedge rd_local_rst) begin
        if (rd_local_rst)
            rd_both_out_of_reset <= 1'b0;
        else
            rd_both_out_of_reset <= rd_peer_up;
    end

    // storage
    logic [WIDTH-1:0] memory [DEPTH];

    // pointers
    logic [DEPTH_LOG2:0] wr_binary;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] rd_binary;
    logic [DEPTH_LOG2:0] rd_gray;

    // write side, level registered from the next pointer so full never lags a
    // write. Both outcomes are computed ahead, so wr_en only drives multiplexers.
    logic [DEPTH_LOG2:0] wr_rd_gray;
    logic [DEPTH_LOG2:0] wr_rd_binary;
    logic [DEPTH_LOG2:0] wr_binary_step;
    logic                wr_accept;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (.clk(wr_clk), .d(rd_gray), .q(wr_rd_gray));

    assign wr_full        = !wr_both_out_of_reset || wr_level[DEPTH_LOG2];
    assign wr_accept      = wr_en && !wr_full;
    assign wr_binary_step = wr_binary + 1'b1;

    always_ff @(posedge wr_clk or posedge wr_local_rst) begin
        if (wr_local_rst) begin
            wr_binary    <= '0;
            wr_gray      <= '0;
            wr_rd_binary <= '0;
            wr_level     <= '0;
        end else begin
            wr_rd_binary <= from_gray(wr_rd_gray);
            if (wr_accept) begin
                wr_binary <= wr_binary_step;
                wr_gray   <= to_gray(wr_binary_step);
                wr_level  <= wr_binary_step - wr_rd_binary;
            end else begin
                wr_level  <= wr_binary - wr_rd_binary;
            end
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_accept)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // read side, level registered the same way
    logic [DEPTH_LOG2:0] rd_wr_gray;
    logic [DEPTH_LOG2:0] rd_wr_binary;
    logic [DEPTH_LOG2:0] rd_binary_step;
    logic                rd_accept;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (.clk(rd_clk), .d(wr_gray), .q(rd_wr_gray));

    assign rd_empty       = !rd_both_out_of_reset || rd_level == '0;
    assign rd_accept      = rd_en && !rd_empty;
    assign rd_binary_step = rd_binary + 1'b1;

    always_ff @(posedge rd_clk or posedge rd_local_rst) begin
        if (rd_local_rst) begin
            rd_binary    <= '0;
            rd_wr_binary <= '0;
            rd_level     <= '0;
        end else begin
            rd_wr_binary <= from_gray(rd_wr_gray);
            if (rd_accept) begin
                rd_binary <= rd_binary_step;
                rd_level  <= rd_wr_binary - rd_binary_step;
            end else begin
                rd_level  <= rd_wr_binary - rd_binary;
            end
        end
    end

    if (POP_REGISTER) begin : registered_pop
        // The accepted pop is registered here, beside the block RAM, and that register
        // alone drives the RAM enable. The RAM output, which comes late in the clock,
        // only feeds a register of its own, so data follows rd_en by three clocks
        // instead of one. The pointer seen by the write side moves with the RAM read, a
        // clock after the level, so a slot is never offered for writing before it has
        // been read.
        logic                  rd_fetch;
        logic [DEPTH_LOG2-1:0] rd_address;
        logic [WIDTH-1:0]      rd_word;

        always_ff @(posedge rd_clk or posedge rd_local_rst) begin
            if (rd_local_rst) begin
                rd_fetch   <= 1'b0;
                rd_address <= '0;
                rd_gray    <= '0;
            end else begin
                rd_fetch <= rd_accept;
                if (rd_accept)
                    rd_address <= rd_binary[DEPTH_LOG2-1:0];
                rd_gray <= to_gray(rd_binary);
            end
        end

        always_ff @(posedge rd_clk) begin
            if (rd_fetch)
                rd_word <= memory[rd_address];
            rd_data <= rd_word;
        end
    end else begin : direct_pop
        always_ff @(posedge rd_clk or posedge rd_local_rst) begin
            if (rd_local_rst)
                rd_gray <= '0;
            else if (rd_accept)
                rd_gray <= to_gray(rd_binary_step);
        end

        always_ff @(posedge rd_clk) begin
            if (rd_accept)
                rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
        end
    end

endmodule
