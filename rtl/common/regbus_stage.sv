module regbus_stage #(
    parameter int PORTS = 1
) (
    input  logic                clk,
    input  logic                rst,

    input  logic [PORTS-1:0]    fabric_sel,
    input  logic                fabric_we,
    input  logic [15:0]         fabric_addr,
    input  logic [31:0]         fabric_wdata,
    output logic [PORTS-1:0]    fabric_ack,
    output logic [32*PORTS-1:0] fabric_rdata,
    output logic [PORTS-1:0]    fabric_err,

    output logic [PORTS-1:0]    rb_sel,
    output logic                rb_we,
    output logic [15:0]         rb_addr,
    output logic [31:0]         rb_wdata,
    input  logic [PORTS-1:0]    rb_ack,
    input  logic [32*PORTS-1:0] rb_rdata,
    input  logic [PORTS-1:0]    rb_err
);

    // Every instance sees the same request fields, so the registers are kept to stop
    // synthesis from merging the copies back into one that spans the die.

    // toward the unit
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_sel   <= '0;
            rb_we    <= 1'b0;
            rb_addr  <= '0;
            rb_wdata <= '0;
        end else begin
            rb_sel   <= fabric_sel;
            rb_we    <= fabric_we;
            rb_addr  <= fabric_addr;
            rb_wdata <= fabric_wdata;
        end
    end

    // back to the fabric
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fabric_ack   <= '0;
            fabric_rdata <= '0;
            fabric_err   <= '0;
        end else begin
            fabric_ack   <= rb_ack;
            fabric_rdata <= rb_rdata;
            fabric_err   <= rb_err;
        end
    end

endmodule
