module capture_sync #(
    parameter int SYNC_WIDTH = 16
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            tick_in,
    output logic [1:0]      sync_pad,

    input  logic            sync_enable,
    input  logic [63:0]     clock_count,

    output logic            tick_pulse,
    output logic            tick_ahead,
    output logic            launch_ahead,
    output logic [63:0]     tick_count,
    output logic            launch_pulse,
    output logic [63:0]     launch_count,

    input  logic [3:0]      report,
    input  logic [4*16-1:0] report_position,

    input  logic [1:0]      delay_write,
    input  logic [6:0]      delay_value,
    input  logic [1:0]      calibrate,
    input  logic [4:0]      step,
    input  logic [3:0]      ticks,
    input  logic [3:0]      probe_request,

    output logic [2*7-1:0]  tap,
    output logic [1:0]      calibrating,
    output logic [1:0]      calibration_failed,
    output logic [1:0]      leave_next,
    output logic [3:0]      probe_done,
    output logic [3:0]      probe_slip
);

    // tick, used for reporting and SYNC only. The edge is registered a clock ahead as
    // well, so the slices can take it through a register of their own and load their
    // copies of the counts on the same clock as tick_count and launch_count.
    logic tick_level;
    logic tick_early;
    logic tick_edge;
    logic launch_edge;

    cdc_sync tick_sync (.clk(clk), .d(tick_in), .q(tick_early));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tick_level   <= 1'b0;
            tick_ahead   <= 1'b0;
            launch_ahead <= 1'b0;
            tick_edge    <= 1'b0;
            launch_edge  <= 1'b0;
            tick_pulse   <= 1'b0;
            tick_count   <= '0;
            launch_pulse <= 1'b0;
            launch_count <= '0;
        end else begin
            tick_level   <= tick_early;
            tick_ahead   <= tick_early && !tick_level;
            launch_ahead <= tick_early && !tick_level && sync_enable;
            tick_edge    <= tick_ahead;
            launch_edge  <= launch_ahead;
            tick_pulse   <= tick_edge;
            launch_pulse <= launch_edge;
            if (tick_edge)
                tick_count <= clock_count;
            if (launch_edge)
                launch_count <= clock_count;
        end
    end

    // SYNC pulse, held off the delay line while it moves
    logic [4:0] sync_timer;
    logic       sync_level;
    logic       sync_high;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_timer <= '0;
            sync_level <= 1'b0;
        end else if (launch_edge) begin
            sync_timer <= 5'(SYNC_WIDTH + 4);
            sync_level <= 1'b1;
        end else if (sync_timer != 5'd0) begin
            sync_timer <= sync_timer - 1'b1;
            if (sync_timer == 5'd5)
                sync_level <= 1'b0;
        end
    end

    assign sync_high = sync_level || sync_timer != 5'd0;

    // one SYNC per side, launched from an output register through the output delay
    for (genvar side = 0; side < 2; side++) begin : sides
        logic launch;
        logic delay_loadn;
        logic delay_move;
        logic delay_direction;

        capture_sync_side sequencer (
            .clk                (clk),
            .rst                (rst),
            .launch_pulse       (launch_pulse),
            .sync_high          (sync_high),
            .report             (report[2*side +: 2]),
            .report_position    (report_position[32*side +: 32]),
            .delay_write        (delay_write[side]),
            .delay_value        (delay_value),
            .calibrate          (calibrate[side]),
            .step               (step),
            .ticks              (ticks),
            .probe_request      (probe_request[2*side +: 2]),
            .delay_loadn        (delay_loadn),
            .delay_move         (delay_move),
            .delay_direction    (delay_direction),
            .tap                (tap[7*side +: 7]),
            .calibrating        (calibrating[side]),
            .calibration_failed (calibration_failed[side]),
            .leave_next         (leave_next[side]),
            .probe_done         (probe_done[2*side +: 2]),
            .probe_slip         (probe_slip[2*side +: 2])
        );

        ODDRX1F launch_register (
            .SCLK (clk),
            .RST  (1'b0),
            .D0   (sync_level),
            .D1   (sync_level),
            .Q    (launch)
        );

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) launch_delay (
            .A         (launch),
            .LOADN     (delay_loadn),
            .MOVE      (delay_move),
            .DIRECTION (delay_direction),
            .Z         (sync_pad[side]),
            .CFLAG     ()
        );
    end

endmodule
