// fabric stand-ins for the I/O cells of the capture unit, read in place of the
// vendor cells by the out-of-context run only, because nextpnr places DELAYF,
// IDDRX2F and ODDRX1F only next to a top-level pin

module ECLKSYNCB (
    input  logic ECLKI,
    input  logic STOP,
    output logic ECLKO
);
    assign ECLKO = ECLKI;
endmodule

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  logic CLKI,
    input  logic RST,
    input  logic ALIGNWD,
    output logic CDIVX
);
    assign CDIVX = CLKI;
endmodule

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);
    assign Z     = A ^ (MOVE & LOADN);
    assign CFLAG = DIRECTION;
endmodule

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q3,
    output logic Q2,
    output logic Q1,
    output logic Q0
);
    always_ff @(posedge SCLK)
        {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D};
endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);
    always_ff @(posedge SCLK)
        Q <= RST ? 1'b0 : D0 ^ D1;
endmodule
