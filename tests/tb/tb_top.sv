`timescale 1ns/1ps

module tb_top;

  // Board figures, assumed: an FPGA output reaches a device after the middle of
  // the 1.5 to 4.0 ns output delay plus 0.5 ns of trace, and a device output
  // reaches the FPGA after 0.5 ns of trace. Device delays live in the models.
  localparam real OUT_DELAY = 3.25;
  localparam real IN_DELAY = 0.5;
  localparam logic [31:0] ID_VALUE = 32'hE11E5DEC;

  logic ref_clk;

  wire adc0_dclk, adc1_dclk, adc2_dclk, adc3_dclk;
  wire [7:0] adc0_data, adc1_data, adc2_data, adc3_data;
  wire [1:0] adc_sync;
  wire [1:0] adc_spi_sclk;
  wire [1:0] adc_spi_mosi;
  wire [1:0] adc_spi_miso;
  wire [3:0] adc_spi_cs_n;

  wire sdram_clk;
  wire sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  wire usb_clk;
  wire [31:0] usb_data;
  wire [3:0] usb_be;
  wire usb_txe_n, usb_rxf_n;
  wire usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;

  wire tick_in;
  wire trig_in;
  wire trig_out;
  wire [3:0] led;

  ellesmere_top dut (
    .ref_clk(ref_clk),
    .adc0_dclk(adc0_dclk), .adc1_dclk(adc1_dclk), .adc2_dclk(adc2_dclk), .adc3_dclk(adc3_dclk),
    .adc0_data(adc0_data), .adc1_data(adc1_data), .adc2_data(adc2_data), .adc3_data(adc3_data),
    .adc_sync(adc_sync),
    .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_miso(adc_spi_miso),
    .adc_spi_cs_n(adc_spi_cs_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n),
    .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_reset_n(usb_reset_n),
    .tick_in(tick_in), .trig_in(trig_in), .trig_out(trig_out), .led(led)
  );

  // reference
  initial begin
    ref_clk = 1'b0;
    forever #5 ref_clk = ~ref_clk;
  end

  // board delays
  wire [1:0] sync_board;
  wire [1:0] sclk_board;
  wire [1:0] mosi_board;
  wire [3:0] cs_board;
  wire [1:0] miso_model;
  wire sdram_clk_board;
  wire sdram_cke_board, sdram_cs_board, sdram_ras_board, sdram_cas_board, sdram_we_board;
  wire [1:0] sdram_ba_board;
  wire [12:0] sdram_a_board;
  wire [3:0] sdram_dqm_board;
  wire [31:0] sdram_dq_board;
  wire [31:0] memory_dq_out;
  wire memory_dq_oe;
  wire [31:0] memory_dq_late;
  wire memory_oe_late;
  wire bridge_clk;
  wire [31:0] usb_data_board;
  wire [3:0] usb_be_board;
  wire usb_wr_board, usb_rd_board, usb_oe_board, usb_reset_board;
  wire [31:0] bridge_data_out;
  wire bridge_data_oe;
  wire [31:0] bridge_data_late;
  wire bridge_oe_late;
  wire bridge_txe_n, bridge_rxf_n;

  // one assignment per SYNC line: an inertial delay on the pair would hold back the
  // earlier side's edge to the later side's whenever the two sides' delays differ
  assign #(OUT_DELAY) sync_board[0] = adc_sync[0];
  assign #(OUT_DELAY) sync_board[1] = adc_sync[1];
  assign #(OUT_DELAY) sclk_board = adc_spi_sclk;
  assign #(OUT_DELAY) mosi_board = adc_spi_mosi;
  assign #(OUT_DELAY) cs_board = adc_spi_cs_n;
  assign #(IN_DELAY) adc_spi_miso = miso_model;

  assign #(OUT_DELAY) sdram_clk_board = sdram_clk;
  assign #(OUT_DELAY) sdram_cke_board = sdram_cke;
  assign #(OUT_DELAY) sdram_cs_board = sdram_cs_n;
  assign #(OUT_DELAY) sdram_ras_board = sdram_ras_n;
  assign #(OUT_DELAY) sdram_cas_board = sdram_cas_n;
  assign #(OUT_DELAY) sdram_we_board = sdram_we_n;
  assign #(OUT_DELAY) sdram_ba_board = sdram_ba;
  assign #(OUT_DELAY) sdram_a_board = sdram_a;
  assign #(OUT_DELAY) sdram_dqm_board = sdram_dqm;
  assign #(OUT_DELAY) sdram_dq_board = sdram_dq;
  assign #(IN_DELAY) memory_dq_late = memory_dq_out;
  assign #(IN_DELAY) memory_oe_late = memory_dq_oe;
  assign sdram_dq = memory_oe_late ? memory_dq_late : 32'bz;

  assign #(IN_DELAY) usb_clk = bridge_clk;
  assign #(OUT_DELAY) usb_data_board = usb_data;
  assign #(OUT_DELAY) usb_be_board = usb_be;
  assign #(OUT_DELAY) usb_wr_board = usb_wr_n;
  assign #(OUT_DELAY) usb_rd_board = usb_rd_n;
  assign #(OUT_DELAY) usb_oe_board = usb_oe_n;
  assign #(OUT_DELAY) usb_reset_board = usb_reset_n;
  assign #(IN_DELAY) bridge_data_late = bridge_data_out;
  assign #(IN_DELAY) bridge_oe_late = bridge_data_oe;
  assign #(IN_DELAY) usb_txe_n = bridge_txe_n;
  assign #(IN_DELAY) usb_rxf_n = bridge_rxf_n;
  assign usb_data = bridge_oe_late ? bridge_data_late : 32'bz;
  assign usb_be = bridge_oe_late ? 4'hF : 4'bz;

  // converters
  wire [3:0] miso;
  wire [3:0] miso_enable;

  adc_model #(.SLICE(0)) adc0 (
    .sync(sync_board[0]), .spi_sclk(sclk_board[0]), .spi_mosi(mosi_board[0]), .spi_cs_n(cs_board[0]),
    .spi_miso(miso[0]), .spi_miso_enable(miso_enable[0]), .dclk(adc0_dclk), .data(adc0_data));
  adc_model #(.SLICE(1)) adc1 (
    .sync(sync_board[0]), .spi_sclk(sclk_board[0]), .spi_mosi(mosi_board[0]), .spi_cs_n(cs_board[1]),
    .spi_miso(miso[1]), .spi_miso_enable(miso_enable[1]), .dclk(adc1_dclk), .data(adc1_data));
  adc_model #(.SLICE(2)) adc2 (
    .sync(sync_board[1]), .spi_sclk(sclk_board[1]), .spi_mosi(mosi_board[1]), .spi_cs_n(cs_board[2]),
    .spi_miso(miso[2]), .spi_miso_enable(miso_enable[2]), .dclk(adc2_dclk), .data(adc2_data));
  adc_model #(.SLICE(3)) adc3 (
    .sync(sync_board[1]), .spi_sclk(sclk_board[1]), .spi_mosi(mosi_board[1]), .spi_cs_n(cs_board[3]),
    .spi_miso(miso[3]), .spi_miso_enable(miso_enable[3]), .dclk(adc3_dclk), .data(adc3_data));

  assign miso_model[0] = miso_enable[0] ? miso[0] : miso_enable[1] ? miso[1] : 1'b0;
  assign miso_model[1] = miso_enable[2] ? miso[2] : miso_enable[3] ? miso[3] : 1'b0;

  // memory
  sdram_model memory (
    .clk(sdram_clk_board), .cke(sdram_cke_board), .cs_n(sdram_cs_board), .ras_n(sdram_ras_board),
    .cas_n(sdram_cas_board), .we_n(sdram_we_board), .ba(sdram_ba_board), .a(sdram_a_board),
    .dqm(sdram_dqm_board), .dq_in(sdram_dq_board), .dq_out(memory_dq_out), .dq_oe(memory_dq_oe)
  );

  // bridge and host
  usb_host_model host (
    .usb_clk(bridge_clk), .usb_data(usb_data_board), .usb_be(usb_be_board),
    .data_out(bridge_data_out), .data_oe(bridge_data_oe), .usb_txe_n(bridge_txe_n),
    .usb_rxf_n(bridge_rxf_n), .usb_wr_n(usb_wr_board), .usb_rd_n(usb_rd_board),
    .usb_oe_n(usb_oe_board), .usb_reset_n(usb_reset_board)
  );

  timebase_model timebase (
    .tick(tick_in), .trigger(trig_in)
  );


  // command sequencer
  int errors;
  int log_file;
  real time_limit;

  // end of each slice's training sweep, the instant a failed training is decided
  logic [3:0] training_seen = '0;

  always @(posedge ref_clk) begin
    if (dut.capture.slice_training !== training_seen) begin
      if (log_file != 0) $fwrite(log_file, "training %0.3f %h\n", $realtime, dut.capture.slice_training);
      training_seen = dut.capture.slice_training;
    end
  end

  // launches and REALIGN commands of the capture unit, which fix the numbering, and
  // clock monitor window ends, which move good_ts
  always @(posedge dut.capture.clk_dsp) begin
    if (log_file != 0 && dut.capture.launch_pulse === 1'b1) $fwrite(log_file, "launch %0.3f\n", $realtime);
    if (log_file != 0 && dut.capture.window_end === 1'b1) $fwrite(log_file, "window %0.3f\n", $realtime);
    if (log_file != 0 && dut.capture.realign_command === 1'b1)
      $fwrite(log_file, "realign_command %0.3f\n", $realtime);
  end

  // lookup valid of each slice where it changes, with the timestamp of the clock. A clock
  // in which no slice is valid takes the timestamp of the clock before plus 8.
  logic [3:0] lookup_valid_seen = '0;
  logic [63:0] lookup_ts_last = '0;

  always @(posedge dut.clk_dsp) begin
    logic [63:0] stamp;
    stamp = lookup_ts_last + 64'd8;
    for (int s = 3; s >= 0; s--)
      if (dut.lut_valid[s] === 1'b1) stamp = dut.lut_ts[64*s +: 64];
    if (log_file != 0 && dut.lut_valid !== lookup_valid_seen)
      $fwrite(log_file, "lookup_valid %0.3f %h %0d\n", $realtime, dut.lut_valid, stamp);
    lookup_valid_seen = dut.lut_valid;
    lookup_ts_last = stamp;
  end

  // corrected stream valid where it changes, with y_ts of the clock
  logic y_valid_seen = 1'b0;

  always @(posedge dut.clk_dsp) begin
    if (log_file != 0 && dut.y_valid !== y_valid_seen)
      $fwrite(log_file, "y_valid %0.3f %0d %0d\n", $realtime, dut.y_valid, dut.y_ts);
    y_valid_seen = dut.y_valid;
  end

  // at the acquisition manager's ports: each trigger with y_ts of its clock, each
  // acceptance, the first clock of each flush and the first output of each run of
  // consecutive output indices with the last output before it
  logic flush_seen = 1'b0;
  logic output_seen = 1'b0;
  logic [63:0] output_next = '0;

  always @(posedge dut.clk_dsp) begin
    if (log_file != 0 && dut.trig_valid === 1'b1)
      $fwrite(log_file, "trigger_port %0.3f %0d %0d %0d\n", $realtime, dut.trig_ts, dut.trig_source, dut.y_ts);
    if (log_file != 0 && dut.trig_accept === 1'b1)
      $fwrite(log_file, "trigger_accept %0.3f %0d\n", $realtime, dut.trig_accept_ts);
    if (log_file != 0 && dut.flush === 1'b1 && !flush_seen) $fwrite(log_file, "flush %0.3f\n", $realtime);
    flush_seen = dut.flush === 1'b1;
    if (dut.out_valid === 1'b1) begin
      if (log_file != 0 && (!output_seen || dut.out_index !== output_next))
        $fwrite(log_file, "output_run %0.3f %0d %0d\n", $realtime, dut.out_index, output_next - 64'd1);
      output_seen = 1'b1;
      output_next = dut.out_index + 64'd1;
    end
  end

  // No output reaches the record engine while it waits to handle a flush or a fault. The
  // netlist keeps neither the engine's parameter nor its registers, so the check runs on
  // the RTL.
`ifndef GATE_LEVEL
  int flush_wait = 0;

  always @(posedge dut.clk_dsp) begin
    if (dut.acquisition.rst_record !== 1'b0) begin
      flush_wait = 0;
    end else begin
      if (dut.acquisition.record.out_valid === 1'b1 && flush_wait != 0)
        error($sformatf("output %0d reached the record engine %0d clocks before its flush was handled",
                        dut.acquisition.record.out_index, flush_wait - 1));
      if (dut.acquisition.record.flush === 1'b1 || dut.acquisition.record.fault_late === 1'b1)
        flush_wait = dut.acquisition.record.FLUSH_DELAY;
      else if (flush_wait != 0)
        flush_wait--;
    end
  end
`endif

  task automatic error(input string message);
    errors++;
    $display("%t tb: ERROR %s", $realtime, message);
    if (log_file != 0) $fwrite(log_file, "error %0.3f %s\n", $realtime, message);
  endtask

  // no port accepts a transfer while the logic behind it is in reset
  // WR_N stops on the first clk_usb edge of a USB reset, so that the image knows whether
  // the bridge took the word of that clock (host port chapter).
  reset_port_check #(.NAME("bridge WR_N"), .GRACE(1)) bridge_write_check (
    .clk(dut.clk_usb), .in_reset(dut.rst_usb_host), .accept(usb_wr_n === 1'b0));
  reset_port_check #(.NAME("bridge RD_N")) bridge_read_check (
    .clk(dut.clk_usb), .in_reset(dut.rst_usb_host), .accept(usb_rd_n === 1'b0 || usb_oe_n === 1'b0));
  reset_port_check #(.NAME("readout stream")) readout_check (
    .clk(dut.clk_usb), .in_reset(dut.rst_usb_host || dut.rst_usb_acquisition),
    .accept(dut.ro_valid && dut.ro_ready));
  reset_port_check #(.NAME("SDRAM command")) sdram_check (
    .clk(dut.clk_mem), .in_reset(dut.rst_mem_pins), .accept(sdram_cs_n === 1'b0));

  // words the bridge takes from the assertion of a USB reset until WR_N has stopped,
  // which is the acceptance of the reset's own clock
  int reset_clock_words;
  logic reset_clock_strobe;

  always @(posedge dut.rst_usb_host) begin
    int words_before;
    reset_clock_strobe = usb_wr_n === 1'b0;
    words_before = host.words_from_image;
    @(posedge dut.clk_usb);
    #(OUT_DELAY + IN_DELAY + 10.0);
    reset_clock_words = host.words_from_image - words_before;
  end

  // reset of one domain, probed inside the image
  function automatic logic in_reset(input string domain);
    case (domain)
      "usb":    return dut.rst_usb_host || dut.rst_usb_acquisition;
      "dsp":    return dut.rst_dsp_unit != '0;
      "memory": return dut.rst_mem_acquisition || dut.rst_mem_pins;
      "slice0": return dut.capture.rst_slice[0];
      "slice1": return dut.capture.rst_slice[1];
      "slice2": return dut.capture.rst_slice[2];
      "slice3": return dut.capture.rst_slice[3];
      default:  $fatal(1, "tb: no domain %s", domain);
    endcase
  endfunction

  task automatic domain_clock(input string domain);
    case (domain)
      "usb":    @(posedge dut.clk_usb);
      "dsp":    @(posedge dut.clk_dsp);
      "memory": @(posedge dut.clk_mem);
      "slice0": @(posedge dut.capture.clk_slice[0]);
      "slice1": @(posedge dut.capture.clk_slice[1]);
      "slice2": @(posedge dut.capture.clk_slice[2]);
      "slice3": @(posedge dut.capture.clk_slice[3]);
      default:  $fatal(1, "tb: no domain %s", domain);
    endcase
  endtask

  // A software reset of one domain in mid-traffic. Identity reads are queued at the
  // bridge from the clock the reset is seen until it ends, so a request waits at the
  // image in the first clock after the reset ends. A USB reset must leave them all to be answered, a DSP
  // reset may answer those that arrive during it with a bus error at word 0.
  task automatic domain_reset(input string domain, input logic [31:0] reset_bits, input int reads,
                              input real timeout);
    logic [31:0] none [0:7];
    logic [7:0] tags [$];
    logic [7:0] tag;
    logic ok;
    logic answered;
    int rxf_stall;
    real limit;
    for (int i = 0; i < 8; i++) none[i] = '0;
    host.post_write(32'h3, reset_bits);
    limit = $realtime + timeout;
    while (!in_reset(domain) && $realtime < limit) #1;
    if (!in_reset(domain)) begin
      error($sformatf("%s reset not seen within %0.0f ns of its request", domain, timeout));
      return;
    end
    if (log_file != 0) $fwrite(log_file, "reset_asserted %0.3f %s\n", $realtime, domain);
    rxf_stall = host.stall_read_percent;
    host.stall_read_percent = 0;
    host.read_stall = 0;
    for (int i = 0; i < reads; i++) begin
      host.request(8'h02, 32'h0, 1, none, tag);
      tags.push_back(tag);
    end
    limit = $realtime + timeout;
    while (in_reset(domain) && $realtime < limit) begin
      if (host.to_image.size() < 4) begin
        host.request(8'h02, 32'h0, 1, none, tag);
        tags.push_back(tag);
      end
      #1;
    end
    if (in_reset(domain)) begin
      error($sformatf("%s reset still asserted after %0.0f ns", domain, timeout));
      host.stall_read_percent = rxf_stall;
      return;
    end
    domain_clock(domain);
    if (usb_rxf_n !== 1'b0) error($sformatf("no request waits at the bridge in the first clock after the %s reset", domain));
    host.stall_read_percent = rxf_stall;
    if (log_file != 0) $fwrite(log_file, "reset_released %0.3f %s %0d\n", $realtime, domain, usb_rxf_n === 1'b0);
    if (log_file != 0 && domain == "usb")
      $fwrite(log_file, "reset_clock %0.3f %0d %0d\n", $realtime, reset_clock_strobe, reset_clock_words);
    answered = 1'b0;
    foreach (tags[i]) begin
      host.wait_reply(tags[i], ok);
      if (!ok) begin
        error($sformatf("no reply to identity read %0d after the %s reset", i, domain));
        continue;
      end
      if (host.reply_type[tags[i]] == 8'h82 && host.reply_length[tags[i]] == 2 &&
          host.reply_words[tags[i]][1] === 32'h0 && host.reply_words[tags[i]][0] === ID_VALUE) begin
        answered = 1'b1;
      end else if (domain == "dsp" && !answered && host.reply_type[tags[i]] == 8'h82 &&
                   host.reply_length[tags[i]] == 2 && host.reply_words[tags[i]][1] === 32'h1 &&
                   host.reply_words[tags[i]][0] === 32'h0) begin
        if (log_file != 0) $fwrite(log_file, "reset_error_reply %0.3f %s %0d\n", $realtime, domain, i);
      end else begin
        error($sformatf("identity read %0d after the %s reset: type %h length %0d words %h %h", i, domain,
                        host.reply_type[tags[i]], host.reply_length[tags[i]], host.reply_words[tags[i]][0],
                        host.reply_words[tags[i]][1]));
      end
    end
    if (!answered) error($sformatf("no identity read answered after the %s reset", domain));
  endtask

  task automatic stop_converter(input int slice, input real duration, input logic reset);
    case (slice)
      0: if (reset) adc0.range_reset(duration); else adc0.stop_clock(duration);
      1: if (reset) adc1.range_reset(duration); else adc1.stop_clock(duration);
      2: if (reset) adc2.range_reset(duration); else adc2.stop_clock(duration);
      3: if (reset) adc3.range_reset(duration); else adc3.stop_clock(duration);
      default: error($sformatf("no converter %0d", slice));
    endcase
  endtask

  function automatic int model_errors();
    return adc0.errors + adc1.errors + adc2.errors + adc3.errors + host.errors + memory.errors;
  endfunction

  task automatic split(input string line, output string fields [$]);
    string field;
    fields = {};
    field = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (field.len() > 0) fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(line[i])};
      end
    end
    if (field.len() > 0) fields.push_back(field);
  endtask

  // The board's SYNC timing: each converter's marker slot on one tick against
  // converter 0's, written to the per-slice offset registers.
  task automatic sync_offsets(input int shift, input logic [31:0] a0, input logic [31:0] a1,
                              input logic [31:0] a2, input logic [31:0] a3);
    int seen;
    longint slots [0:3];
    real times [0:3];
    logic [31:0] addresses [0:3];
    logic [31:0] data [0:7];
    logic [31:0] status;
    int offset;
    addresses = '{a0, a1, a2, a3};
    seen = adc0.marker_count;
    while (adc0.marker_count == seen) #100;
    #200;
    slots = '{adc0.last_marker_slot, adc1.last_marker_slot, adc2.last_marker_slot, adc3.last_marker_slot};
    times = '{adc0.last_marker_time, adc1.last_marker_time, adc2.last_marker_time, adc3.last_marker_time};
    for (int s = 0; s < 4; s++) begin
      if (times[s] < times[0] - 10.0 || times[s] > times[0] + 10.0)
        error($sformatf("converter %0d has no marker on converter 0's tick", s));
      offset = int'(slots[s] - slots[0]);
      for (int i = 0; i < 8; i++) data[i] = '0;
      data[0] = 32'(offset & 8'hFF) << shift;
      host.write_words(8'h01, addresses[s], 1, data, status);
      if (status !== 32'h0) error($sformatf("offset write %h status %h", addresses[s], status));
      if (log_file != 0) $fwrite(log_file, "offset %0.3f %0d %0d %0d\n", $realtime, s, offset, slots[s]);
    end
  endtask

  // A bin near full is preset in the histogram RAM, because counting one up from zero
  // would take 2^36 samples.
  task automatic histogram_preset(input int slice, input int lane, input int bin, input logic [35:0] value);
`ifdef GATE_LEVEL
    // the netlist holds the bins in DP16KD cells, so there is no array to preset
    error("histogram preset needs the RTL");
`else
    case (slice * 2 + lane)
      0: dut.lookups[0].lookup.histogram.lanes[0].counter.bin_memory[bin] = value;
      1: dut.lookups[0].lookup.histogram.lanes[1].counter.bin_memory[bin] = value;
      2: dut.lookups[1].lookup.histogram.lanes[0].counter.bin_memory[bin] = value;
      3: dut.lookups[1].lookup.histogram.lanes[1].counter.bin_memory[bin] = value;
      4: dut.lookups[2].lookup.histogram.lanes[0].counter.bin_memory[bin] = value;
      5: dut.lookups[2].lookup.histogram.lanes[1].counter.bin_memory[bin] = value;
      6: dut.lookups[3].lookup.histogram.lanes[0].counter.bin_memory[bin] = value;
      7: dut.lookups[3].lookup.histogram.lanes[1].counter.bin_memory[bin] = value;
      default: error($sformatf("no histogram lane %0d of slice %0d", lane, slice));
    endcase
`endif
  endtask

  task automatic need(input string fields [$], input int count, input int line_number);
    if (fields.size() < count) $fatal(1, "tb: line %0d: %s needs %0d fields", line_number, fields[0], count);
  endtask

  task automatic run_commands(input string path);
    int file;
    string line;
    string word;
    string label;
    int count;
    int slice;
    real value;
    real width;
    logic [31:0] address;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] data [0:7];
    logic [31:0] values [0:7];
    int line_number;
    string fields [$];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb: cannot open command file %s", path);
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      split(line, fields);
      if (fields.size() == 0) continue;
      word = fields[0];
      if (word.substr(0, 0) == "#") continue;

      if (word == "wait") begin
        need(fields, 2, line_number);
        value = fields[1].atoreal();
        #(value);
      end else if (word == "write" || word == "write_error" || word == "table") begin
        for (int i = 0; i < 8; i++) data[i] = '0;
        count = fields.size() - 2;
        if (count < 1 || count > 8) $fatal(1, "tb: line %0d: %s", line_number, line);
        address = fields[1].atohex();
        for (int i = 0; i < count; i++) data[i] = fields[2 + i].atohex();
        host.write_words(word == "table" ? 8'h03 : 8'h01, address, count, data, status);
        if (word == "write_error" ? status[0] !== 1'b1 : status !== 32'h0)
          error($sformatf("write %h status %h", address, status));
        if (log_file != 0) $fwrite(log_file, "%s %0.3f %h %h\n", word, $realtime, address, status);
      end else if (word == "post") begin
        need(fields, 3, line_number);
        address = fields[1].atohex();
        data[0] = fields[2].atohex();
        host.post_write(address, data[0]);
        if (log_file != 0) $fwrite(log_file, "post %0.3f %h %h\n", $realtime, address, data[0]);
      end else if (word == "domain_reset") begin
        need(fields, 5, line_number);
        domain_reset(fields[1], fields[2].atohex(), fields[3].atoi(), fields[4].atoreal());
      end else if (word == "sync_offsets") begin
        need(fields, 6, line_number);
        sync_offsets(fields[1].atoi(), fields[2].atohex(), fields[3].atohex(), fields[4].atohex(), fields[5].atohex());
      end else if (word == "read") begin
        need(fields, 3, line_number);
        address = fields[1].atohex();
        count = fields[2].atoi();
        if (count < 1 || count > 8) $fatal(1, "tb: line %0d: read count %0d", line_number, count);
        host.read_words(8'h02, address, count, values, status);
        if (log_file != 0) begin
          $fwrite(log_file, "read %0.3f %h %h", $realtime, address, status);
          for (int i = 0; i < count; i++) $fwrite(log_file, " %h", values[i]);
          $fwrite(log_file, "\n");
        end
      end else if (word == "expect" || word == "expect_error") begin
        need(fields, 2, line_number);
        address = fields[1].atohex();
        expected = fields.size() > 2 ? fields[2].atohex() : 32'h0;
        mask = fields.size() > 3 ? fields[3].atohex() : 32'hFFFFFFFF;
        host.read_words(8'h02, address, 1, values, status);
        if (word == "expect_error") begin
          if (status[0] !== 1'b1) error($sformatf("read %h completed without error", address));
        end else if (status !== 32'h0 || (values[0] & mask) !== (expected & mask)) begin
          error($sformatf("read %h = %h status %h, expected %h mask %h", address, values[0], status, expected, mask));
        end
      end else if (word == "poll" || word == "poll_any") begin
        need(fields, 5, line_number);
        address = fields[1].atohex();
        mask = fields[2].atohex();
        expected = fields[3].atohex();
        value = fields[4].atoreal();
        width = $realtime + value;
        forever begin
          host.read_words(8'h02, address, 1, values, status);
          if (status === 32'h0 && (word == "poll" ? (values[0] & mask) === expected : (values[0] & mask) != 0)) break;
          if ($realtime > width) begin
            error($sformatf("poll %h mask %h for %h timed out, last %h status %h", address, mask, expected, values[0], status));
            break;
          end
          #500;
        end
        if (log_file != 0) $fwrite(log_file, "poll %0.3f %h %h\n", $realtime, address, values[0]);
      end else if (word == "adc_stop" || word == "adc_reset") begin
        need(fields, 3, line_number);
        slice = fields[1].atoi();
        value = fields[2].atoreal();
        stop_converter(slice, value, word == "adc_reset");
        if (log_file != 0) $fwrite(log_file, "%s %0.3f %0d %0.3f\n", word, $realtime, slice, value);
      end else if (word == "adc_slip") begin
        need(fields, 2, line_number);
        slice = fields[1].atoi();
        case (slice)
          0: adc0.slip();
          1: adc1.slip();
          2: adc2.slip();
          3: adc3.slip();
          default: error($sformatf("no converter %0d", slice));
        endcase
        if (log_file != 0) $fwrite(log_file, "adc_slip %0.3f %0d\n", $realtime, slice);
      end else if (word == "histogram_preset") begin
        need(fields, 6, line_number);
        histogram_preset(fields[1].atoi(), fields[2].atoi(), fields[3].atoi(),
                         {fields[4].atohex(), 32'(fields[5].atohex())} & 36'hF_FFFF_FFFF);
        if (log_file != 0) $fwrite(log_file, "histogram_preset %0.3f %s %s %s %s %s\n", $realtime,
                                   fields[1], fields[2], fields[3], fields[4], fields[5]);
      end else if (word == "usb_stall") begin
        need(fields, 2, line_number);
        host.set_write_stall(fields[1].atoi());
        if (log_file != 0) $fwrite(log_file, "usb_stall %0.3f %s\n", $realtime, fields[1]);
      end else if (word == "usb_stop") begin
        need(fields, 2, line_number);
        value = fields[1].atoreal();
        host.stop_clock(value);
        if (log_file != 0) $fwrite(log_file, "usb_stop %0.3f %0.3f\n", $realtime, value);
      end else if (word == "tick") begin
        need(fields, 3, line_number);
        value = fields[1].atoreal();
        width = fields[2].atoreal();
        if (value > 0.0) timebase.start_ticks(value, width);
        else timebase.stop_ticks();
      end else if (word == "align") begin
        need(fields, 3, line_number);
        value = fields[1].atoreal();
        width = fields[2].atoreal() - ($realtime - $floor($realtime / value) * value);
        if (width < 0.0) width = width + value;
        #(width);
        if (log_file != 0) $fwrite(log_file, "align %0.3f\n", $realtime);
      end else if (word == "write_sum") begin
        need(fields, 4, line_number);
        address = fields[2].atohex();
        host.read_words(8'h02, address, 2, values, status);
        if (status !== 32'h0) error($sformatf("read %h status %h", address, status));
        {data[1], data[0]} = {values[1], values[0]} + 64'(fields[3].atoi());
        address = fields[1].atohex();
        host.write_words(8'h01, address, 2, data, status);
        if (status !== 32'h0) error($sformatf("write %h status %h", address, status));
        if (log_file != 0) $fwrite(log_file, "write_sum %0.3f %h %h %h\n", $realtime, address, data[0], data[1]);
      end else if (word == "tick_wait") begin
        need(fields, 2, line_number);
        @(posedge tick_in);
        value = fields[1].atoreal();
        #(value);
        if (log_file != 0) $fwrite(log_file, "tick_wait %0.3f %0.3f\n", $realtime, value);
      end else if (word == "window_wait") begin
        need(fields, 2, line_number);
        do @(posedge dut.capture.clk_dsp); while (dut.capture.window_end !== 1'b1);
        value = fields[1].atoreal();
        #(value);
        if (log_file != 0) $fwrite(log_file, "window_wait %0.3f %0.3f\n", $realtime, value);
      end else if (word == "trigger") begin
        need(fields, 3, line_number);
        value = $ceil($realtime / 10.0) * 10.0 + fields[1].atoreal();
        width = fields[2].atoreal();
        timebase.trigger_at(value, width);
      end else if (word == "records") begin
        need(fields, 3, line_number);
        count = fields[1].atoi();
        value = fields[2].atoreal();
        width = $realtime + value;
        while (host.record_ends < count && $realtime < width) #100;
        if (host.record_ends < count)
          error($sformatf("%0d of %0d records received", host.record_ends, count));
        if (log_file != 0) $fwrite(log_file, "records %0.3f %0d\n", $realtime, host.record_ends);
      end else if (word == "headers") begin
        need(fields, 3, line_number);
        count = fields[1].atoi();
        value = fields[2].atoreal();
        width = $realtime + value;
        while (host.record_headers < count && $realtime < width) #100;
        if (host.record_headers < count)
          error($sformatf("%0d of %0d record headers received", host.record_headers, count));
        if (log_file != 0) $fwrite(log_file, "headers %0.3f %0d\n", $realtime, host.record_headers);
      end else if (word == "pad_wait") begin
        need(fields, 2, line_number);
        value = fields[1].atoreal();
        width = $realtime + value;
`ifdef GATE_LEVEL
        // synthesis renames the pad counter, so the netlist has no net to watch
        error("pad_wait needs the RTL");
`else
        while (dut.acquisition.memory.reader.pad_left == '0 && $realtime < width) #10;
        if (dut.acquisition.memory.reader.pad_left == '0)
          error("no ring restart pad seen");
        if (log_file != 0) $fwrite(log_file, "pad %0.3f %0d\n", $realtime, dut.acquisition.memory.reader.pad_left);
`endif
      end else if (word == "mark") begin
        need(fields, 2, line_number);
        label = fields[1];
        if (log_file != 0) $fwrite(log_file, "mark %0.3f %s\n", $realtime, label);
      end else if (word == "end") begin
        break;
      end else begin
        $fatal(1, "tb: line %0d: unknown command %s", line_number, word);
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    errors = 0;
    log_file = 0;
    if ($value$plusargs("tb_log=%s", path)) begin
      log_file = $fopen(path, "w");
      if (log_file == 0) $fatal(1, "tb: cannot open %s", path);
    end
    if (!$value$plusargs("commands=%s", path)) $fatal(1, "tb: no +commands file");
    run_commands(path);
    #1000;
    errors += model_errors();
    if (log_file != 0) begin
      $fwrite(log_file, "done %0.3f %0d\n", $realtime, errors);
      $fclose(log_file);
    end
    $display("tb: %s with %0d errors at %0.1f us", errors == 0 ? "PASS" : "FAIL", errors, $realtime / 1000.0);
    if (errors != 0) $fatal(1, "tb: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    time_limit = 20.0e6;
    void'($value$plusargs("time_limit_ns=%f", time_limit));
    #(time_limit);
    $display("tb: FAIL time limit of %0.0f ns reached", time_limit);
    if (log_file != 0) $fwrite(log_file, "timeout %0.3f\n", $realtime);
    $fatal(1, "tb: time limit");
  end

endmodule

bind async_fifo reset_port_check #(.NAME("fifo write side")) write_reset_check (
  .clk(wr_clk), .in_reset(wr_rst || rd_rst), .accept(wr_accept));
bind async_fifo reset_port_check #(.NAME("fifo read side")) read_reset_check (
  .clk(rd_clk), .in_reset(wr_rst || rd_rst), .accept(rd_accept));
