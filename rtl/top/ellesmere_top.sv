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
    // CLKOP is the feedback and stays in phase with the pin, since a phase set on the
    // feedback output would be cancelled by the loop. It passes a global buffer as clk_usb
    // does, so the loop also takes out the clock-tree delay. clk_usb comes from CLKOS, which
    // leads the pin by USB_LEAD_EIGHTHS eighths of a vco cycle (0.25 ns each), set as a lag
    // of one period (five vco cycles) less the lead.
    localparam int USB_LAG_EIGHTHS = 5 * 8 - USB_LEAD_EIGHTHS;

    logic clk_usb;
    logic usb_feedback;
    logic usb_feedback_global;
    logic usb_lock;
    logic usb_clock_lost;

    (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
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
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (5),
        .CLKOP_CPHASE    (4),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (5),
        .CLKOS_CPHASE    (4 + USB_LAG_EIGHTHS / 8),
        .CLKOS_FPHASE    (USB_LAG_EIGHTHS % 8)
    ) usb_pll (
        .CLKI         (usb_clk),
        .CLKFB        (usb_feedback_global),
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
        .CLKOP        (usb_feedback),
        .CLKOS        (clk_usb),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (usb_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    DCCA usb_feedback_buffer (.CLKI(usb_feedback), .CE(1'b1), .CLKO(usb_feedback_global));

    // resets, asserted while the main PLL is unlocked or on a software request
    logic [6:0] reset_request;
    logic [3:0] lock_age;
    logic       requests_allowed;
    logic       rst_dsp;
    logic       rst_mem;
    logic       rst_usb;

    // Software requests are ignored for four clocks after lock, because housekeeping
    // that raises them is itself cleared by rst_dsp in those clocks.
    always_ff @(posedge clk_dsp or negedge main_lock) begin
        if (!main_lock)
            lock_age <= '0;
        else
            lock_age <= {lock_age[2:0], 1'b1};
    end

    assign requests_allowed = lock_age[3];

    reset_bridge dsp_reset     (.clk(clk_dsp), .arst(!main_lock || (requests_allowed && reset_request[6])),
                                .rst(rst_dsp));
    reset_bridge mem_reset     (.clk(clk_mem), .arst(!main_lock || (requests_allowed && reset_request[4])),
                                .rst(rst_mem));
    reset_bridge usb_reset     (.clk(clk_usb), .arst(!main_lock || !usb_lock || usb_clock_lost
                                                     || (requests_allowed && reset_request[5])), .rst(rst_usb));

    // USB domain status seen from the dsp clock
    logic usb_up;

    cdc_sync usb_status_sync (.clk(clk_dsp), .d(!rst_usb), .q(usb_up));

    // register bus
    logic                   bus_request;
    logic                   bus_write;
    logic [23:0]            bus_address;
    logic [31:0]            bus_wdata;
    logic                   bus_done;
    logic [31:0]            bus_rdata;
    logic                   bus_error;
    logic                   bus_timeout;
    logic [RB_UNITS-1:0]    rb_sel;
    logic                   rb_we;
    logic [15:0]            rb_addr;
    logic [31:0]            rb_wdata;
    logic [RB_UNITS-1:0]    rb_ack;
    logic [32*RB_UNITS-1:0] rb_rdata;
    logic [RB_UNITS-1:0]    rb_err;
    logic [RB_UNITS-1:0]    unit_down;

    regbus_fabric #(
        .UNITS (RB_UNITS)
    ) fabric (
        .clk         (clk_dsp),
        .rst         (rst_dsp),
        .bus_request (bus_request),
        .bus_write   (bus_write),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_error   (bus_error),
        .bus_timeout (bus_timeout),
        .rb_sel      (rb_sel),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (rb_ack),
        .rb_rdata    (rb_rdata),
        .rb_err      (rb_err),
        .unit_down   (unit_down)
    );

    // acquisition and readout signals
    logic        trig_arm;
    logic [63:0] trig_arm_ts;
    logic        trig_accept;
    logic [63:0] trig_accept_ts;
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
    logic [63:0]     good_ts;
    logic [3:0]      slice_hold;
    logic [3:0]      slice_aligned;
    logic [63:0]     clock_count;
    logic            tick_pulse;
    logic [63:0]     launch_marker_ts;
    logic            launch_marker_valid;
    logic [63:0]     launch_marker_count;
    logic [63:12]    ts_preset;

    capture capture (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp),
        .adc_dclk            ({adc3_dclk, adc2_dclk, adc1_dclk, adc0_dclk}),
        .adc_data            ({adc3_data, adc2_data, adc1_data, adc0_data}),
        .tick_in             (tick_in),
        .adc_sync            (adc_sync),
        .ts_preset           (ts_preset),
        .slice_reset_request (reset_request[3:0]),
        .rb_sel              (rb_sel[RB_CAPTURE +: 4]),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack[RB_CAPTURE +: 4]),
        .rb_rdata            (rb_rdata[32*RB_CAPTURE +: 4*32]),
        .rb_err              (rb_err[RB_CAPTURE +: 4]),
        .cap_word            (cap_word),
        .cap_valid           (cap_valid),
        .cap_ts              (cap_ts),
        .fault               (),
        .fault_slices        (fault_slices),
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
        lookup_slice lookup (
            .clk                (clk_dsp),
            .rst                (rst_dsp),
            .hold               (slice_hold[s]),
            .tick               (tick_pulse),
            .cap_word           (cap_word[32*s +: 32]),
            .cap_valid          (cap_valid),
            .cap_ts             (cap_ts),
            .lut_code           (lut_code[32*s +: 32]),
            .lut_flags          (lut_flags[4*s +: 4]),
            .lut_valid          (lut_valid[s]),
            .lut_ts             (lut_ts[64*s +: 64]),
            .table_rb_sel       (rb_sel[RB_LOOKUP + s]),
            .table_rb_we        (rb_we),
            .table_rb_addr      (rb_addr),
            .table_rb_wdata     (rb_wdata),
            .table_rb_ack       (rb_ack[RB_LOOKUP + s]),
            .table_rb_rdata     (rb_rdata[32*(RB_LOOKUP + s) +: 32]),
            .table_rb_err       (rb_err[RB_LOOKUP + s]),
            .histogram_rb_sel   (rb_sel[RB_HISTOGRAM + s]),
            .histogram_rb_we    (rb_we),
            .histogram_rb_addr  (rb_addr),
            .histogram_rb_wdata (rb_wdata),
            .histogram_rb_ack   (rb_ack[RB_HISTOGRAM + s]),
            .histogram_rb_rdata (rb_rdata[32*(RB_HISTOGRAM + s) +: 32]),
            .histogram_rb_err   (rb_err[RB_HISTOGRAM + s])
        );
    end

    // the correction unit serves the four slice windows on one port, slice in address bits 9:8
    logic        correction_sel;
    logic [1:0]  correction_slice;
    logic [1:0]  correction_slice_held;
    logic        correction_ack;
    logic [31:0] correction_rdata;
    logic        correction_err;

    always_comb begin
        correction_slice = 2'd0;
        for (int s = 1; s < 4; s++) begin
            if (rb_sel[RB_CORRECTION + s])
                correction_slice = 2'(s);
        end
    end

    assign correction_sel = rb_sel[RB_CORRECTION +: 4] != 4'h0;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp)
            correction_slice_held <= '0;
        else if (correction_sel)
            correction_slice_held <= correction_slice;
    end

    for (genvar s = 0; s < 4; s++) begin : correction_windows
        assign rb_ack[RB_CORRECTION + s]                  = correction_ack && correction_slice_held == 2'(s);
        assign rb_err[RB_CORRECTION + s]                  = correction_err && correction_slice_held == 2'(s);
        assign rb_rdata[32*(RB_CORRECTION + s) +: 32]     = correction_rdata;
    end

    // correction, combiner and cascade
    logic [8*17-1:0] y_data;
    logic            y_valid;
    logic [63:0]     y_ts;
    logic            flush;
    logic            out_valid;
    logic [15:0]     out_data;
    logic [63:0]     out_index;

    dsp_block dsp (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp),
        .lut_code            (lut_code),
        .lut_valid           (lut_valid),
        .lut_ts              (lut_ts[63:0]),
        .fault               (fault_slices),
        .y_data              (y_data),
        .y_valid             (y_valid),
        .y_ts                (y_ts),
        .flush               (flush),
        .segment_open        (),
        .segment_ts          (),
        .ratio_log2          (ratio_log2),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .correction_rb_sel   (correction_sel),
        .correction_rb_we    (rb_we),
        .correction_rb_addr  ({6'd0, correction_slice, rb_addr[7:0]}),
        .correction_rb_wdata (rb_wdata),
        .correction_rb_ack   (correction_ack),
        .correction_rb_rdata (correction_rdata),
        .correction_rb_err   (correction_err),
        .cascade_rb_sel      (rb_sel[RB_CASCADE]),
        .cascade_rb_we       (rb_we),
        .cascade_rb_addr     (rb_addr),
        .cascade_rb_wdata    (rb_wdata),
        .cascade_rb_ack      (rb_ack[RB_CASCADE]),
        .cascade_rb_rdata    (rb_rdata[32*RB_CASCADE +: 32]),
        .cascade_rb_err      (rb_err[RB_CASCADE])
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
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp)
            trig_arm_ts <= '0;
        else if (trig_arm)
            trig_arm_ts <= y_ts;
    end

    trigger_block triggers (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp),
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
        .trig_valid          (trig_valid),
        .trig_ts             (trig_ts),
        .trig_source         (trig_source),
        .trig_out            (trig_out),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .a_rb_sel            (rb_sel[RB_TRIGGER_A]),
        .a_rb_ack            (rb_ack[RB_TRIGGER_A]),
        .a_rb_rdata          (rb_rdata[32*RB_TRIGGER_A +: 32]),
        .a_rb_err            (rb_err[RB_TRIGGER_A]),
        .b_rb_sel            (rb_sel[RB_TRIGGER_B]),
        .b_rb_ack            (rb_ack[RB_TRIGGER_B]),
        .b_rb_rdata          (rb_rdata[32*RB_TRIGGER_B +: 32]),
        .b_rb_err            (rb_err[RB_TRIGGER_B]),
        .combiner_rb_sel     (rb_sel[RB_COMBINER]),
        .combiner_rb_ack     (rb_ack[RB_COMBINER]),
        .combiner_rb_rdata   (rb_rdata[32*RB_COMBINER +: 32]),
        .combiner_rb_err     (rb_err[RB_COMBINER])
    );

    // stage CRCs, converter SPI and housekeeping
    stage_crcs crcs (
        .clk                 (clk_dsp),
        .rst                 (rst_dsp),
        .cap_word            (cap_word),
        .cap_valid           (cap_valid),
        .cap_ts              (cap_ts),
        .lut_code            (lut_code),
        .lut_valid           (lut_valid[0]),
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
        .rb_sel              (rb_sel[RB_STAGE_CRC]),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack[RB_STAGE_CRC]),
        .rb_rdata            (rb_rdata[32*RB_STAGE_CRC +: 32]),
        .rb_err              (rb_err[RB_STAGE_CRC])
    );

    converter_spi spi (
        .clk      (clk_dsp),
        .rst      (rst_dsp),
        .spi_sclk (adc_spi_sclk),
        .spi_mosi (adc_spi_mosi),
        .spi_miso (adc_spi_miso),
        .spi_cs_n (adc_spi_cs_n),
        .rb_sel   (rb_sel[RB_CONVERTER_SPI]),
        .rb_we    (rb_we),
        .rb_addr  (rb_addr),
        .rb_wdata (rb_wdata),
        .rb_ack   (rb_ack[RB_CONVERTER_SPI]),
        .rb_rdata (rb_rdata[32*RB_CONVERTER_SPI +: 32]),
        .rb_err   (rb_err[RB_CONVERTER_SPI])
    );

    housekeeping housekeeping (
        .clk           (clk_dsp),
        .rst           (rst_dsp),
        .pll_locked    ({usb_lock, main_lock}),
        .slice_aligned (slice_aligned),
        .slice_faulted (fault_slices),
        .memory_ready  (memory_ready),
        .usb_ready     (usb_up),
        .tick          (tick_pulse),
        .ts_preset     (ts_preset),
        .reset_request (reset_request),
        .led           (led),
        .rb_sel        (rb_sel[RB_HOUSEKEEPING]),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack[RB_HOUSEKEEPING]),
        .rb_rdata      (rb_rdata[32*RB_HOUSEKEEPING +: 32]),
        .rb_err        (rb_err[RB_HOUSEKEEPING])
    );

    // host port and bridge
    logic bridge_reset_n;

    // The clock monitor's toggle flop is released at power-up only. A dsp reset must not
    // stop it, because the monitor would then take the bridge clock as lost.
    host_port host (
        .usb_pin_clk    (usb_clk),
        .pin_reset      (!main_lock),
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb),
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp),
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
        .rb_sel         (rb_sel[RB_HOST_PORT]),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack[RB_HOST_PORT]),
        .rb_rdata       (rb_rdata[32*RB_HOST_PORT +: 32]),
        .rb_err         (rb_err[RB_HOST_PORT])
    );

    // bridge reset pin register, in its I/O cell
    OFS1P3BX bridge_reset_register (
        .PD (rst_dsp), .D (bridge_reset_n), .SP (1'b1), .SCLK (clk_dsp), .Q (usb_reset_n));

    // overrange of any slice on a valid clock, flags are {ovr1, mark1, ovr0, mark0}
    logic [3:0] slice_overrange;
    logic       overrange;

    for (genvar s = 0; s < 4; s++) begin : overrange_flags
        assign slice_overrange[s] = lut_valid[s] && (lut_flags[4*s + 3] || lut_flags[4*s + 1]);
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp)
            overrange <= 1'b0;
        else
            overrange <= slice_overrange != 4'h0;
    end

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

    acq_manager #(
        .READ_LATENCY (SDRAM_READ_LATENCY)
    ) acquisition (
        .clk_dsp             (clk_dsp),
        .rst_dsp             (rst_dsp),
        .clk_mem             (clk_mem),
        .rst_mem             (rst_mem),
        .clk_usb             (clk_usb),
        .rst_usb             (rst_usb),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .out_index           (out_index),
        .flush               (flush),
        .ratio_log2          (ratio_log2),
        .overrange           (overrange),
        .trig_valid          (trig_valid),
        .trig_ts             (trig_ts),
        .trig_source         (trig_source),
        .trig_arm            (trig_arm),
        .trig_accept         (trig_accept),
        .trig_accept_ts      (trig_accept_ts),
        .fault_slices        (fault_slices),
        .good_ts             (good_ts),
        .rb_sel              (rb_sel[RB_ACQUISITION]),
        .rb_dir_sel          (rb_sel[RB_DIRECTORY]),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_ack              (rb_ack[RB_ACQUISITION]),
        .rb_rdata            (rb_rdata[32*RB_ACQUISITION +: 32]),
        .rb_err              (rb_err[RB_ACQUISITION]),
        .rb_dir_ack          (rb_ack[RB_DIRECTORY]),
        .rb_dir_rdata        (rb_rdata[32*RB_DIRECTORY +: 32]),
        .rb_dir_err          (rb_err[RB_DIRECTORY]),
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
            .CD (rst_mem), .D (pin_clear_next[i]), .SP (1'b1), .SCLK (clk_mem), .Q (pin_clear[i]));
    end

    for (genvar i = 0; i < 8; i++) begin : sdram_preset_pins
        OFS1P3BX register (
            .PD (rst_mem), .D (pin_preset_next[i]), .SP (1'b1), .SCLK (clk_mem), .Q (pin_preset[i]));
    end

    logic [31:0] dq_pin_out;
    logic [31:0] dq_pin_release;
    logic [31:0] dq_pin_in;

    for (genvar i = 0; i < 32; i++) begin : sdram_data
        OFS1P3DX out_register (
            .CD (rst_mem), .D (memory_dq_out[i]), .SP (1'b1), .SCLK (clk_mem), .Q (dq_pin_out[i]));

        OFS1P3BX release_register (
            .PD (rst_mem), .D (!memory_dq_oe), .SP (1'b1), .SCLK (clk_mem), .Q (dq_pin_release[i]));

        IFS1P3DX in_register (
            .CD (rst_mem), .D (dq_pin_in[i]), .SP (1'b1), .SCLK (clk_mem), .Q (memory_dq_in[i]));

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
