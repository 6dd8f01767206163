module usb_clock_monitor #(
    parameter int TIMEOUT_CLOCKS = 100,
    parameter int RETURN_TOGGLES = 16
) (
    input  logic usb_pin_clk,
    input  logic pin_reset,
    input  logic clk,
    input  logic rst,
    input  logic bridge_stalled,
    output logic pin_edge,
    output logic clock_lost,
    output logic clock_loss
);

    // toggle at an eighth of the bridge clock
    // The DSP clock has the same nominal rate as the bridge clock, so a toggle on every
    // bridge clock would be sampled at its Nyquist rate and could look frozen. The
    // toggle is reset only at power-up, because a stopped toggle reads as a lost clock.
    logic       pin_rst;
    logic [1:0] divider;
    logic       toggle;

    reset_bridge pin_reset_bridge (.clk(usb_pin_clk), .arst(pin_reset), .rst(pin_rst));

    always_ff @(posedge usb_pin_clk or posedge pin_rst) begin
        if (pin_rst) begin
            divider <= '0;
            toggle  <= 1'b0;
        end else begin
            divider <= divider + 2'd1;
            if (divider == 2'd3)
                toggle <= ~toggle;
        end
    end

    // toggle on every bridge clock, watched in clk_usb only
    // clk_usb is the PLL copy of this clock, so each change is captured by the next clk_usb
    // edge. The path to the first synchronizer flop must stay within one clock.
    logic edge_toggle;

    always_ff @(posedge usb_pin_clk or posedge pin_rst) begin
        if (pin_rst)
            edge_toggle <= 1'b0;
        else
            edge_toggle <= ~edge_toggle;
    end

    assign pin_edge = edge_toggle;

    // activity seen in the dsp clock
    logic toggle_sync;
    logic toggle_last;
    logic activity;
    logic stalled_sync;

    cdc_sync toggle_synchronizer (.clk(clk), .d(toggle), .q(toggle_sync));
    cdc_sync stall_synchronizer (.clk(clk), .d(bridge_stalled), .q(stalled_sync));

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_sync;
    end

    assign activity = toggle_sync != toggle_last;

    // time-out and return
    // A dsp reset does not start a usb reset, so the monitor comes out of reset with the
    // clock taken as present and needs a full time-out to declare it lost.
    logic [7:0] idle_clocks;
    logic [4:0] toggles_seen;
    logic       timed_out;

    assign timed_out = idle_clocks == 8'(TIMEOUT_CLOCKS - 1);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            idle_clocks  <= '0;
            toggles_seen <= '0;
            clock_lost   <= 1'b0;
            clock_loss   <= 1'b0;
        end else begin
            clock_loss <= 1'b0;

            if (activity)
                idle_clocks <= '0;
            else if (!timed_out)
                idle_clocks <= idle_clocks + 8'd1;

            if ((timed_out && !activity) || stalled_sync) begin
                toggles_seen <= '0;
                clock_lost   <= 1'b1;
                clock_loss   <= !clock_lost;
            end else if (clock_lost && activity) begin
                if (toggles_seen == 5'(RETURN_TOGGLES - 1))
                    clock_lost <= 1'b0;
                else
                    toggles_seen <= toggles_seen + 5'd1;
            end
        end
    end

endmodule
