`timescale 1ns / 1ps

module prim_tb;

    int errors = 0;

    task automatic expect_near(input real value, input real target, input real tolerance, input string name);
        if (value < target - tolerance || value > target + tolerance) begin
            $display("error: %s is %0.4f, expected %0.4f", name, value, target);
            errors++;
        end
    endtask

    // pll at the top-level settings
    logic ref_clk = 1'b0;
    logic ref_run = 1'b1;
    logic pll_rst = 1'b1;
    logic clk_dsp;
    logic clk_mem;
    logic clk_mem_pin;
    logic pll_lock;
    logic phase_step = 1'b0;

    always #5 if (ref_run) ref_clk = ~ref_clk;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
        .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED"),
        .DPHASE_SOURCE("ENABLED")
    ) pll (
        .CLKI(ref_clk), .CLKFB(clk_dsp), .RST(pll_rst), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b1), .PHASEDIR(1'b0), .PHASESTEP(phase_step), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_dsp), .CLKOS(clk_mem), .CLKOS2(clk_mem_pin), .CLKOS3(), .LOCK(pll_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    real dsp_edge;
    real dsp_period;
    real mem_edge;
    real mem_period;
    real pin_edge;

    always @(posedge clk_dsp) begin
        dsp_period = $realtime - dsp_edge;
        dsp_edge   = $realtime;
    end

    always @(posedge clk_mem) begin
        mem_period = $realtime - mem_edge;
        mem_edge   = $realtime;
    end

    always @(posedge clk_mem_pin)
        pin_edge = $realtime;

    // slice input path: dclk, ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F
    logic dclk = 1'b0;
    logic lane = 1'b0;
    logic eclk;
    logic sclk;
    logic divider_rst = 1'b1;
    logic delay_loadn = 1'b0;
    logic delay_move = 1'b0;
    logic delay_direction = 1'b0;
    logic lane_delayed;
    logic delay_limit;
    logic [3:0] lane_bits;

    ECLKSYNCB edge_sync (.ECLKI(dclk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
        .A(lane), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
        .Z(lane_delayed), .CFLAG(delay_limit)
    );
    IDDRX2F gearing (
        .D(lane_delayed), .SCLK(sclk), .ECLK(eclk), .RST(divider_rst), .ALIGNWD(1'b0),
        .Q0(lane_bits[0]), .Q1(lane_bits[1]), .Q2(lane_bits[2]), .Q3(lane_bits[3])
    );

    // bits 1,1,0,0 repeating, centred on the clock edges
    int bit_index = 0;

    initial begin
        #1.25;
        forever begin
            dclk = ~dclk;
            #1.25;
            lane = bit_index % 4 < 2;
            bit_index++;
            #1.25;
        end
    end

    real lane_edge;
    real lane_shift;

    // a pulse shorter than the delay must pass through the last tap
    logic pulse_in = 1'b0;
    logic pulse_out;
    real  pulse_rise = -1.0;
    real  pulse_fall = -1.0;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) pulse_delay (
        .A(pulse_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(pulse_out), .CFLAG()
    );

    always @(posedge pulse_out) pulse_rise = $realtime;
    always @(negedge pulse_out) pulse_fall = $realtime;

    always @(posedge lane)
        lane_edge = $realtime;
    always @(posedge lane_delayed)
        lane_shift = $realtime - lane_edge;

    // external trigger and pin clock registers
    logic ddr_in = 1'b0;
    logic rise_sample;
    logic fall_sample;
    logic ddr_out;

    IDDRX1F trigger_register (.D(ddr_in), .SCLK(clk_dsp), .RST(1'b0), .Q0(rise_sample), .Q1(fall_sample));
    ODDRX1F clock_register (.SCLK(clk_mem_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));

    logic [3:0] seen [4];

    // block RAM at 36 bits, written on port A and read on port B with the output register
    logic [8:0]  ram_write_address = '0;
    logic [8:0]  ram_read_address = '0;
    logic [35:0] ram_write_data = '0;
    logic        ram_write = 1'b0;
    logic [35:0] ram_read_data;

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("NOREG"), .REGMODE_B ("OUTREG"),
        .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"), .GSR ("DISABLED")
    ) ram (
        .CLKA (clk_dsp), .CEA (1'b1), .OCEA (1'b1), .WEA (ram_write), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (ram_write_address[8]), .ADA12 (ram_write_address[7]), .ADA11 (ram_write_address[6]),
        .ADA10 (ram_write_address[5]), .ADA9 (ram_write_address[4]), .ADA8 (ram_write_address[3]),
        .ADA7 (ram_write_address[2]), .ADA6 (ram_write_address[1]), .ADA5 (ram_write_address[0]),
        .ADA4 (1'b0), .ADA3 (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
        .DIA17 (ram_write_data[17]), .DIA16 (ram_write_data[16]), .DIA15 (ram_write_data[15]),
        .DIA14 (ram_write_data[14]), .DIA13 (ram_write_data[13]), .DIA12 (ram_write_data[12]),
        .DIA11 (ram_write_data[11]), .DIA10 (ram_write_data[10]), .DIA9 (ram_write_data[9]),
        .DIA8 (ram_write_data[8]), .DIA7 (ram_write_data[7]), .DIA6 (ram_write_data[6]),
        .DIA5 (ram_write_data[5]), .DIA4 (ram_write_data[4]), .DIA3 (ram_write_data[3]),
        .DIA2 (ram_write_data[2]), .DIA1 (ram_write_data[1]), .DIA0 (ram_write_data[0]),
        .DIB17 (ram_write_data[35]), .DIB16 (ram_write_data[34]), .DIB15 (ram_write_data[33]),
        .DIB14 (ram_write_data[32]), .DIB13 (ram_write_data[31]), .DIB12 (ram_write_data[30]),
        .DIB11 (ram_write_data[29]), .DIB10 (ram_write_data[28]), .DIB9 (ram_write_data[27]),
        .DIB8 (ram_write_data[26]), .DIB7 (ram_write_data[25]), .DIB6 (ram_write_data[24]),
        .DIB5 (ram_write_data[23]), .DIB4 (ram_write_data[22]), .DIB3 (ram_write_data[21]),
        .DIB2 (ram_write_data[20]), .DIB1 (ram_write_data[19]), .DIB0 (ram_write_data[18]),
        .CLKB (clk_dsp), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (ram_read_address[8]), .ADB12 (ram_read_address[7]), .ADB11 (ram_read_address[6]),
        .ADB10 (ram_read_address[5]), .ADB9 (ram_read_address[4]), .ADB8 (ram_read_address[3]),
        .ADB7 (ram_read_address[2]), .ADB6 (ram_read_address[1]), .ADB5 (ram_read_address[0]),
        .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DOA17 (ram_read_data[17]), .DOA16 (ram_read_data[16]), .DOA15 (ram_read_data[15]),
        .DOA14 (ram_read_data[14]), .DOA13 (ram_read_data[13]), .DOA12 (ram_read_data[12]),
        .DOA11 (ram_read_data[11]), .DOA10 (ram_read_data[10]), .DOA9 (ram_read_data[9]),
        .DOA8 (ram_read_data[8]), .DOA7 (ram_read_data[7]), .DOA6 (ram_read_data[6]),
        .DOA5 (ram_read_data[5]), .DOA4 (ram_read_data[4]), .DOA3 (ram_read_data[3]),
        .DOA2 (ram_read_data[2]), .DOA1 (ram_read_data[1]), .DOA0 (ram_read_data[0]),
        .DOB17 (ram_read_data[35]), .DOB16 (ram_read_data[34]), .DOB15 (ram_read_data[33]),
        .DOB14 (ram_read_data[32]), .DOB13 (ram_read_data[31]), .DOB12 (ram_read_data[30]),
        .DOB11 (ram_read_data[29]), .DOB10 (ram_read_data[28]), .DOB9 (ram_read_data[27]),
        .DOB8 (ram_read_data[26]), .DOB7 (ram_read_data[25]), .DOB6 (ram_read_data[24]),
        .DOB5 (ram_read_data[23]), .DOB4 (ram_read_data[22]), .DOB3 (ram_read_data[21]),
        .DOB2 (ram_read_data[20]), .DOB1 (ram_read_data[19]), .DOB0 (ram_read_data[18])
    );

    // multiplier with input, pipeline and output registers
    logic signed [17:0] multiplicand = '0;
    logic signed [17:0] multiplier_value = '0;
    logic        [35:0] product;

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"), .REG_INPUTB_CLK ("CLK0"), .REG_PIPELINE_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0"), .GSR ("DISABLED"), .RESETMODE ("SYNC")
    ) multiplier (
        .A17 (multiplicand[17]), .A16 (multiplicand[16]), .A15 (multiplicand[15]), .A14 (multiplicand[14]),
        .A13 (multiplicand[13]), .A12 (multiplicand[12]), .A11 (multiplicand[11]), .A10 (multiplicand[10]),
        .A9 (multiplicand[9]), .A8 (multiplicand[8]), .A7 (multiplicand[7]), .A6 (multiplicand[6]),
        .A5 (multiplicand[5]), .A4 (multiplicand[4]), .A3 (multiplicand[3]), .A2 (multiplicand[2]),
        .A1 (multiplicand[1]), .A0 (multiplicand[0]),
        .B17 (multiplier_value[17]), .B16 (multiplier_value[16]), .B15 (multiplier_value[15]),
        .B14 (multiplier_value[14]), .B13 (multiplier_value[13]), .B12 (multiplier_value[12]),
        .B11 (multiplier_value[11]), .B10 (multiplier_value[10]), .B9 (multiplier_value[9]),
        .B8 (multiplier_value[8]), .B7 (multiplier_value[7]), .B6 (multiplier_value[6]),
        .B5 (multiplier_value[5]), .B4 (multiplier_value[4]), .B3 (multiplier_value[3]),
        .B2 (multiplier_value[2]), .B1 (multiplier_value[1]), .B0 (multiplier_value[0]),
        .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
        .CLK0 (clk_dsp), .CE0 (1'b1), .RST0 (1'b0),
        .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]),
        .P31 (product[31]), .P30 (product[30]), .P29 (product[29]), .P28 (product[28]),
        .P27 (product[27]), .P26 (product[26]), .P25 (product[25]), .P24 (product[24]),
        .P23 (product[23]), .P22 (product[22]), .P21 (product[21]), .P20 (product[20]),
        .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
        .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]),
        .P11 (product[11]), .P10 (product[10]), .P9 (product[9]), .P8 (product[8]),
        .P7 (product[7]), .P6 (product[6]), .P5 (product[5]), .P4 (product[4]),
        .P3 (product[3]), .P2 (product[2]), .P1 (product[1]), .P0 (product[0])
    );

    initial begin
        #100;
        pll_rst = 1'b0;
        wait (pll_lock);
        if ($realtime > 1000.0) begin
            $display("error: lock after %0.1f ns", $realtime);
            errors++;
        end

        // frequencies and phases
        repeat (4) @(posedge clk_dsp);
        expect_near(dsp_period, 10.0, 0.01, "clk_dsp period");
        expect_near(mem_period, 8.0, 0.01, "clk_mem period");
        @(posedge clk_mem_pin);
        #0.001;
        expect_near(pin_edge - mem_edge, 4.0, 0.01, "clk_mem_pin lag");

        // one dynamic phase step on CLKOS2 is an eighth of 2 ns
        phase_step = 1'b1;
        #20;
        phase_step = 1'b0;
        repeat (3) @(posedge clk_mem_pin);
        #0.001;
        expect_near(pin_edge - mem_edge, 4.25, 0.01, "clk_mem_pin after a step");

        // free run after the reference stops
        ref_run = 1'b0;
        #500;
        expect_near(dsp_period, 10.0, 0.01, "clk_dsp period without reference");
        if (!pll_lock) begin
            $display("error: lock fell without reference");
            errors++;
        end
        ref_run = 1'b1;

        // iddr samples: Q0 is the rising-edge sample, Q1 the falling one after it
        @(posedge clk_dsp);
        #1;
        ddr_in = 1'b1;
        @(posedge clk_dsp);
        #0.1;
        if ({rise_sample, fall_sample} !== 2'b01) begin
            $display("error: iddr gave %b%b, expected 01", rise_sample, fall_sample);
            errors++;
        end
        #2.4;
        ddr_in = 1'b0;
        @(posedge clk_dsp);
        #0.1;
        if ({rise_sample, fall_sample} !== 2'b10) begin
            $display("error: iddr gave %b%b, expected 10", rise_sample, fall_sample);
            errors++;
        end

        // oddr
        @(posedge clk_mem_pin);
        #1;
        if (ddr_out !== 1'b1) begin
            $display("error: oddr high phase gave %b", ddr_out);
            errors++;
        end
        @(negedge clk_mem_pin);
        #1;
        if (ddr_out !== 1'b0) begin
            $display("error: oddr low phase gave %b", ddr_out);
            errors++;
        end

        // short pulse through the longest delay
        pulse_in = 1'b1;
        #1.0;
        pulse_in = 1'b0;
        #10;
        expect_near(pulse_fall - pulse_rise, 1.0, 0.002, "1 ns pulse width after 127 taps");

        // delay taps
        delay_loadn = 1'b1;
        repeat (40) begin
            #5 delay_move = 1'b1;
            #5 delay_move = 1'b0;
        end
        #20;
        expect_near(lane_shift, 1.0, 0.002, "delay at 40 taps");
        repeat (100) begin
            #5 delay_move = 1'b1;
            #5 delay_move = 1'b0;
        end
        if (!delay_limit) begin
            $display("error: no limit flag at the last tap");
            errors++;
        end
        #20;
        expect_near(lane_shift, 3.175, 0.002, "delay at the last tap");
        delay_loadn = 1'b0;
        #20;
        expect_near(lane_shift, 0.0, 0.002, "delay after load");

        // gearing: every slice clock shows one rotation of 1100
        divider_rst = 1'b0;
        repeat (4) @(posedge sclk);
        for (int i = 0; i < 4; i++) begin
            @(posedge sclk);
            #0.5;
            seen[i] = lane_bits;
        end
        for (int i = 1; i < 4; i++) begin
            if (seen[i] !== seen[0]) begin
                $display("error: gearing word %b after %b", seen[i], seen[0]);
                errors++;
            end
        end
        if (seen[0] != 4'b0011 && seen[0] != 4'b0110 && seen[0] != 4'b1100 && seen[0] != 4'b1001) begin
            $display("error: gearing word %b is not a rotation of 1100", seen[0]);
            errors++;
        end

        // block RAM: write two words, read them back two clocks after the address
        @(negedge clk_dsp);
        ram_write = 1'b1;
        ram_write_address = 9'd5;
        ram_write_data = 36'h9_8765_4321;
        @(negedge clk_dsp);
        ram_write_address = 9'd6;
        ram_write_data = 36'h1_2345_6789;
        @(negedge clk_dsp);
        ram_write = 1'b0;
        ram_read_address = 9'd5;
        @(negedge clk_dsp);
        ram_read_address = 9'd6;
        @(negedge clk_dsp);
        if (ram_read_data !== 36'h9_8765_4321) begin
            $display("error: block RAM word 5 read %h", ram_read_data);
            errors++;
        end
        @(negedge clk_dsp);
        if (ram_read_data !== 36'h1_2345_6789) begin
            $display("error: block RAM word 6 read %h", ram_read_data);
            errors++;
        end

        // multiplier: three clocks from operands to product
        @(negedge clk_dsp);
        multiplicand = -18'sd1234;
        multiplier_value = 18'sd5678;
        @(negedge clk_dsp);
        multiplicand = 18'sd0;
        repeat (2) @(negedge clk_dsp);
        if ($signed(product) !== -36'sd7006652) begin
            $display("error: product %0d, expected -7006652", $signed(product));
            errors++;
        end

        $display("prim_tb: %0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
