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

    // toggles on the bridge clock
    // The DSP clock has the same nominal rate as the bridge clock, so a toggle on every
    // bridge clock would be sampled at its Nyquist rate and could look frozen. The one
    // watched in clk_dsp runs at an eighth of it (count bit 2). The count is cleared only at
    // power-up, because a stopped toggle reads as a lost clock.
    // The clear is released without a synchronizer, which costs at most a wrong first
    // count. This keeps the pin clock at three flops, so nextpnr leaves it off the global
    // network and the eight fabric-driving globals serve the other clocks.
    logic [2:0] pin_count;
    logic       toggle;
    logic       edge_toggle;

    always_ff @(posedge usb_pin_clk or posedge pin_reset) begin
        if (pin_reset)
            pin_count <= '0;
        else
            pin_count <= pin_count + 3'd1;
    end

    assign toggle = pin_count[2];

    // toggle on every bridge clock, watched in clk_usb only
    // clk_usb is the PLL copy of this clock, so each change is captured by the next clk_usb
    // edge. The path to the first synchronizer flop must stay within one clock.
    assign edge_toggle = pin_count[0];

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
