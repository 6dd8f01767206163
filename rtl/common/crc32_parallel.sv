module crc32_parallel #(
    parameter int WIDTH = 32,
    parameter int DATA_PARTS = 0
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

    // data bits summed in each registered part
    localparam int PARTS = DATA_PARTS < 1 ? 1 : DATA_PARTS;
    localparam int PART_WIDTH = (WIDTH + PARTS - 1) / PARTS;

    function automatic logic [PARTS*WIDTH-1:0] part_masks();
        logic [PARTS*WIDTH-1:0] masks;
        masks = '0;
        for (int j = 0; j < WIDTH; j++)
            masks[(j / PART_WIDTH) * WIDTH + j] = 1'b1;
        return masks;
    endfunction

    localparam logic [32*32-1:0]       STATE_MASK = state_masks();
    localparam logic [32*WIDTH-1:0]    DATA_MASK  = data_masks();
    localparam logic [PARTS*WIDTH-1:0] PART_MASK  = part_masks();
    localparam logic [31:0]            INIT_NEXT  = advance(32'hFFFF_FFFF, '0);

    // next state for a running and a restarted signature
    logic [31:0]         state_part;
    logic [32*PARTS-1:0] data_parts;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            state_part[k] = ^(crc & STATE_MASK[k*32 +: 32]);
            for (int part = 0; part < PARTS; part++)
                data_parts[32*part + k] = ^(data & DATA_MASK[k*WIDTH +: WIDTH] & PART_MASK[part*WIDTH +: WIDTH]);
        end
    end

    // With DATA_PARTS set, the data part is registered in that many slices of the data
    // word, together with init and enable, and joins the state part a clock later. The
    // signature is the same, one clock late, and the data tree is no longer in series
    // with the state feedback.
    logic [32*PARTS-1:0] part_terms;
    logic [31:0]         data_term;
    logic                init_term;
    logic                enable_term;

    if (DATA_PARTS > 0) begin : data_stage
        always_ff @(posedge clk) begin
            part_terms  <= data_parts;
            init_term   <= !rst && init;
            enable_term <= !rst && enable;
        end
    end else begin : data_direct
        assign part_terms  = data_parts;
        assign init_term   = init;
        assign enable_term = enable;
    end

    always_comb begin
        data_term = '0;
        for (int part = 0; part < PARTS; part++)
            data_term = data_term ^ part_terms[32*part +: 32];
    end

    // init together with enable starts a new signature that includes this data
    always_ff @(posedge clk) begin
        if (rst)
            crc <= 32'hFFFF_FFFF;
        else if (enable_term)
            crc <= (init_term ? INIT_NEXT : state_part) ^ data_term;
        else if (init_term)
            crc <= 32'hFFFF_FFFF;
    end

endmodule
