`timescale 1ns / 1ps

module EHXPLLL #(
    parameter int    CLKI_DIV         = 1,
    parameter int    CLKFB_DIV        = 1,
    parameter int    CLKOP_DIV        = 8,
    parameter int    CLKOS_DIV        = 8,
    parameter int    CLKOS2_DIV       = 8,
    parameter int    CLKOS3_DIV       = 8,
    parameter        CLKOP_ENABLE     = "ENABLED",
    parameter        CLKOS_ENABLE     = "DISABLED",
    parameter        CLKOS2_ENABLE    = "DISABLED",
    parameter        CLKOS3_ENABLE    = "DISABLED",
    parameter int    CLKOP_CPHASE     = 0,
    parameter int    CLKOS_CPHASE     = 0,
    parameter int    CLKOS2_CPHASE    = 0,
    parameter int    CLKOS3_CPHASE    = 0,
    parameter int    CLKOP_FPHASE     = 0,
    parameter int    CLKOS_FPHASE     = 0,
    parameter int    CLKOS2_FPHASE    = 0,
    parameter int    CLKOS3_FPHASE    = 0,
    parameter        FEEDBK_PATH      = "CLKOP",
    parameter        CLKOP_TRIM_POL   = "RISING",
    parameter int    CLKOP_TRIM_DELAY = 0,
    parameter        CLKOS_TRIM_POL   = "RISING",
    parameter int    CLKOS_TRIM_DELAY = 0,
    parameter        OUTDIVIDER_MUXA  = "DIVA",
    parameter        OUTDIVIDER_MUXB  = "DIVB",
    parameter        OUTDIVIDER_MUXC  = "DIVC",
    parameter        OUTDIVIDER_MUXD  = "DIVD",
    parameter int    PLL_LOCK_MODE    = 0,
    parameter int    PLL_LOCK_DELAY   = 200,
    parameter        STDBY_ENABLE     = "DISABLED",
    parameter        REFIN_RESET      = "DISABLED",
    parameter        SYNC_ENABLE      = "DISABLED",
    parameter        INT_LOCK_STICKY  = "ENABLED",
    parameter        DPHASE_SOURCE    = "DISABLED",
    parameter        PLLRST_ENA       = "DISABLED",
    parameter        INTFB_WAKE       = "DISABLED"
) (
    input  logic CLKI,
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

    // The outputs start after 32 reference cycles and LOCK follows 32 cycles
    // later. The oscillator runs on at its last frequency when CLKI stops, and
    // LOCK stays high, as a real loop may do. Only RST stops the outputs.
    // While CLKI runs, every output edge is placed on a grid anchored to the last
    // reference edge at which all dividers line up, so the outputs hold their phase
    // to CLKI instead of drifting with the rounding of the measured period.
    localparam int START_CYCLES = 32;
    localparam int LOCK_CYCLES  = 64;

    localparam int FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
                                  FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                  FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

    function automatic int divider_of(input int k);
        case (k)
            0:       return CLKOP_DIV;
            1:       return CLKOS_DIV;
            2:       return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    // phase in vco cycles, zero when CPHASE is DIV - 1
    function automatic real phase_of(input int k);
        case (k)
            0:       return CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
            1:       return CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
            2:       return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
            default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    real  vco_period = 0.0;
    real  last_edge  = -1.0;
    int   edges      = 0;
    int   align_count = 0;
    real  anchor     = 0.0;
    logic running    = 1'b0;
    logic started    = 1'b0;
    logic locked     = 1'b0;

    function automatic int gcd(input int a, input int b);
        int x = a;
        int y = b;
        while (y != 0) begin
            int r = x % y;
            x = y;
            y = r;
        end
        return x;
    endfunction

    // reference edges between two edges at which every divider starts a cycle
    function automatic int align_edges();
        int n = 1;
        for (int k = 0; k < 4; k++) begin
            int need = divider_of(k) * CLKI_DIV / gcd(divider_of(k) * CLKI_DIV, CLKFB_DIV * FEEDBACK_DIV);
            n = n * need / gcd(n, need);
        end
        return n;
    endfunction

    localparam int ALIGN_EDGES = align_edges();

    // reference measurement and lock
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            edges   <= 0;
            started <= 1'b0;
            locked  <= 1'b0;
            align_count = 0;
        end else begin
            if (last_edge >= 0.0)
                vco_period = ($realtime - last_edge) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            last_edge = $realtime;
            if (align_count == 0)
                anchor = $realtime;
            align_count = align_count == ALIGN_EDGES - 1 ? 0 : align_count + 1;
            if (edges < LOCK_CYCLES)
                edges <= edges + 1;
            if (edges == START_CYCLES)
                started <= 1'b1;
            if (edges == LOCK_CYCLES)
                locked <= 1'b1;
        end
    end

    always @(posedge RST or posedge started) begin
        if (RST)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    // dynamic phase steps of one eighth of the vco period, PHASEDIR 0 delays
    real step_pending [4] = '{0.0, 0.0, 0.0, 0.0};

    always @(posedge PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED") begin
            case ({PHASESEL1, PHASESEL0})
                2'b00:   step_pending[1] = step_pending[1] + (PHASEDIR ? -0.125 : 0.125);
                2'b01:   step_pending[2] = step_pending[2] + (PHASEDIR ? -0.125 : 0.125);
                2'b10:   step_pending[3] = step_pending[3] + (PHASEDIR ? -0.125 : 0.125);
                default: step_pending[0] = step_pending[0] + (PHASEDIR ? -0.125 : 0.125);
            endcase
        end
    end

    // output dividers, all started from one vco edge
    logic [3:0] clock_out = 4'b0000;
    logic [3:0] enable;

    assign enable = {ENCLKOS3 || CLKOS3_ENABLE == "ENABLED", ENCLKOS2 || CLKOS2_ENABLE == "ENABLED",
                     ENCLKOS || CLKOS_ENABLE == "ENABLED", ENCLKOP || CLKOP_ENABLE == "ENABLED"};

    // rising edges on the even grid points, falling edges on the odd ones
    for (genvar k = 0; k < 4; k++) begin : divider
        real shift = 0.0;
        real half;
        real base;
        int  index;

        always begin
            wait (running);
            while (running) begin
                half  = divider_of(k) * vco_period / 2.0;
                shift = shift + step_pending[k];
                step_pending[k] = 0.0;
                base  = anchor + (phase_of(k) + shift) * vco_period;
                index = $rtoi($floor(($realtime - base) / half + 0.5)) + 1;
                #(base + index * half - $realtime);
                clock_out[k] = enable[k] && (index & 1) == 0;
            end
            clock_out[k] = 1'b0;
        end
    end

    assign CLKOP    = clock_out[0];
    assign CLKOS    = clock_out[1];
    assign CLKOS2   = clock_out[2];
    assign CLKOS3   = clock_out[3];
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
