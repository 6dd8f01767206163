module capture_sync #(
    parameter int SYNC_WIDTH    = 16,
    parameter int CHECK_PERIOD  = 128,
    parameter int CHECK_GUARD   = 80,
    parameter int TICK_SLACK    = 8
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            tick_in,
    output logic [1:0]      sync_pad,

    input  logic            sync_enable,
    input  logic            check_enable,
    input  logic [15:0]     align_delay,
    input  logic [63:0]     clock_count,

    output logic            tick_pulse,
    output logic            tick_ahead,
    output logic            launch_ahead,
    output logic            launch_tick_ahead,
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
    logic tick_rise;
    logic tick_edge;
    logic launch_edge;
    logic launch_next;
    logic tick_launch_next;

    cdc_sync tick_sync (.clk(clk), .d(tick_in), .q(tick_early));

    assign tick_rise = tick_early && !tick_level;

    // check launches. While D is valid a launch also follows CHECK_PERIOD clocks after
    // the last one, so a marker slip is seen within microseconds whatever the tick
    // period. Launches stay D + CHECK_GUARD clocks apart, so each marker has passed its
    // check before the next launch moves the readers' target. Check launches pause
    // when the next tick is due within that spacing, and a tick that still comes too
    // close to a check launch is launched once the spacing has passed.
    logic [16:0] spacing;
    logic [16:0] check_span;
    logic [16:0] since_launch;
    logic [17:0] near_span;
    logic [23:0] since_tick;
    logic [23:0] until_tick;
    logic        spacing_passed;
    logic        check_passed;
    logic        tick_near;
    logic        tick_waiting;
    logic        checking;

    assign tick_launch_next = (tick_rise || tick_waiting) && sync_enable
                              && (!checking || (spacing_passed && !launch_ahead));
    assign launch_next      = tick_launch_next
                              || (checking && sync_enable && check_passed && !tick_near && !launch_ahead
                                  && !tick_rise && !tick_waiting);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            spacing        <= '0;
            check_span     <= '0;
            since_launch   <= '0;
            near_span      <= '0;
            since_tick     <= '0;
            until_tick     <= '0;
            spacing_passed <= 1'b0;
            check_passed   <= 1'b0;
            tick_near      <= 1'b0;
            tick_waiting   <= 1'b0;
            checking       <= 1'b0;
        end else begin
            spacing    <= 17'(align_delay) + 17'(CHECK_GUARD);
            check_span <= spacing > 17'(CHECK_PERIOD) ? spacing : 17'(CHECK_PERIOD);
            checking   <= check_enable;

            if (launch_next)
                since_launch <= '0;
            else if (since_launch != '1)
                since_launch <= since_launch + 1'b1;
            spacing_passed <= since_launch >= spacing;
            check_passed   <= since_launch >= check_span;

            // the tick period is taken as the last interval between tick edges. The
            // count saturates at 168 ms, and a longer period only lets a check launch
            // come close to a tick, which then waits for the spacing.
            if (tick_rise) begin
                since_tick <= 24'd1;
                until_tick <= since_tick;
            end else begin
                if (since_tick != '1)
                    since_tick <= since_tick + 1'b1;
                if (until_tick != '0)
                    until_tick <= until_tick - 1'b1;
            end
            near_span <= 18'(spacing) + 18'(TICK_SLACK);
            tick_near <= until_tick != '0 && until_tick <= 24'(near_span);

            if (tick_launch_next || !sync_enable)
                tick_waiting <= 1'b0;
            else if (tick_rise)
                tick_waiting <= 1'b1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tick_level        <= 1'b0;
            tick_ahead        <= 1'b0;
            launch_ahead      <= 1'b0;
            launch_tick_ahead <= 1'b0;
            tick_edge         <= 1'b0;
            launch_edge       <= 1'b0;
            tick_pulse        <= 1'b0;
            tick_count        <= '0;
            launch_pulse      <= 1'b0;
            launch_count      <= '0;
        end else begin
            tick_level        <= tick_early;
            tick_ahead        <= tick_rise;
            launch_ahead      <= launch_next;
            launch_tick_ahead <= tick_launch_next;
            tick_edge         <= tick_ahead;
            launch_edge       <= launch_ahead;
            tick_pulse        <= tick_edge;
            launch_pulse      <= launch_edge;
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
