module ellesmere_top #(
    parameter int MEM_PIN_PHASE_STEPS = 2,
    parameter int USB_LEAD_EIGHTHS    = 4
) (
    input  logic        ref_clk,

    input  logic        adc0_dclk,
    input  logic [7:0]  adc0_data,
    input  logic        adc1_dclk,
    input  logic [7:0]  adc1_data,
    input  logic        adc2_dclk,
    input  logic [7:0]  adc2_data,
    input  logic        adc3_dclk,
    input  logic [7:0]  adc3_data,
    output logic [1:0]  adc_sync,
    output logic [1:0]  adc_spi_sclk,
    output logic [1:0]  adc_spi_mosi,
    input  logic [1:0]  adc_spi_miso,
    output logic [3:0]  adc_spi_cs_n,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        usb_clk,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,
    output logic        usb_reset_n,

    input  logic        tick_in,
    input  logic        trig_in,
    output logic        trig_out,
    output logic [3:0]  led
);

    `include "regbus_units.svh"

    // ULC PLL: vco 500 MHz, dsp 100, memory 125, memory pin clock 125 lagging by
    // MEM_PIN_PHASE_STEPS vco cycles (2 ns each)
    logic clk_dsp;
    logic clk_mem;
    logic clk_mem_pin;
    logic main_lock;

    (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "125",
       FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (1),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (5),
        .CLKOP_CPHASE    (4),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (3),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (4),
        .CLKOS2_CPHASE   (3 + MEM_PIN_PHASE_STEPS),
        .CLKOS2_FPHASE   (0)
    ) main_pll (
        .CLKI         (ref_clk),
        .CLKFB        (clk_dsp),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_dsp),
        .CLKOS        (clk_mem),
        .CLKOS2       (clk_mem_pin),
        .CLKOS3       (),
        .LOCK         (main_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // URC PLL for the bridge clock, reset with the USB domain when the pin clock is lost
    // The feedback is clk_usb itself, taken from its global network through two LUTs, so
    // the loop takes out the global network's delay and needs no global of its own. The
    // bridge registers then see the pin edge early by the LUTs and their routing, less the
    // pin's route to the PLL, as read from the routed run. The loop cancels the phase of
    // its feedback output, so USB_LEAD_EIGHTHS (0.25 ns each) acts only in the simulation
    // model, which has no feedback, to give it the lead that the feedback gives the device.
    localparam int USB_LAG_EIGHTHS = 5 * 8 - USB_LEAD_EIGHTHS;

    logic usb_pll_out;
    logic clk_usb;
    logic usb_feedback;
    logic usb_lock;
    logic usb_clock_lost;

    (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOS = "100",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("ENABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (1),
        .FEEDBK_PATH     ("CLKOS"),
        .CLKOP_ENABLE    ("DISABLED"),
        .CLKOP_DIV       (5),
        .CLKOP_CPHASE    (4),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (5),
        .CLKOS_CPHASE    (4 + USB_LAG_EIGHTHS / 8),
        .CLKOS_FPHASE    (USB_LAG_EIGHTHS % 8)
    ) usb_pll (
        .CLKI         (usb_clk),
        .CLKFB        (usb_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (usb_clock_lost),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (),
        .CLKOS        (usb_pll_out),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (usb_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    DCCA usb_clock_buffer (.CLKI(usb_pll_out), .CE(1'b1), .CLKO(clk_usb));

    logic usb_feedback_half;

    (* keep *) LUT4 #(.INIT(16'hAAAA)) usb_feedback_first (
        .A(clk_usb), .B(1'b0), .C(1'b0), .D(1'b0), .Z(usb_feedback_half));
    (* keep *) LUT4 #(.INIT(16'hAAAA)) usb_feedback_second (
        .A(usb_feedback_half), .B(1'b0), .C(1'b0), .D(1'b0), .Z(usb_feedback));

    // resets, asserted while the main PLL is unlocked or on a software request
    logic [6:0] reset_request;
    logic [7:0] lock_age;
    logic       requests_allowed;
    logic       rst_dsp;
    logic       rst_mem;
    logic       rst_usb;

    // Software requests are ignored for eight clocks after lock. Housekeeping clears its
    // request registers on the first clock, and a new request needs a register write that
    // can start only once the units have left reset after the third.
    always_ff @(posedge clk_dsp or negedge main_lock) begin
        if (!main_lock)
            lock_age <= '0;
        else
            lock_age <= {lock_age[6:0], 1'b1};
    end

    assign requests_allowed = lock_age[7];

    logic dsp_reset_arst;
    logic mem_reset_arst;
    logic usb_reset_arst;

    assign dsp_reset_arst = !main_lock || (requests_allowed && reset_request[6]);
    assign mem_reset_arst = !main_lock || (requests_allowed && reset_request[4]);
    assign usb_reset_arst = !main_lock || !usb_lock || usb_clock_lost;

    reset_bridge dsp_reset (.clk(clk_dsp), .arst(dsp_reset_arst), .rst(rst_dsp));
    reset_bridge mem_reset (.clk(clk_mem), .arst(mem_reset_arst), .rst(rst_mem));

    // The SDRAM command sequencer and its pins are reset at power-up only. A software
    // memory reset reaches them through the controller, which closes the rows and keeps
    // refreshing while the rest of the memory domain is held.
    logic rst_mem_power;

    reset_bridge mem_power_reset (.clk(clk_mem), .arst(!main_lock), .rst(rst_mem_power));

    // software usb reset, brought into clk_usb
    // Only lock loss and clock loss set the USB reset asynchronously. The software request
    // sets it on a clk_usb edge, so the bridge strobes and their records never see it
    // between two edges.
    logic usb_reset_software;
    logic usb_reset_request;

    always_ff @(posedge clk_dsp or negedge main_lock) begin
        if (!main_lock)
            usb_reset_software <= 1'b0;
        else
            usb_reset_software <= requests_allowed && reset_request[5];
    end

    cdc_sync usb_request_sync (.clk(clk_usb), .d(usb_reset_software), .q(usb_reset_request));

    // The USB reset lasts at least eight clocks, so the bridge acceptances still on their
    // way when it is asserted are committed before the host port and the readout restart.
    (* async_reg = "true", keep = "true" *) logic [7:0] usb_reset_stage;

    always_ff @(posedge clk_usb or posedge usb_reset_arst) begin
        if (usb_reset_arst)
            usb_reset_stage <= '1;
        else if (usb_reset_request)
            usb_reset_stage <= '1;
        else
            usb_reset_stage <= {usb_reset_stage[6:0], 1'b0};
    end

    assign rst_usb = usb_reset_stage[7];

    // reset copies, one per unit
    // Each copy is set with its bridge and released one clock after it, so every unit
    // leaves reset on the same clock. The copies are kept apart because one reset
    // register would otherwise reach loads all over the die.
    localparam int DSP_FABRIC       = 0;
    localparam int DSP_CAPTURE      = 1;
    localparam int DSP_LOOKUP       = 2;
    localparam int DSP_BLOCK        = 6;
    localparam int DSP_TRIGGER      = 7;
    localparam int DSP_STAGE_CRC    = 8;
    localparam int DSP_SPI          = 9;
    localparam int DSP_HOUSEKEEPING = 10;
    localparam int DSP_HOST         = 11;
    localparam int DSP_ACQUISITION  = 12;
    localparam int DSP_BRIDGE_PIN   = 13;
    localparam int DSP_COPIES       = 14;

    logic [DSP_COPIES-1:0] rst_dsp_unit;
    logic                  rst_mem_acquisition;
    logic                  rst_mem_readout;
    logic                  rst_mem_sequencer;
    logic                  rst_mem_pins;
    logic                  rst_usb_acquisition;
    logic                  rst_usb_host;

    // one process per copy, because synthesis folds equal bits of one register into one
    for (genvar copy = 0; copy < DSP_COPIES; copy++) begin : dsp_reset_copies
        logic held;

        (* keep *) always_ff @(posedge clk_dsp or posedge dsp_reset_arst) begin
            if (dsp_reset_arst)
                held <= 1'b1;
            else
                held <= rst_dsp;
        end

        assign rst_dsp_unit[copy] = held;
    end

    (* keep *) always_ff @(posedge clk_mem or posedge mem_reset_arst) begin
        if (mem_reset_arst)
            rst_mem_acquisition <= 1'b1;
        else
            rst_mem_acquisition <= rst_mem;
    end

    // the readout fifo's own copy, placed at its reset bridges across the die from the
    // record engine's copy
    (* keep *) always_ff @(posedge clk_mem or posedge mem_reset_arst) begin
        if (mem_reset_arst)
            rst_mem_readout <= 1'b1;
        else
            rst_mem_readout <= rst_mem;
    end

    (* keep *) always_ff @(posedge clk_mem or negedge main_lock) begin
        if (!main_lock)
            rst_mem_sequencer <= 1'b1;
        else
            rst_mem_sequencer <= rst_mem_power;
    end

    (* keep *) always_ff @(posedge clk_mem or negedge main_lock) begin
        if (!main_lock)
            rst_mem_pins <= 1'b1;
        else
            rst_mem_pins <= rst_mem_power;
    end

    (* keep *) always_ff @(posedge clk_usb or posedge usb_reset_arst) begin
        if (usb_reset_arst) begin
            rst_usb_acquisition <= 1'b1;
            rst_usb_host        <= 1'b1;
        end else begin
            rst_usb_acquisition <= rst_usb;
            rst_usb_host        <= rst_usb;
        end
    end

    // USB domain status seen from the dsp clock
    logic usb_up;

    cdc_sync usb_status_sync (.clk(clk_dsp), .d(!rst_usb_host), .q(usb_up));

    // register bus
    logic                   bus_request;
    logic                   bus_write;
    logic [23:0]            bus_address;
    logic [31:0] bus_wdata;
    logic                   bus_done;
    logic [31:0] bus_rdata;
    logic                   bus_error;
    logic                   bus_timeout;
    logic [RB_UNITS-1:0]    fabric_sel;
    logic        fabric_we;
    logic [15:0] fabric_addr;
    logic [31:0] fabric_wdata;
    logic [RB_UNITS-1:0]    fabric_ack;
    logic [32*RB_UNITS-1:0] fabric_rdata;
    logic [RB_UNITS-1:0]    fabric_err;
    logic [RB_UNITS-1:0]    unit_down;

    regbus_fabric #(
        .UNITS (RB_UNITS)
    ) fabric (
        .clk         (clk_dsp),
        .rst         (rst_dsp_unit[DSP_FABRIC]),
        .bus_request (bus_request),
        .bus_write   (bus_write),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_error   (bus_error),
        .bus_timeout (bus_timeout),
        .rb_sel      (fabric_sel),
        .rb_we       (fabric_we),
        .rb_addr     (fabric_addr),
        .rb_wdata    (fabric_wdata),
        .rb_ack      (fabric_ack),
        .rb_rdata    (fabric_rdata),
        .rb_err      (fabric_err),
        .unit_down   (unit_down)
    );

    // A register stage sits between the fabric and every unit port, one clock each way.
    // Units answer within 64 clocks of their select, so an access still ends 68 clocks
    // after the fabric's select at most, well inside the 256-clock time-out. Windows that
    // share one stage must have neighbouring unit numbers.
    if (RB_TRIGGER_B != RB_TRIGGER_A + 1 || RB_COMBINER != RB_TRIGGER_A + 2
            || RB_DIRECTORY != RB_ACQUISITION + 1) begin : shared_stage_check
        $error("ellesmere_top: windows behind one register stage must be numbered in a row");
    end

    // acquisition and readout signals
    logic        trig_arm;
    logic [63:0] trig_arm_ts;
    logic        trig_accept;
    logic [63:0] trig_accept_ts;
    logic        trig_retract;
    logic        trig_valid;
    logic [63:0] trig_ts;
    logic [2:0]  trig_source;
    logic        crc_mem_valid;
    logic [31:0] crc_mem_word;
    logic [63:0] crc_mem_first_index;
    logic        memory_ready;
    logic [31:0] ro_data;
    logic        ro_last;
    logic        ro_valid;
    logic        ro_open;
    logic        ro_ready;
    logic [31:0] ro_accepted;
    logic [3:0]  ratio_log2;

    assign unit_down = '0;

    // slice capture
    logic [4*32-1:0] cap_word;
    logic            cap_valid;
    logic [63:0]     cap_ts;
    logic [3:0]      fault_slices;
    logic            realign;
    logic [63:0]     good_ts;
    logic [3:0]      slice_hold;
    logic [3:0]      slice_aligned;
    logic [63:0]     clock_count;
    logic            tick_pulse;
    logic [63:0]     launch_marker_ts;
    logic            launch_marker_valid;
    logic [63:0]     launch_marker_count;
    logic [63:12]    ts_preset;

    logic [3:0]  capture_sel;
    logic        capture_we;
    logic [15:0] capture_addr;
    logic [31:0] capture_wdata;
    logic [3:0]  capture_ack;
    logic [127:0] capture_rdata;
    logic [3:0]  capture_err;

    regbus_stage #(
        .PORTS (4)
    ) capture_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_CAPTURE]),
        .fabric_sel   (fabric_sel[RB_CAPTURE +: 4]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_CAPTURE +: 4]),
        .fabric_rdata (fabric_rdata[32*RB_CAPTURE +: 4*32]),
        .fabric_err   (fabric_err[RB_CAPTURE +: 4]),
        .rb_sel       (capture_sel),
        .rb_we        (capture_we),
        .rb_addr      (capture_addr),
        .rb_wdata     (capture_wdata),
        .rb_ack       (capture_ack),
        .rb_rdata     (capture_rdata),
        .rb_err       (capture_err)
    );

    capture capture (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp_unit[DSP_CAPTURE]),
        .adc_dclk            ({adc3_dclk, adc2_dclk, adc1_dclk, adc0_dclk}),
        .adc_data            ({adc3_data, adc2_data, adc1_data, adc0_data}),
        .tick_in             (tick_in),
        .adc_sync            (adc_sync),
        .ts_preset           (ts_preset),
        .slice_reset_request (reset_request[3:0]),
        .rb_sel              (capture_sel),
        .rb_we               (capture_we),
        .rb_addr             (capture_addr),
        .rb_wdata            (capture_wdata),
        .rb_ack              (capture_ack),
        .rb_rdata            (capture_rdata),
        .rb_err              (capture_err),
        .cap_word            (cap_word),
        .cap_valid           (cap_valid),
        .cap_ts              (cap_ts),
        .fault               (),
        .fault_slices        (fault_slices),
        .realign             (realign),
        .good_ts             (good_ts),
        .slice_hold          (slice_hold),
        .slice_aligned       (slice_aligned),
        .clock_count         (clock_count),
        .tick_pulse          (tick_pulse),
        .launch_count        (),
        .launch_marker_ts    (launch_marker_ts),
        .launch_marker_valid (launch_marker_valid),
        .launch_marker_count (launch_marker_count),
        .clk_slice           (),
        .rst_slice           ()
    );

    // linearity lookup and histogram per slice
    logic [4*32-1:0] lut_code;
    logic [4*4-1:0]  lut_flags;
    logic [3:0]      lut_valid;
    logic [4*64-1:0] lut_ts;

    for (genvar s = 0; s < 4; s++) begin : lookups
        logic        table_sel;
        logic        table_we;
        logic [15:0] table_addr;
        logic [31:0] table_wdata;
        logic        table_ack;
        logic [31:0] table_rdata;
        logic        table_err;
        logic        histogram_sel;
        logic        histogram_we;
        logic [15:0] histogram_addr;
        logic [31:0] histogram_wdata;
        logic        histogram_ack;
        logic [31:0] histogram_rdata;
        logic        histogram_err;

        regbus_stage table_bus (
            .clk          (clk_dsp),
            .rst          (rst_dsp_unit[DSP_LOOKUP + s]),
            .fabric_sel   (fabric_sel[RB_LOOKUP + s]),
            .fabric_we    (fabric_we),
            .fabric_addr  (fabric_addr),
            .fabric_wdata (fabric_wdata),
            .fabric_ack   (fabric_ack[RB_LOOKUP + s]),
            .fabric_rdata (fabric_rdata[32*(RB_LOOKUP + s) +: 32]),
            .fabric_err   (fabric_err[RB_LOOKUP + s]),
            .rb_sel       (table_sel),
            .rb_we        (table_we),
            .rb_addr      (table_addr),
            .rb_wdata     (table_wdata),
            .rb_ack       (table_ack),
            .rb_rdata     (table_rdata),
            .rb_err       (table_err)
        );

        regbus_stage histogram_bus (
            .clk          (clk_dsp),
            .rst          (rst_dsp_unit[DSP_LOOKUP + s]),
            .fabric_sel   (fabric_sel[RB_HISTOGRAM + s]),
            .fabric_we    (fabric_we),
            .fabric_addr  (fabric_addr),
            .fabric_wdata (fabric_wdata),
            .fabric_ack   (fabric_ack[RB_HISTOGRAM + s]),
            .fabric_rdata (fabric_rdata[32*(RB_HISTOGRAM + s) +: 32]),
            .fabric_err   (fabric_err[RB_HISTOGRAM + s]),
            .rb_sel       (histogram_sel),
            .rb_we        (histogram_we),
            .rb_addr      (histogram_addr),
            .rb_wdata     (histogram_wdata),
            .rb_ack       (histogram_ack),
            .rb_rdata     (histogram_rdata),
            .rb_err       (histogram_err)
        );

        lookup_slice lookup (
            .clk                (clk_dsp),
            .rst                (rst_dsp_unit[DSP_LOOKUP + s]),
            .hold               (slice_hold[s]),
            .tick               (tick_pulse),
            .cap_word           (cap_word[32*s +: 32]),
            .cap_valid          (cap_valid),
            .cap_ts             (cap_ts),
            .lut_code           (lut_code[32*s +: 32]),
            .lut_flags          (lut_flags[4*s +: 4]),
            .lut_valid          (lut_valid[s]),
            .lut_ts             (lut_ts[64*s +: 64]),
            .table_rb_sel       (table_sel),
            .table_rb_we        (table_we),
            .table_rb_addr      (table_addr),
            .table_rb_wdata     (table_wdata),
            .table_rb_ack       (table_ack),
            .table_rb_rdata     (table_rdata),
            .table_rb_err       (table_err),
            .histogram_rb_sel   (histogram_sel),
            .histogram_rb_we    (histogram_we),
            .histogram_rb_addr  (histogram_addr),
            .histogram_rb_wdata (histogram_wdata),
            .histogram_rb_ack   (histogram_ack),
            .histogram_rb_rdata (histogram_rdata),
            .histogram_rb_err   (histogram_err)
        );
    end

    // the correction unit serves the four slice windows on one port, slice in address bits 9:8
    // The fabric gives window offsets below 0x100, so the slice number is ORed into the
    // offset after the stage.
    logic [3:0]  window_sel;
    logic        window_we;
    logic [15:0] window_addr;
    logic [31:0] window_wdata;
    logic [3:0]  window_ack;
    logic [127:0] window_rdata;
    logic [3:0]  window_err;

    regbus_stage #(
        .PORTS (4)
    ) correction_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_BLOCK]),
        .fabric_sel   (fabric_sel[RB_CORRECTION +: 4]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_CORRECTION +: 4]),
        .fabric_rdata (fabric_rdata[32*RB_CORRECTION +: 4*32]),
        .fabric_err   (fabric_err[RB_CORRECTION +: 4]),
        .rb_sel       (window_sel),
        .rb_we        (window_we),
        .rb_addr      (window_addr),
        .rb_wdata     (window_wdata),
        .rb_ack       (window_ack),
        .rb_rdata     (window_rdata),
        .rb_err       (window_err)
    );

    logic        correction_sel;
    logic [1:0]  correction_slice;
    logic [1:0]  correction_slice_held;
    logic        correction_ack;
    logic [31:0] correction_rdata;
    logic        correction_err;

    always_comb begin
        correction_slice = 2'd0;
        for (int s = 1; s < 4; s++) begin
            if (window_sel[s])
                correction_slice = 2'(s);
        end
    end

    assign correction_sel = window_sel != 4'h0;

    always_ff @(posedge clk_dsp or posedge rst_dsp_unit[DSP_BLOCK]) begin
        if (rst_dsp_unit[DSP_BLOCK])
            correction_slice_held <= '0;
        else if (correction_sel)
            correction_slice_held <= correction_slice;
    end

    for (genvar s = 0; s < 4; s++) begin : correction_windows
        assign window_ack[s]             = correction_ack && correction_slice_held == 2'(s);
        assign window_err[s]             = correction_err && correction_slice_held == 2'(s);
        assign window_rdata[32*s +: 32]  = correction_rdata;
    end

    logic        cascade_sel;
    logic        cascade_we;
    logic [15:0] cascade_addr;
    logic [31:0] cascade_wdata;
    logic        cascade_ack;
    logic [31:0] cascade_rdata;
    logic        cascade_err;

    regbus_stage cascade_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_BLOCK]),
        .fabric_sel   (fabric_sel[RB_CASCADE]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_CASCADE]),
        .fabric_rdata (fabric_rdata[32*RB_CASCADE +: 32]),
        .fabric_err   (fabric_err[RB_CASCADE]),
        .rb_sel       (cascade_sel),
        .rb_we        (cascade_we),
        .rb_addr      (cascade_addr),
        .rb_wdata     (cascade_wdata),
        .rb_ack       (cascade_ack),
        .rb_rdata     (cascade_rdata),
        .rb_err       (cascade_err)
    );

    // correction, combiner and cascade
    logic [8*17-1:0] y_data;
    logic            y_valid;
    logic [63:0]     y_ts;
    logic            flush;
    logic            out_valid;
    logic [15:0]     out_data;
    logic [63:0]     out_index;
    logic            out_tick;
    logic            run_start;
    logic [63:0]     run_ts;

    dsp_block dsp (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp_unit[DSP_BLOCK]),
        .lut_code            (lut_code),
        .lut_valid           (lut_valid),
        .lut_ts              (lut_ts[63:0]),
        .fault               (fault_slices),
        .realign             (realign),
        .y_data              (y_data),
        .y_valid             (y_valid),
        .y_ts                (y_ts),
        .flush               (flush),
        .segment_open        (),
        .segment_ts          (),
        .run_start           (run_start),
        .run_ts              (run_ts),
        .ratio_log2          (ratio_log2),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .out_tick            (out_tick),
        .correction_rb_sel   (correction_sel),
        .correction_rb_we    (window_we),
        .correction_rb_addr  (window_addr | {6'd0, correction_slice, 8'd0}),
        .correction_rb_wdata (window_wdata),
        .correction_rb_ack   (correction_ack),
        .correction_rb_rdata (correction_rdata),
        .correction_rb_err   (correction_err),
        .cascade_rb_sel      (cascade_sel),
        .cascade_rb_we       (cascade_we),
        .cascade_rb_addr     (cascade_addr),
        .cascade_rb_wdata    (cascade_wdata),
        .cascade_rb_ack      (cascade_ack),
        .cascade_rb_rdata    (cascade_rdata),
        .cascade_rb_err      (cascade_err)
    );

    // external trigger, sampled on both dsp clock edges in its input cell
    logic trig_rise_sample;
    logic trig_fall_sample;

    IDDRX1F trigger_input (
        .D    (trig_in),
        .SCLK (clk_dsp),
        .RST  (1'b0),
        .Q0   (trig_rise_sample),
        .Q1   (trig_fall_sample)
    );

    // triggers, with B after A counted from the corrected-stream timestamp at arming
    // The acquisition manager registers its inputs twice, so its arm pulse comes two clocks
    // after the stream clock it belongs to, and the timestamp is taken two clocks late too.
    logic [63:0] y_ts_late [2];

    always_ff @(posedge clk_dsp) begin
        y_ts_late[0] <= y_ts;
        y_ts_late[1] <= y_ts_late[0];
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp_unit[DSP_TRIGGER]) begin
        if (rst_dsp_unit[DSP_TRIGGER])
            trig_arm_ts <= '0;
        else if (trig_arm)
            trig_arm_ts <= y_ts_late[1];
    end

    logic [2:0]  trigger_sel;
    logic        trigger_we;
    logic [15:0] trigger_addr;
    logic [31:0] trigger_wdata;
    logic [2:0]  trigger_ack;
    logic [95:0] trigger_rdata;
    logic [2:0]  trigger_err;

    regbus_stage #(
        .PORTS (3)
    ) trigger_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_TRIGGER]),
        .fabric_sel   (fabric_sel[RB_TRIGGER_A +: 3]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_TRIGGER_A +: 3]),
        .fabric_rdata (fabric_rdata[32*RB_TRIGGER_A +: 3*32]),
        .fabric_err   (fabric_err[RB_TRIGGER_A +: 3]),
        .rb_sel       (trigger_sel),
        .rb_we        (trigger_we),
        .rb_addr      (trigger_addr),
        .rb_wdata     (trigger_wdata),
        .rb_ack       (trigger_ack),
        .rb_rdata     (trigger_rdata),
        .rb_err       (trigger_err)
    );

    trigger_block triggers (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp_unit[DSP_TRIGGER]),
        .y_data              (y_data),
        .y_valid             (y_valid),
        .y_ts                (y_ts),
        .y_flush             (flush),
        .trig_rise_sample    (trig_rise_sample),
        .trig_fall_sample    (trig_fall_sample),
        .clock_count         (clock_count),
        .launch_marker_valid (launch_marker_valid),
        .launch_marker_ts    (launch_marker_ts),
        .launch_marker_count (launch_marker_count),
        .trig_arm_ts         (trig_arm_ts),
        .trig_accept         (trig_accept),
        .trig_accept_ts      (trig_accept_ts),
        .trig_retract        (trig_retract),
        .trig_valid          (trig_valid),
        .trig_ts             (trig_ts),
        .trig_source         (trig_source),
        .trig_out            (trig_out),
        .rb_we               (trigger_we),
        .rb_addr             (trigger_addr),
        .rb_wdata            (trigger_wdata),
        .a_rb_sel            (trigger_sel[0]),
        .a_rb_ack            (trigger_ack[0]),
        .a_rb_rdata          (trigger_rdata[31:0]),
        .a_rb_err            (trigger_err[0]),
        .b_rb_sel            (trigger_sel[1]),
        .b_rb_ack            (trigger_ack[1]),
        .b_rb_rdata          (trigger_rdata[63:32]),
        .b_rb_err            (trigger_err[1]),
        .combiner_rb_sel     (trigger_sel[2]),
        .combiner_rb_ack     (trigger_ack[2]),
        .combiner_rb_rdata   (trigger_rdata[95:64]),
        .combiner_rb_err     (trigger_err[2])
    );

    // stage CRCs, converter SPI and housekeeping
    logic        crc_sel;
    logic        crc_we;
    logic [15:0] crc_addr;
    logic [31:0] crc_wdata;
    logic        crc_ack;
    logic [31:0] crc_rdata;
    logic        crc_err;

    regbus_stage crc_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_STAGE_CRC]),
        .fabric_sel   (fabric_sel[RB_STAGE_CRC]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_STAGE_CRC]),
        .fabric_rdata (fabric_rdata[32*RB_STAGE_CRC +: 32]),
        .fabric_err   (fabric_err[RB_STAGE_CRC]),
        .rb_sel       (crc_sel),
        .rb_we        (crc_we),
        .rb_addr      (crc_addr),
        .rb_wdata     (crc_wdata),
        .rb_ack       (crc_ack),
        .rb_rdata     (crc_rdata),
        .rb_err       (crc_err)
    );

    stage_crcs crcs (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp_unit[DSP_STAGE_CRC]),
        .cap_word            (cap_word),
        .cap_valid           (cap_valid),
        .cap_ts              (cap_ts),
        .lut_code            (lut_code),
        .lut_valid           (lut_valid),
        .lut_ts              (lut_ts[63:0]),
        .y_data              (y_data),
        .y_valid             (y_valid),
        .y_ts                (y_ts),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .ratio_log2          (ratio_log2),
        .crc_mem_valid       (crc_mem_valid),
        .crc_mem_word        (crc_mem_word),
        .crc_mem_first_index (crc_mem_first_index),
        .rb_sel              (crc_sel),
        .rb_we               (crc_we),
        .rb_addr             (crc_addr),
        .rb_wdata            (crc_wdata),
        .rb_ack              (crc_ack),
        .rb_rdata            (crc_rdata),
        .rb_err              (crc_err)
    );

    logic        spi_sel;
    logic        spi_we;
    logic [15:0] spi_addr;
    logic [31:0] spi_wdata;
    logic        spi_ack;
    logic [31:0] spi_rdata;
    logic        spi_err;

    regbus_stage spi_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_SPI]),
        .fabric_sel   (fabric_sel[RB_CONVERTER_SPI]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_CONVERTER_SPI]),
        .fabric_rdata (fabric_rdata[32*RB_CONVERTER_SPI +: 32]),
        .fabric_err   (fabric_err[RB_CONVERTER_SPI]),
        .rb_sel       (spi_sel),
        .rb_we        (spi_we),
        .rb_addr      (spi_addr),
        .rb_wdata     (spi_wdata),
        .rb_ack       (spi_ack),
        .rb_rdata     (spi_rdata),
        .rb_err       (spi_err)
    );

    converter_spi spi (
        .clk      (clk_dsp),
        .rst      (rst_dsp_unit[DSP_SPI]),
        .spi_sclk (adc_spi_sclk),
        .spi_mosi (adc_spi_mosi),
        .spi_miso (adc_spi_miso),
        .spi_cs_n (adc_spi_cs_n),
        .rb_sel   (spi_sel),
        .rb_we    (spi_we),
        .rb_addr  (spi_addr),
        .rb_wdata (spi_wdata),
        .rb_ack   (spi_ack),
        .rb_rdata (spi_rdata),
        .rb_err   (spi_err)
    );

    logic        housekeeping_sel;
    logic        housekeeping_we;
    logic [15:0] housekeeping_addr;
    logic [31:0] housekeeping_wdata;
    logic        housekeeping_ack;
    logic [31:0] housekeeping_rdata;
    logic        housekeeping_err;

    regbus_stage housekeeping_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_HOUSEKEEPING]),
        .fabric_sel   (fabric_sel[RB_HOUSEKEEPING]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_HOUSEKEEPING]),
        .fabric_rdata (fabric_rdata[32*RB_HOUSEKEEPING +: 32]),
        .fabric_err   (fabric_err[RB_HOUSEKEEPING]),
        .rb_sel       (housekeeping_sel),
        .rb_we        (housekeeping_we),
        .rb_addr      (housekeeping_addr),
        .rb_wdata     (housekeeping_wdata),
        .rb_ack       (housekeeping_ack),
        .rb_rdata     (housekeeping_rdata),
        .rb_err       (housekeeping_err)
    );

    // tick and fault status for housekeeping, a clock late, so the capture registers
    // that drive the lookups and the DSP block do not also reach across to housekeeping
    logic       housekeeping_tick;
    logic [3:0] housekeeping_faulted;

    (* keep *) always_ff @(posedge clk_dsp or posedge rst_dsp_unit[DSP_HOUSEKEEPING]) begin
        if (rst_dsp_unit[DSP_HOUSEKEEPING]) begin
            housekeeping_tick    <= 1'b0;
            housekeeping_faulted <= '0;
        end else begin
            housekeeping_tick    <= tick_pulse;
            housekeeping_faulted <= fault_slices;
        end
    end

    housekeeping housekeeping (
        .clk           (clk_dsp),
        .rst           (rst_dsp_unit[DSP_HOUSEKEEPING]),
        .pll_locked    ({usb_lock, main_lock}),
        .slice_aligned (slice_aligned),
        .slice_faulted (housekeeping_faulted),
        .memory_ready  (memory_ready),
        .usb_ready     (usb_up),
        .tick          (housekeeping_tick),
        .ts_preset     (ts_preset),
        .reset_request (reset_request),
        .led           (led),
        .rb_sel        (housekeeping_sel),
        .rb_we         (housekeeping_we),
        .rb_addr       (housekeeping_addr),
        .rb_wdata      (housekeeping_wdata),
        .rb_ack        (housekeeping_ack),
        .rb_rdata      (housekeeping_rdata),
        .rb_err        (housekeeping_err)
    );

    // host port and bridge
    logic bridge_reset_n;

    logic        host_sel;
    logic        host_we;
    logic [15:0] host_addr;
    logic [31:0] host_wdata;
    logic        host_ack;
    logic [31:0] host_rdata;
    logic        host_err;

    regbus_stage host_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_HOST]),
        .fabric_sel   (fabric_sel[RB_HOST_PORT]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_HOST_PORT]),
        .fabric_rdata (fabric_rdata[32*RB_HOST_PORT +: 32]),
        .fabric_err   (fabric_err[RB_HOST_PORT]),
        .rb_sel       (host_sel),
        .rb_we        (host_we),
        .rb_addr      (host_addr),
        .rb_wdata     (host_wdata),
        .rb_ack       (host_ack),
        .rb_rdata     (host_rdata),
        .rb_err       (host_err)
    );

    // The clock monitor's toggle flop is released at power-up only. A dsp reset must not
    // stop it, because the monitor would then take the bridge clock as lost.
    host_port host (
        .usb_pin_clk    (usb_clk),
        .pin_reset      (!main_lock),
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb_host),
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp_unit[DSP_HOST]),
        .usb_data       (usb_data),
        .usb_be         (usb_be),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (bridge_reset_n),
        .usb_pll_lock   (usb_lock),
        .usb_clock_lost (usb_clock_lost),
        .ro_data        (ro_data),
        .ro_last        (ro_last),
        .ro_valid       (ro_valid),
        .ro_open        (ro_open),
        .ro_ready       (ro_ready),
        .ro_accepted    (ro_accepted),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_wdata      (bus_wdata),
        .bus_done       (bus_done),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .bus_timeout    (bus_timeout),
        .rb_sel         (host_sel),
        .rb_we          (host_we),
        .rb_addr        (host_addr),
        .rb_wdata       (host_wdata),
        .rb_ack         (host_ack),
        .rb_rdata       (host_rdata),
        .rb_err         (host_err)
    );

    // bridge reset pin register, in its I/O cell
    OFS1P3BX bridge_reset_register (
        .PD (rst_dsp_unit[DSP_BRIDGE_PIN]), .D (bridge_reset_n), .SP (1'b1), .SCLK (clk_dsp), .Q (usb_reset_n));

    // overrange of any slice on a valid clock, flags are {ovr1, mark1, ovr0, mark0}
    logic [3:0]  slice_overrange;
    logic        overrange;
    logic [19:0] overrange_ts;

    for (genvar s = 0; s < 4; s++) begin : overrange_flags
        assign slice_overrange[s] = lut_valid[s] && (lut_flags[4*s + 3] || lut_flags[4*s + 1]);
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp_unit[DSP_ACQUISITION]) begin
        if (rst_dsp_unit[DSP_ACQUISITION])
            overrange <= 1'b0;
        else
            overrange <= slice_overrange != 4'h0;
    end

    // low bits of the clock's timestamp, enough for the output index modulo 128 at every ratio
    always_ff @(posedge clk_dsp)
        overrange_ts <= lut_ts[19:0];

    // acquisition manager and SDRAM controller
    // The controller's pin registers stay in the fabric and the pin registers below follow
    // them, so commands, write data and their enables reach the pins a clock later, all
    // together. Read data return two clocks later than the controller's default, one out
    // and one in.
    localparam int SDRAM_READ_LATENCY = 7;

    logic        memory_cke;
    logic        memory_cs_n;
    logic        memory_ras_n;
    logic        memory_cas_n;
    logic        memory_we_n;
    logic [1:0]  memory_ba;
    logic [12:0] memory_a;
    logic [3:0]  memory_dqm;
    logic [31:0] memory_dq_out;
    logic        memory_dq_oe;
    logic [31:0] memory_dq_in;

    logic [1:0]  acquisition_sel;
    logic        acquisition_we;
    logic [15:0] acquisition_addr;
    logic [31:0] acquisition_wdata;
    logic [1:0]  acquisition_ack;
    logic [63:0] acquisition_rdata;
    logic [1:0]  acquisition_err;

    regbus_stage #(
        .PORTS (2)
    ) acquisition_bus (
        .clk          (clk_dsp),
        .rst          (rst_dsp_unit[DSP_ACQUISITION]),
        .fabric_sel   (fabric_sel[RB_ACQUISITION +: 2]),
        .fabric_we    (fabric_we),
        .fabric_addr  (fabric_addr),
        .fabric_wdata (fabric_wdata),
        .fabric_ack   (fabric_ack[RB_ACQUISITION +: 2]),
        .fabric_rdata (fabric_rdata[32*RB_ACQUISITION +: 2*32]),
        .fabric_err   (fabric_err[RB_ACQUISITION +: 2]),
        .rb_sel       (acquisition_sel),
        .rb_we        (acquisition_we),
        .rb_addr      (acquisition_addr),
        .rb_wdata     (acquisition_wdata),
        .rb_ack       (acquisition_ack),
        .rb_rdata     (acquisition_rdata),
        .rb_err       (acquisition_err)
    );

    acq_manager #(
        .READ_LATENCY (SDRAM_READ_LATENCY)
    ) acquisition (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp_unit[DSP_ACQUISITION]),
        .clk_mem             (clk_mem),
        .rst_mem_power       (rst_mem_sequencer),
        .rst_mem             (rst_mem_acquisition),
        .rst_mem_readout     (rst_mem_readout),
        .clk_usb             (clk_usb),
        .rst_usb             (rst_usb_acquisition),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .out_tick            (out_tick),
        .flush               (flush),
        .run_start           (run_start),
        .run_ts              (run_ts),
        .ratio_log2          (ratio_log2),
        .overrange           (overrange),
        .overrange_ts        (overrange_ts),
        .lookup_valid        (lut_valid),
        .y_ts                (y_ts),
        .trig_valid          (trig_valid),
        .trig_ts             (trig_ts),
        .trig_source         (trig_source),
        .trig_arm            (trig_arm),
        .trig_accept         (trig_accept),
        .trig_accept_ts      (trig_accept_ts),
        .trig_retract        (trig_retract),
        .fault_slices        (fault_slices),
        .good_ts             (good_ts),
        .rb_sel              (acquisition_sel[0]),
        .rb_dir_sel          (acquisition_sel[1]),
        .rb_we               (acquisition_we),
        .rb_addr             (acquisition_addr),
        .rb_wdata            (acquisition_wdata),
        .rb_ack              (acquisition_ack[0]),
        .rb_rdata            (acquisition_rdata[31:0]),
        .rb_err              (acquisition_err[0]),
        .rb_dir_ack          (acquisition_ack[1]),
        .rb_dir_rdata        (acquisition_rdata[63:32]),
        .rb_dir_err          (acquisition_err[1]),
        .crc_mem_valid       (crc_mem_valid),
        .crc_mem_word        (crc_mem_word),
        .crc_mem_first_index (crc_mem_first_index),
        .memory_ready        (memory_ready),
        .ro_data             (ro_data),
        .ro_last             (ro_last),
        .ro_valid            (ro_valid),
        .ro_open             (ro_open),
        .ro_ready            (ro_ready),
        .ro_accepted         (ro_accepted),
        .sdram_cke           (memory_cke),
        .sdram_cs_n          (memory_cs_n),
        .sdram_ras_n         (memory_ras_n),
        .sdram_cas_n         (memory_cas_n),
        .sdram_we_n          (memory_we_n),
        .sdram_ba            (memory_ba),
        .sdram_a             (memory_a),
        .sdram_dqm           (memory_dqm),
        .sdram_dq_out        (memory_dq_out),
        .sdram_dq_oe         (memory_dq_oe),
        .sdram_dq_in         (memory_dq_in)
    );

    // SDRAM pin registers, in the I/O cells
    // Each is a primitive instance rather than an inferred flop, so synthesis cannot merge
    // the 32 identical enable registers into one that no I/O cell could hold.
    logic [15:0] pin_clear_next;
    logic [15:0] pin_clear;
    logic [7:0]  pin_preset_next;
    logic [7:0]  pin_preset;

    assign pin_clear_next  = {memory_cke, memory_ba, memory_a};
    assign pin_preset_next = {memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_dqm};

    assign {sdram_cke, sdram_ba, sdram_a}                             = pin_clear;
    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = pin_preset;

    for (genvar i = 0; i < 16; i++) begin : sdram_clear_pins
        OFS1P3DX register (
            .CD (rst_mem_pins), .D (pin_clear_next[i]), .SP (1'b1), .SCLK (clk_mem), .Q (pin_clear[i]));
    end

    for (genvar i = 0; i < 8; i++) begin : sdram_preset_pins
        OFS1P3BX register (
            .PD (rst_mem_pins), .D (pin_preset_next[i]), .SP (1'b1), .SCLK (clk_mem), .Q (pin_preset[i]));
    end

    logic [31:0] dq_pin_out;
    logic [31:0] dq_pin_release;
    logic [31:0] dq_pin_in;

    for (genvar i = 0; i < 32; i++) begin : sdram_data
        OFS1P3DX out_register (
            .CD (rst_mem_pins), .D (memory_dq_out[i]), .SP (1'b1), .SCLK (clk_mem), .Q (dq_pin_out[i]));

        OFS1P3BX release_register (
            .PD (rst_mem_pins), .D (!memory_dq_oe), .SP (1'b1), .SCLK (clk_mem), .Q (dq_pin_release[i]));

        IFS1P3DX in_register (
            .CD (rst_mem_pins), .D (dq_pin_in[i]), .SP (1'b1), .SCLK (clk_mem), .Q (memory_dq_in[i]));

        BB buffer (
            .I (dq_pin_out[i]),
            .T (dq_pin_release[i]),
            .O (dq_pin_in[i]),
            .B (sdram_dq[i])
        );
    end

    // SDRAM clock pin
    ODDRX1F sdram_clock_register (
        .SCLK (clk_mem_pin),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

endmodule
