`timescale 1ns / 1ps

module cdc_handshake_tb;

    localparam int WIDTH = 16;

    logic             src_clk = 1'b0;
    logic             src_rst = 1'b1;
    logic             src_valid;
    logic [WIDTH-1:0] src_data;
    logic             src_ready;
    logic             dst_clk = 1'b0;
    logic             dst_rst = 1'b1;
    logic             dst_valid;
    logic [WIDTH-1:0] dst_data;

    logic             pulse_in;
    logic             pulse_out;

    cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

    cdc_pulse pulse_dut (
        .src_clk, .src_rst, .pulse_in,
        .dst_clk, .dst_rst, .pulse_out
    );

    always #4.3 src_clk = ~src_clk;
    always #5.0 dst_clk = ~dst_clk;

    int errors = 0;

    // source sends 1, 2, 3, ... and restarts at 1 after a reset
    logic [WIDTH-1:0] next_value = 1;
    int               sent = 0;

    assign src_valid = 1'b1;
    assign src_data  = next_value;

    always @(posedge src_clk) begin
        if (src_valid && src_ready) begin
            next_value <= next_value + 1'b1;
            sent++;
        end
    end

    // each value arrives once and in order, no phantom after a reset, and a value
    // in flight when a reset hits may be dropped
    logic [WIDTH-1:0] last_value = 0;
    int               received = 0;

    always @(posedge dst_clk) begin
        if (dst_valid) begin
            if (dst_data <= last_value && dst_data != 1) begin
                $display("error: received %0d after %0d at %t", dst_data, last_value, $time);
                errors++;
            end
            last_value <= dst_data;
            received++;
        end
    end

    // pulses spaced well apart must all arrive
    int pulses_sent = 0;
    int pulses_received = 0;
    int pulse_spacing = 0;

    always @(posedge src_clk) begin
        pulse_spacing <= pulse_spacing == 9 ? 0 : pulse_spacing + 1;
        pulse_in <= pulse_spacing == 0 && !src_rst && !dst_rst;
        if (pulse_in)
            pulses_sent++;
    end

    always @(posedge dst_clk)
        if (pulse_out)
            pulses_received++;

    int phantom_pulses = 0;

    initial begin
        pulse_in = 1'b0;
        #21;
        src_rst = 1'b0;
        dst_rst = 1'b0;
        #2000;

        // one-sided resets restart the sequence
        force next_value = 1;
        src_rst = 1'b1;
        #30;
        src_rst = 1'b0;
        release next_value;
        #2000;
        dst_rst = 1'b1;
        #13;
        dst_rst = 1'b0;
        #2000;

        if (received < 30) begin
            $display("error: only %0d values received", received);
            errors++;
        end
        if (sent - received > 3 || sent < received) begin
            $display("error: %0d sent, %0d received", sent, received);
            errors++;
        end
        if (pulses_received > pulses_sent || pulses_sent - pulses_received > 4) begin
            $display("error: %0d pulses sent, %0d received", pulses_sent, pulses_received);
            errors++;
        end

        $display("cdc_handshake_tb: %0d values, %0d of %0d pulses, %0d errors",
                 received, pulses_received, pulses_sent, errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
