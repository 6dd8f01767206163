`timescale 1ns / 1ps

module DP16KD #(
    parameter int DATA_WIDTH_A = 18,
    parameter int DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter int WID = 0,
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter ADA13MUX = "ADA13",
    parameter ADA12MUX = "ADA12",
    parameter ADA11MUX = "ADA11",
    parameter ADA10MUX = "ADA10",
    parameter ADA9MUX = "ADA9",
    parameter ADA8MUX = "ADA8",
    parameter ADA7MUX = "ADA7",
    parameter ADA6MUX = "ADA6",
    parameter ADA5MUX = "ADA5",
    parameter ADA4MUX = "ADA4",
    parameter ADA3MUX = "ADA3",
    parameter ADA2MUX = "ADA2",
    parameter ADA1MUX = "ADA1",
    parameter ADA0MUX = "ADA0",
    parameter CEAMUX = "CEA",
    parameter OCEAMUX = "OCEA",
    parameter CLKAMUX = "CLKA",
    parameter WEAMUX = "WEA",
    parameter RSTAMUX = "RSTA",
    parameter CSA2MUX = "CSA2",
    parameter CSA1MUX = "CSA1",
    parameter CSA0MUX = "CSA0",
    parameter DOA17MUX = "DOA17",
    parameter DOA16MUX = "DOA16",
    parameter DOA15MUX = "DOA15",
    parameter DOA14MUX = "DOA14",
    parameter DOA13MUX = "DOA13",
    parameter DOA12MUX = "DOA12",
    parameter DOA11MUX = "DOA11",
    parameter DOA10MUX = "DOA10",
    parameter DOA9MUX = "DOA9",
    parameter DOA8MUX = "DOA8",
    parameter DOA7MUX = "DOA7",
    parameter DOA6MUX = "DOA6",
    parameter DOA5MUX = "DOA5",
    parameter DOA4MUX = "DOA4",
    parameter DOA3MUX = "DOA3",
    parameter DOA2MUX = "DOA2",
    parameter DOA1MUX = "DOA1",
    parameter DOA0MUX = "DOA0",
    parameter DIA17MUX = "DIA17",
    parameter DIA16MUX = "DIA16",
    parameter DIA15MUX = "DIA15",
    parameter DIA14MUX = "DIA14",
    parameter DIA13MUX = "DIA13",
    parameter DIA12MUX = "DIA12",
    parameter DIA11MUX = "DIA11",
    parameter DIA10MUX = "DIA10",
    parameter DIA9MUX = "DIA9",
    parameter DIA8MUX = "DIA8",
    parameter DIA7MUX = "DIA7",
    parameter DIA6MUX = "DIA6",
    parameter DIA5MUX = "DIA5",
    parameter DIA4MUX = "DIA4",
    parameter DIA3MUX = "DIA3",
    parameter DIA2MUX = "DIA2",
    parameter DIA1MUX = "DIA1",
    parameter DIA0MUX = "DIA0",
    parameter ADB13MUX = "ADB13",
    parameter ADB12MUX = "ADB12",
    parameter ADB11MUX = "ADB11",
    parameter ADB10MUX = "ADB10",
    parameter ADB9MUX = "ADB9",
    parameter ADB8MUX = "ADB8",
    parameter ADB7MUX = "ADB7",
    parameter ADB6MUX = "ADB6",
    parameter ADB5MUX = "ADB5",
    parameter ADB4MUX = "ADB4",
    parameter ADB3MUX = "ADB3",
    parameter ADB2MUX = "ADB2",
    parameter ADB1MUX = "ADB1",
    parameter ADB0MUX = "ADB0",
    parameter CEBMUX = "CEB",
    parameter OCEBMUX = "OCEB",
    parameter CLKBMUX = "CLKB",
    parameter WEBMUX = "WEB",
    parameter RSTBMUX = "RSTB",
    parameter CSB2MUX = "CSB2",
    parameter CSB1MUX = "CSB1",
    parameter CSB0MUX = "CSB0",
    parameter DOB17MUX = "DOB17",
    parameter DOB16MUX = "DOB16",
    parameter DOB15MUX = "DOB15",
    parameter DOB14MUX = "DOB14",
    parameter DOB13MUX = "DOB13",
    parameter DOB12MUX = "DOB12",
    parameter DOB11MUX = "DOB11",
    parameter DOB10MUX = "DOB10",
    parameter DOB9MUX = "DOB9",
    parameter DOB8MUX = "DOB8",
    parameter DOB7MUX = "DOB7",
    parameter DOB6MUX = "DOB6",
    parameter DOB5MUX = "DOB5",
    parameter DOB4MUX = "DOB4",
    parameter DOB3MUX = "DOB3",
    parameter DOB2MUX = "DOB2",
    parameter DOB1MUX = "DOB1",
    parameter DOB0MUX = "DOB0",
    parameter DIB17MUX = "DIB17",
    parameter DIB16MUX = "DIB16",
    parameter DIB15MUX = "DIB15",
    parameter DIB14MUX = "DIB14",
    parameter DIB13MUX = "DIB13",
    parameter DIB12MUX = "DIB12",
    parameter DIB11MUX = "DIB11",
    parameter DIB10MUX = "DIB10",
    parameter DIB9MUX = "DIB9",
    parameter DIB8MUX = "DIB8",
    parameter DIB7MUX = "DIB7",
    parameter DIB6MUX = "DIB6",
    parameter DIB5MUX = "DIB5",
    parameter DIB4MUX = "DIB4",
    parameter DIB3MUX = "DIB3",
    parameter DIB2MUX = "DIB2",
    parameter DIB1MUX = "DIB1",
    parameter DIB0MUX = "DIB0",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Widths 9, 18 and 36 share one layout of 1024 words of 18 bits, so INITVAL
    // applies to them. Widths 1, 2 and 4 reach only bits 0 to 7 and 9 to 16 of each
    // word, as Yosys lays out INITVAL for them. A 36-bit port writes {DIB, DIA} through
    // port A and reads {DOB, DOA} through port B. Only the clock, enable and reset pins
    // without inversion are modelled.
    localparam int BITS = 18432;

    logic memory [BITS];

    logic [17:0] data_a;
    logic [17:0] data_b;
    logic [13:0] address_a;
    logic [13:0] address_b;

    assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    function automatic int word_shift(input int width);
        case (width)
            1:       return 0;
            2:       return 1;
            4:       return 2;
            9:       return 3;
            18:      return 4;
            default: return 5;
        endcase
    endfunction

    function automatic int bit_position(input int data_bit, input int width);
        return width < 9 ? data_bit / 8 * 9 + data_bit % 8 : data_bit;
    endfunction

    function automatic logic [2:0] decode(input logic [8*5-1:0] text);
        return {text[8*2 +: 8] == "1", text[8 +: 8] == "1", text[0 +: 8] == "1"};
    endfunction

    logic [319:0] init_slice;

    initial begin
        for (int k = 0; k < 64; k++) begin
            case (k)
                0: init_slice = INITVAL_00;
                1: init_slice = INITVAL_01;
                2: init_slice = INITVAL_02;
                3: init_slice = INITVAL_03;
                4: init_slice = INITVAL_04;
                5: init_slice = INITVAL_05;
                6: init_slice = INITVAL_06;
                7: init_slice = INITVAL_07;
                8: init_slice = INITVAL_08;
                9: init_slice = INITVAL_09;
                10: init_slice = INITVAL_0A;
                11: init_slice = INITVAL_0B;
                12: init_slice = INITVAL_0C;
                13: init_slice = INITVAL_0D;
                14: init_slice = INITVAL_0E;
                15: init_slice = INITVAL_0F;
                16: init_slice = INITVAL_10;
                17: init_slice = INITVAL_11;
                18: init_slice = INITVAL_12;
                19: init_slice = INITVAL_13;
                20: init_slice = INITVAL_14;
                21: init_slice = INITVAL_15;
                22: init_slice = INITVAL_16;
                23: init_slice = INITVAL_17;
                24: init_slice = INITVAL_18;
                25: init_slice = INITVAL_19;
                26: init_slice = INITVAL_1A;
                27: init_slice = INITVAL_1B;
                28: init_slice = INITVAL_1C;
                29: init_slice = INITVAL_1D;
                30: init_slice = INITVAL_1E;
                31: init_slice = INITVAL_1F;
                32: init_slice = INITVAL_20;
                33: init_slice = INITVAL_21;
                34: init_slice = INITVAL_22;
                35: init_slice = INITVAL_23;
                36: init_slice = INITVAL_24;
                37: init_slice = INITVAL_25;
                38: init_slice = INITVAL_26;
                39: init_slice = INITVAL_27;
                40: init_slice = INITVAL_28;
                41: init_slice = INITVAL_29;
                42: init_slice = INITVAL_2A;
                43: init_slice = INITVAL_2B;
                44: init_slice = INITVAL_2C;
                45: init_slice = INITVAL_2D;
                46: init_slice = INITVAL_2E;
                47: init_slice = INITVAL_2F;
                48: init_slice = INITVAL_30;
                49: init_slice = INITVAL_31;
                50: init_slice = INITVAL_32;
                51: init_slice = INITVAL_33;
                52: init_slice = INITVAL_34;
                53: init_slice = INITVAL_35;
                54: init_slice = INITVAL_36;
                55: init_slice = INITVAL_37;
                56: init_slice = INITVAL_38;
                57: init_slice = INITVAL_39;
                58: init_slice = INITVAL_3A;
                59: init_slice = INITVAL_3B;
                60: init_slice = INITVAL_3C;
                61: init_slice = INITVAL_3D;
                62: init_slice = INITVAL_3E;
                63: init_slice = INITVAL_3F;
                default: init_slice = '0;
            endcase
            for (int i = 0; i < 16; i++)
                for (int b = 0; b < 18; b++)
                    memory[(16 * k + i) * 18 + b] = init_slice[20 * i + b];
        end
        if ((DATA_WIDTH_A < 9) != (DATA_WIDTH_B < 9) && DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model does not mix widths below 9 with widths of 9 and up");
    end

    function automatic logic [35:0] read_word(input logic [13:0] address, input int width);
        logic [35:0] value;
        int base;
        value = '0;
        base  = int'(address >> word_shift(width)) * width;
        for (int b = 0; b < width; b++)
            value[b] = memory[bit_position(base + b, width)];
        return value;
    endfunction

    // writes, with byte enables in the low address bits at widths 18 and 36
    int          base_a;
    int          base_b;
    logic [35:0] value_a;

    always @(posedge CLKA) begin
        if (CEA && WEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A)) begin
            base_a  = int'(address_a >> word_shift(DATA_WIDTH_A)) * DATA_WIDTH_A;
            value_a = {data_b, data_a};
            for (int b = 0; b < DATA_WIDTH_A; b++) begin
                if (DATA_WIDTH_A < 18 || address_a[b / 9])
                    memory[bit_position(base_a + b, DATA_WIDTH_A)] <= value_a[b];
            end
        end
    end

    always @(posedge CLKB) begin
        if (CEB && WEB && DATA_WIDTH_B != 36 && {CSB2, CSB1, CSB0} == decode(CSDECODE_B)) begin
            base_b = int'(address_b >> word_shift(DATA_WIDTH_B)) * DATA_WIDTH_B;
            for (int b = 0; b < DATA_WIDTH_B; b++) begin
                if (DATA_WIDTH_B < 18 || address_b[b / 9])
                    memory[bit_position(base_b + b, DATA_WIDTH_B)] <= data_b[b];
            end
        end
    end

    // reads, one clock, then the optional output register
    logic [35:0] latch_a;
    logic [35:0] latch_b;
    logic [35:0] register_a;
    logic [35:0] register_b;

    always @(posedge CLKA) begin
        if (RSTA)
            latch_a <= '0;
        else if (CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A) && DATA_WIDTH_A != 36) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= read_word(address_a, DATA_WIDTH_A);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= {18'd0, data_a};
        end
        if (RSTA)
            register_a <= '0;
        else if (OCEA)
            register_a <= latch_a;
    end

    always @(posedge CLKB) begin
        if (RSTB)
            latch_b <= '0;
        else if (CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B)) begin
            if (!WEB || DATA_WIDTH_B == 36 || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= read_word(address_b, DATA_WIDTH_B);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= {18'd0, data_b};
        end
        if (RSTB)
            register_b <= '0;
        else if (OCEB)
            register_b <= latch_b;
    end

    logic [35:0] out_a;
    logic [35:0] out_b;

    assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
