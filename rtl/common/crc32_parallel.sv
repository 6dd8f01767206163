module crc32_parallel #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             init,
    input  logic             enable,
    input  logic [WIDTH-1:0] data,
    output logic [31:0]      crc
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // reflected crc-32, data[0] first
    function automatic logic [31:0] advance(input logic [31:0] state, input logic [WIDTH-1:0] bits);
        logic [31:0] next;
        logic        feedback;
        next = state;
        for (int i = 0; i < WIDTH; i++) begin
            feedback = next[0] ^ bits[i];
            next     = next >> 1;
            if (feedback)
                next = next ^ POLYNOMIAL;
        end
        return next;
    endfunction

    // the update is linear, so each next-state bit is the parity of a fixed set of state
    // and data bits; written as masked reductions it maps to a balanced xor tree instead of
    // the WIDTH-deep chain of the bit-serial loop
    function automatic logic [32*32-1:0] state_masks();
        logic [32*32-1:0] masks;
        logic [31:0]      column;
        masks = '0;
        for (int j = 0; j < 32; j++) begin
            column = advance(32'd1 << j, '0);
            for (int k = 0; k < 32; k++)
                masks[k*32 + j] = column[k];
        end
        return masks;
    endfunction

    function automatic logic [32*WIDTH-1:0] data_masks();
        logic [32*WIDTH-1:0] masks;
        logic [WIDTH-1:0]    unit;
        logic [31:0]         column;
        masks = '0;
        for (int j = 0; j < WIDTH; j++) begin
            unit = '0;
            unit[j] = 1'b1;
            column = advance(32'd0, unit);
            for (int k = 0; k < 32; k++)
                masks[k*WIDTH + j] = column[k];
        end
        return masks;
    endfunction

    localparam logic [32*32-1:0]    STATE_MASK = state_masks();
    localparam logic [32*WIDTH-1:0] DATA_MASK  = data_masks();
    localparam logic [31:0]         INIT_NEXT  = advance(32'hFFFF_FFFF, '0);

    // next state for a running and a restarted signature
    logic [31:0] state_part;
    logic [31:0] data_part;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            state_part[k] = ^(crc & STATE_MASK[k*32 +: 32]);
            data_part[k]  = ^(data & DATA_MASK[k*WIDTH +: WIDTH]);
        end
    end

    // init together with enable starts a new signature that includes this data
    always_ff @(posedge clk) begin
        if (rst)
            crc <= 32'hFFFF_FFFF;
        else if (enable)
            crc <= (init ? INIT_NEXT : state_part) ^ data_part;
        else if (init)
            crc <= 32'hFFFF_FFFF;
    end

endmodule
