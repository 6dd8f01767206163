module acq_directory #(
    parameter int ADDRESS_BITS = 11
) (
    input  logic                    clk_a,
    input  logic                    write_a,
    input  logic [ADDRESS_BITS-1:0] address_a,
    input  logic [31:0]             wdata_a,
    output logic [31:0]             rdata_a,

    input  logic                    clk_b,
    input  logic [ADDRESS_BITS-1:0] address_b,
    output logic [31:0]             rdata_b
);

    logic [31:0] memory [1 << ADDRESS_BITS];

    always_ff @(posedge clk_a) begin
        if (write_a)
            memory[address_a] <= wdata_a;
        rdata_a <= memory[address_a];
    end

    // Port B reads in clk_mem. The reader only reads an entry after its close token
    // has passed through the write fifo, long after the entry was written.
    always_ff @(posedge clk_b)
        rdata_b <= memory[address_b];

endmodule
