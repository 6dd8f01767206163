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

    // init together with enable starts a new signature that includes this data
    logic [31:0] start;

    assign start = init ? 32'hFFFF_FFFF : crc;

    always_ff @(posedge clk) begin
        if (rst)
            crc <= 32'hFFFF_FFFF;
        else if (enable)
            crc <= advance(start, data);
        else
            crc <= start;
    end

endmodule
