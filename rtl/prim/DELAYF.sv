`timescale 1ns / 1ps

module DELAYF #(
    parameter     DEL_MODE  = "USER_DEFINED",
    parameter int DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    // 25 ps a tap and 128 taps are assumed figures. DIRECTION 0 adds delay on
    // each MOVE rising edge, LOADN low returns to DEL_VALUE, and CFLAG is raised
    // at the end of the range in the current direction.
    localparam real TAP_DELAY = 0.025;
    localparam int  LAST_TAP  = 127;

    int taps = DEL_VALUE;

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps <= DEL_VALUE;
        else if (!DIRECTION && taps < LAST_TAP)
            taps <= taps + 1;
        else if (DIRECTION && taps > 0)
            taps <= taps - 1;
    end

    assign CFLAG = DIRECTION ? taps == 0 : taps == LAST_TAP;

    // Transport delay through a queue of pending edges, so pulses shorter than the
    // delay still pass. Verilator keeps only the last of several pending delayed
    // assignments, which would lose bits once the delay exceeds a bit period.
    localparam int QUEUE = 16;

    real  edge_time [QUEUE];
    logic edge_value [QUEUE];
    int   queue_head = 0;
    int   queue_tail = 0;

    initial Z = 1'b0;

    always @(A) begin
        edge_time[queue_tail % QUEUE]  = $realtime + taps * TAP_DELAY;
        edge_value[queue_tail % QUEUE] = A;
        queue_tail = queue_tail + 1;
    end

    always begin
        wait (queue_head != queue_tail);
        if (edge_time[queue_head % QUEUE] > $realtime)
            #(edge_time[queue_head % QUEUE] - $realtime);
        Z = edge_value[queue_head % QUEUE];
        queue_head = queue_head + 1;
    end

endmodule
