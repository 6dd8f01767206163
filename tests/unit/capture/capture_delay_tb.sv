`timescale 1ns / 1ps

module capture_delay_tb;

    localparam logic [15:0] TRAIN_A = 16'hB38F;
    localparam logic [15:0] TRAIN_B = 16'h4C70;
    localparam real         TICK_PERIOD = 12000.0;
    localparam real         SAMPLE_PHASE = 0.3;
    localparam int          CONVERTER_LATENCY = 7;
    localparam int          ATTEMPTS = 12;

    logic clk_dsp = 1'b0;
    logic rst_dsp = 1'b1;

    always #5 clk_dsp = ~clk_dsp;

    // converters, SYNC taken well clear of every sampling edge
    logic [3:0]  adc_dclk = '0;
    logic [31:0] adc_data = '0;
    logic [1:0]  adc_sync;
    logic        tick_in = 1'b0;
    bit          training_mode = 1'b1;
    real         sync_edge [4] = '{-1.0, -1.0, -1.0, -1.0};

    for (genvar side = 0; side < 2; side++) begin : sync_path
        always @(posedge adc_sync[side]) begin
            sync_edge[2*side]     = $realtime + 2.6;
            sync_edge[2*side + 1] = $realtime + 2.6;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : converter
        longint      k = 0;
        logic [15:0] word;
        real         sample_time;

        initial begin
            #(SAMPLE_PHASE + 1.25 * s + 5.0 * CONVERTER_LATENCY);
            forever begin
                sample_time = 5.0 * k + 1.25 * s + SAMPLE_PHASE;
                if (training_mode) begin
                    word = k % 2 == 0 ? TRAIN_A : TRAIN_B;
                end else begin
                    word = {2'b00, 14'((4 * k + s) % 16384)};
                    if (sync_edge[s] >= 0.0 && sample_time >= sync_edge[s]) begin
                        word[15]    = 1'b1;
                        sync_edge[s] = -1.0;
                    end
                end
                for (int l = 0; l < 8; l++)
                    adc_data[8*s + l] = word[2*l + 1];
                #1.25;
                adc_dclk[s] = 1'b1;
                #1.25;
                for (int l = 0; l < 8; l++)
                    adc_data[8*s + l] = word[2*l];
                #1.25;
                adc_dclk[s] = 1'b0;
                #1.25;
                k++;
            end
        end
    end

    initial begin
        forever begin
            #(TICK_PERIOD - 100.0);
            tick_in = 1'b1;
            #100.0;
            tick_in = 1'b0;
        end
    end

    // device under test
    logic [3:0]      rb_sel = '0;
    logic            rb_we = 1'b0;
    logic [15:0]     rb_addr = '0;
    logic [31:0]     rb_wdata = '0;
    logic [3:0]      rb_ack;
    logic [4*32-1:0] rb_rdata;
    logic [3:0]      rb_err;

    capture #(
        .TRAIN_DWELL (16)
    ) dut (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp),
        .adc_dclk            (adc_dclk),
        .adc_data            (adc_data),
        .tick_in             (tick_in),
        .adc_sync            (adc_sync),
        .ts_preset           (52'd0),
        .slice_reset_request (4'h0),
        .rb_sel              (rb_sel),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack),
        .rb_rdata            (rb_rdata),
        .rb_err              (rb_err),
        .cap_word            (),
        .cap_valid           (),
        .cap_ts              (),
        .fault               (),
        .fault_slices        (),
        .realign             (),
        .good_ts             (),
        .slice_hold          (),
        .slice_aligned       (),
        .clock_count         (),
        .tick_pulse          (),
        .launch_count        (),
        .launch_marker_ts    (),
        .launch_marker_count (),
        .launch_marker_valid (),
        .clk_slice           (),
        .rst_slice           ()
    );

    int errors = 0;

    task automatic bus(input bit write, input int slice, input logic [7:0] offset, input logic [31:0] data,
                       output logic [31:0] result);
        @(negedge clk_dsp);
        rb_sel        = '0;
        rb_sel[slice] = 1'b1;
        rb_we         = write;
        rb_addr       = {8'd0, offset};
        rb_wdata      = data;
        @(negedge clk_dsp);
        rb_sel = '0;
        while (!rb_ack[slice])
            @(negedge clk_dsp);
        result = rb_rdata[32*slice +: 32];
        if (rb_err[slice]) begin
            $display("error: bus error at slice %0d offset %h", slice, offset);
            errors++;
        end
    endtask

    task automatic write_register(input int slice, input logic [7:0] offset, input logic [31:0] data);
        logic [31:0] ignored;
        bus(1'b1, slice, offset, data, ignored);
    endtask

    task automatic read_register(input int slice, input logic [7:0] offset, output logic [31:0] data);
        bus(1'b0, slice, offset, 32'd0, data);
    endtask

    // Marker reports that the delay measurement may take, straight from the slices.
    // The largest need over the window is what D must cover. A clock on which the
    // highest-numbered reporting slice does not carry the largest need of that
    // clock, and that need is the largest so far, is the case that a rule taking one
    // slice per clock gets wrong.
    int largest_need;
    bit any_report;
    bit shadowed;

    always @(negedge clk_dsp) begin
        int clock_largest;
        int highest_slice;
        int reporters;
        if (dut.measuring) begin
            clock_largest = -32768;
            highest_slice = -1;
            reporters     = 0;
            for (int s = 0; s < 4; s++) begin
                if (dut.marker_seen[s] && dut.slice_streaming[s] && !dut.slice_running[s]) begin
                    reporters++;
                    highest_slice = s;
                    if (int'($signed(dut.slice_need[s])) > clock_largest)
                        clock_largest = int'($signed(dut.slice_need[s]));
                end
            end
            if (reporters > 0) begin
                if (reporters > 1 && int'($signed(dut.slice_need[highest_slice])) < clock_largest
                    && (!any_report || clock_largest > largest_need))
                    shadowed = 1'b1;
                if (!any_report || clock_largest > largest_need)
                    largest_need = clock_largest;
                any_report = 1'b1;
            end
        end
    end

    logic [31:0] value;
    int          offsets [4];
    int          shadowed_attempts = 0;

    initial begin
        #100;
        rst_dsp = 1'b0;

        #10000;
        for (int s = 0; s < 4; s++)
            write_register(s, 8'h01, 32'h1);
        for (int s = 0; s < 4; s++) begin
            value = 0;
            while (!value[0] && !value[2]) begin
                #2000;
                read_register(s, 8'h02, value);
            end
            if (!value[0]) begin
                $display("error: slice %0d failed training, status %h", s, value);
                errors++;
            end
        end
        training_mode = 1'b0;
        write_register(0, 8'h22, 32'd0);
        write_register(0, 8'h20, 32'h0002_0401);

        // one slice at a time gets a larger need through its offset, so that it reports
        // together with higher-numbered slices of smaller need
        for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
            for (int s = 0; s < 4; s++)
                offsets[s] = s == attempt % 3 ? -2 * (attempt / 3 + 1) : 0;
            for (int s = 0; s < 4; s++)
                write_register(s, 8'h00, 32'((offsets[s] & 8'hFF) << 8));
            any_report = 1'b0;
            shadowed   = 1'b0;
            write_register(0, 8'h01, 32'h4);
            value = 0;
            while (!value[31]) begin
                #1000;
                read_register(0, 8'h23, value);
            end
            $display("attempt %0d: offsets %0d %0d %0d %0d, D %0d, largest need %0d%s", attempt,
                     offsets[0], offsets[1], offsets[2], offsets[3], value[15:0], largest_need,
                     shadowed ? ", shadowed in one clock" : "");
            if (!any_report) begin
                $display("error: attempt %0d saw no marker report while measuring", attempt);
                errors++;
            end else if (int'(value[15:0]) != largest_need) begin
                $display("error: attempt %0d: D is %0d with ALIGN_MARGIN 0, the largest need is %0d",
                         attempt, value[15:0], largest_need);
                errors++;
            end
            shadowed_attempts += shadowed;
        end

        if (shadowed_attempts == 0) begin
            $display("error: no attempt had a larger need hidden behind a higher-numbered slice");
            errors++;
        end
        $display("capture_delay_tb: %0d attempts, %0d with a shadowed need, %0d errors", ATTEMPTS,
                 shadowed_attempts, errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

    initial begin
        #3_000_000;
        $fatal(1, "FAIL: time-out");
    end

endmodule
