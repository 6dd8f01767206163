`timescale 1ns/1ps

module adc_selftest;

  localparam int SLICE = 2;
  localparam int COUNT = 4096;

  logic sync;
  logic sclk;
  logic mosi;
  logic cs_n;
  logic miso;
  logic miso_enable;
  logic dclk;
  logic [7:0] lanes;
  int errors;
  int words;
  int markers;

  adc_model #(.SLICE(SLICE)) converter (
    .sync(sync), .spi_sclk(sclk), .spi_mosi(mosi), .spi_cs_n(cs_n),
    .spi_miso(miso), .spi_miso_enable(miso_enable), .dclk(dclk), .data(lanes)
  );

  // receiver that knows every skew and delay of the model
  real skew [0:7];
  real delay;
  real offset;
  logic [15:0] stimulus [0:COUNT-1];
  logic check_data;
  logic window_phase;
  int window_markers;
  int window_late;
  logic [14:0] expected_marks [$];

  initial begin
    for (int l = 0; l < 8; l++) skew[l] = converter.lane_skew[l];
    $readmemh("codes.hex", stimulus);
  end

  real mode_changed;
  logic spi_busy;
  initial begin
    mode_changed = 0.0;
    spi_busy = 1'b0;
  end

  logic [7:0] first_bits;
  real rise_time;

  always @(posedge dclk) begin
    rise_time = $realtime;
    for (int l = 0; l < 8; l++) first_bits[l] = sample_lane(l);
  end

  function automatic logic sample_lane(input int l);
    return lanes[l];
  endfunction

  // lanes are read after their own skew, so the bit under the edge is taken
  logic [7:0] rise_bits;
  logic [7:0] fall_bits;
  for (genvar l = 0; l < 8; l++) begin : taps
    always @(posedge dclk) begin
      #(converter.lane_skew[l]);
      rise_bits[l] = lanes[l];
    end
    always @(negedge dclk) begin
      #(converter.lane_skew[l]);
      fall_bits[l] = lanes[l];
    end
  end

  always @(negedge dclk) begin
    logic [15:0] word;
    longint slot;
    real launch;
    #1.0;
    for (int l = 0; l < 8; l++) begin
      word[2 * l + 1] = rise_bits[l];
      word[2 * l] = fall_bits[l];
    end
    launch = rise_time - 1.25 - converter.output_delay - converter.drift(rise_time);
    slot = longint'($floor((launch - 8 * 5.0 - SLICE * 1.25 - converter.sample_offset) / 5.0 + 0.5));
    words++;
    if (spi_busy || $realtime - mode_changed < 100.0) begin
      // words in flight while the test mode changes carry either pattern
    end else if (converter.test_mode == 8'h07) begin
      if (word != (slot[0] ? 16'h4C70 : 16'hB38F)) begin
        errors++;
        if (errors < 10) $display("%t training word %h at slot %0d", $realtime, word, slot);
      end
    end else if (window_phase) begin
      if (word[15]) begin
        window_markers++;
        if (slot < 5000 || slot > 7000 || !(slot % 50 == 0 || slot % 50 == 1)) begin
          errors++;
          $display("%t window marker at slot %0d, not on k or k+1", $realtime, slot);
        end
        if (slot % 50 == 1) window_late++;
      end
    end else if (check_data) begin
      if (word[14:0] != stimulus[slot % COUNT][14:0]) begin
        errors++;
        if (errors < 10) $display("%t word %h at slot %0d, expected %h", $realtime, word, slot, stimulus[slot % COUNT]);
      end
      if (word[15]) begin
        markers++;
        if (expected_marks.size() == 0 || slot[14:0] != expected_marks[0]) begin
          errors++;
          $display("%t marker at slot %0d unexpected", $realtime, slot);
        end else void'(expected_marks.pop_front());
      end
    end
  end

  task automatic spi(input logic read, input logic [14:0] address, input logic [7:0] value, output logic [7:0] result);
    logic [23:0] frame;
    frame = {read, address, value};
    spi_busy = 1'b1;
    cs_n = 1'b0;
    #50;
    for (int i = 23; i >= 0; i--) begin
      mosi = frame[i];
      #50 sclk = 1'b1;
      result = {result[6:0], miso};
      #50 sclk = 1'b0;
    end
    mode_changed = $realtime;
    spi_busy = 1'b0;
    #50 cs_n = 1'b1;
    #100;
  endtask

  // SYNC edge placed relative to the sampling edge of a chosen slot
  task automatic sync_at(input longint slot, input real before_edge, input logic clean);
    real at;
    at = converter.slot_time(slot) - before_edge - converter.sync_delay;
    if (at < $realtime) $fatal(1, "sync edge in the past");
    #(at - $realtime);
    sync = 1'b1;
    if (clean) expected_marks.push_back(slot[14:0]);
    #40 sync = 1'b0;
  endtask

  initial begin
    logic [7:0] result;
    sync = 1'b0;
    sclk = 1'b0;
    mosi = 1'b0;
    cs_n = 1'b1;
    errors = 0;
    words = 0;
    markers = 0;
    check_data = 1'b0;

    // spi registers and training pattern
    #200;
    spi(1'b1, 15'h0001, 8'h00, result);
    if (result != 8'h8E) begin errors++; $display("chip id %h", result); end
    spi(1'b0, 15'h000D, 8'h07, result);
    #2000;
    spi(1'b1, 15'h000D, 8'h00, result);
    if (result != 8'h07) begin errors++; $display("test mode read %h", result); end
    spi(1'b0, 15'h000D, 8'h00, result);
    #200;
    check_data = 1'b1;

    // clean sync edges, well outside the window
    sync_at(4000, 1.0, 1'b1);
    sync_at(4400, 0.6, 1'b1);
    #1000;
    if (expected_marks.size() != 0) begin errors++; $display("clean markers missing"); end

    // edges inside the window land on k or k+1
    check_data = 1'b0;
    window_phase = 1'b1;
    window_markers = 0;
    window_late = 0;
    for (int i = 0; i < 40; i++) begin
      longint slot;
      slot = 5000 + i * 50;
      sync_at(slot, 0.0, 1'b0);
    end
    #1000;
    window_phase = 1'b0;
    if (window_markers != 40 || window_late == 0 || window_late == 40) begin
      errors++;
      $display("window markers %0d, late %0d", window_markers, window_late);
    end

    // clock stop: words stop and resume on the slot that matches the time
    check_data = 1'b1;
    converter.stop_clock(300.0);
    #2000;
    $display("adc self-test: %0d words, %0d clean and %0d window markers (%0d late), %0d errors",
             words, markers, window_markers, window_late, errors + converter.errors);
    if (errors + converter.errors != 0) $fatal(1, "adc self-test failed");
    $finish;
  end

endmodule
