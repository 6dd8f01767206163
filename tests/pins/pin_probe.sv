module pin_probe (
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

  logic clk_dsp, clk_mem, clk_mem_pin, clk_usb;
  logic dsp_lock, usb_lock, usb_pll_reset;

  // reference pll, vco 500 MHz
  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"), .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1)
  ) reference_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(ref_clk), .CLKFB(clk_dsp),
    .CLKOP(clk_dsp), .CLKOS(clk_mem), .CLKOS2(clk_mem_pin), .CLKOS3(),
    .CLKINTFB(), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(dsp_lock), .INTLOCK(), .REFCLK()
  );

  // usb pll, reset by the clock monitor
  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1)
  ) usb_pll (
    .RST(usb_pll_reset), .STDBY(1'b0), .CLKI(usb_clk), .CLKFB(clk_usb),
    .CLKOP(clk_usb), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .CLKINTFB(), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(usb_lock), .INTLOCK(), .REFCLK()
  );

  // usb clock activity, toggled ahead of the pll
  logic usb_toggle = 1'b0;
  always_ff @(posedge usb_clk) usb_toggle <= ~usb_toggle;

  logic [2:0] usb_toggle_sync = '0;
  logic [6:0] usb_idle = '0;
  always_ff @(posedge clk_dsp) begin
    usb_toggle_sync <= {usb_toggle_sync[1:0], usb_toggle};
    if (usb_toggle_sync[2] != usb_toggle_sync[1])
      usb_idle <= '0;
    else if (!usb_idle[6])
      usb_idle <= usb_idle + 7'd1;
  end
  assign usb_pll_reset = usb_idle[6];

  // slice capture
  logic [3:0] dclk;
  logic [31:0] data;
  assign dclk = {adc3_dclk, adc2_dclk, adc1_dclk, adc0_dclk};
  assign data = {adc3_data, adc2_data, adc1_data, adc0_data};

  logic [3:0] slice_parity;
  logic [3:0] delay_move;

  for (genvar s = 0; s < 4; s++) begin : slice
    logic eclk, sclk;
    logic [31:0] word;
    logic [31:0] word_q;

    ECLKSYNCB edge_sync (.ECLKI(dclk[s]), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    for (genvar l = 0; l < 8; l++) begin : lane
      logic delayed;
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(data[8*s+l]), .LOADN(1'b1), .MOVE(delay_move[s]), .DIRECTION(1'b0),
        .Z(delayed), .CFLAG()
      );
      IDDRX2F gearbox (
        .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(word[4*l]), .Q1(word[4*l+1]), .Q2(word[4*l+2]), .Q3(word[4*l+3])
      );
    end

    always_ff @(posedge sclk) word_q <= word;

    logic [2:0] parity_sync = '0;
    always_ff @(posedge clk_dsp) parity_sync <= {parity_sync[1:0], ^word_q};
    assign slice_parity[s] = parity_sync[2];
  end

  // sync launch and spi
  logic [9:0] tick_count = '0;
  always_ff @(posedge clk_dsp) tick_count <= tick_count + 10'd1;
  assign delay_move = {4{tick_count[9]}};

  for (genvar side = 0; side < 2; side++) begin : converter_side
    logic launch, launch_delayed;
    ODDRX1F sync_register (.D0(tick_count[9]), .D1(tick_count[9]), .SCLK(clk_dsp), .RST(1'b0), .Q(launch));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) sync_delay (
      .A(launch), .LOADN(1'b1), .MOVE(tick_count[8]), .DIRECTION(1'b0),
      .Z(launch_delayed), .CFLAG()
    );
    assign adc_sync[side] = launch_delayed;
    always_ff @(posedge clk_dsp) begin
      adc_spi_sclk[side] <= tick_count[3];
      adc_spi_mosi[side] <= tick_count[4] ^ adc_spi_miso[side];
    end
  end
  always_ff @(posedge clk_dsp) adc_spi_cs_n <= tick_count[8:5];

  // sdram
  logic [12:0] memory_count = '0;
  always_ff @(posedge clk_mem) memory_count <= memory_count + 13'd1;
  ODDRX1F sdram_clock (.D0(1'b0), .D1(1'b1), .SCLK(clk_mem_pin), .RST(1'b0), .Q(sdram_clk));

  logic [31:0] sdram_read = '0;
  always_ff @(posedge clk_mem) begin
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= memory_count[4:0];
    sdram_ba <= memory_count[6:5];
    sdram_a <= memory_count;
    sdram_dqm <= memory_count[10:7];
    sdram_read <= sdram_dq;
  end
  assign sdram_dq = memory_count[12] ? {19'd0, memory_count} : 'z;

  // usb bridge
  logic [35:0] usb_read = '0;
  logic [7:0] usb_count = '0;
  always_ff @(posedge clk_usb) begin
    usb_count <= usb_count + 8'd1;
    usb_read <= {usb_be, usb_data};
    usb_wr_n <= usb_txe_n | usb_count[0];
    usb_rd_n <= usb_rxf_n | usb_count[1];
    usb_oe_n <= usb_rxf_n;
    usb_reset_n <= usb_lock;
  end
  assign usb_data = usb_count[7] ? {24'd0, usb_count} : 'z;
  assign usb_be = usb_count[7] ? 4'hF : 'z;

  // timebase and trigger
  logic [1:0] trigger_edges;
  IDDRX1F trigger_register (.D(trig_in), .SCLK(clk_dsp), .RST(1'b0), .Q0(trigger_edges[0]), .Q1(trigger_edges[1]));

  logic [2:0] tick_sync = '0;
  logic trigger_seen, memory_parity, usb_parity;
  always_ff @(posedge clk_dsp) begin
    tick_sync <= {tick_sync[1:0], tick_in};
    trigger_seen <= |trigger_edges;
    trig_out <= trigger_seen ^ tick_sync[2];
    led <= slice_parity ^ {2'd0, memory_parity, usb_parity};
  end

  always_ff @(posedge clk_mem) memory_parity <= ^sdram_read ^ dsp_lock;
  always_ff @(posedge clk_usb) usb_parity <= ^usb_read;

endmodule
