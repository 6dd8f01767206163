`timescale 1ns/1ps

module adc_model #(
  parameter int SLICE = 0,
  parameter int CODES_MAX = 1 << 20,
  parameter int LATENCY = 8
) (
  input  logic       sync,
  input  logic       spi_sclk,
  input  logic       spi_mosi,
  input  logic       spi_cs_n,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       dclk,
  output logic [7:0] data
);

  localparam real SAMPLE_PERIOD = 5.0;
  localparam real BIT_PERIOD = 2.5;
  localparam real SPI_OUTPUT_DELAY = 20.0;
  localparam logic [15:0] TRAIN_A = 16'hB38F;
  localparam logic [15:0] TRAIN_B = 16'h4C70;

  localparam logic [14:0] REG_CONFIG = 15'h0000;
  localparam logic [14:0] REG_CHIP_ID = 15'h0001;
  localparam logic [14:0] REG_SCRATCH = 15'h0002;
  localparam logic [14:0] REG_TEST_MODE = 15'h000D;
  localparam logic [7:0] CHIP_ID = 8'h8E;
  localparam logic [7:0] TEST_TRAIN = 8'h07;

  logic [15:0] codes [0:CODES_MAX-1];
  int code_count;

  real sample_offset;
  real output_delay;
  real drift_amplitude;
  real drift_period;
  real lane_skew [0:7];
  real sync_delay;
  real sync_setup;
  real sync_hold;
  int unsigned seed;
  int log_file;
  int errors;

  logic [7:0] test_mode;
  logic [7:0] scratch;
  logic [7:0] test_mode_default;

  real stop_until;
  real stop_from;

  logic [7:0] lane_raw;
  logic dclk_raw;

  initial begin
    string path;
    string key;
    int value;

    code_count = 0;
    for (int i = 0; i < CODES_MAX; i++) codes[i] = 16'h2000;
    key = $sformatf("adc%0d_codes=%%s", SLICE);
    if ($value$plusargs(key, path)) begin
      key = $sformatf("adc%0d_count=%%d", SLICE);
      if (!$value$plusargs(key, code_count) || code_count < 1 || code_count > CODES_MAX)
        $fatal(1, "adc%0d: stimulus length missing or out of range", SLICE);
      $readmemh(path, codes, 0, code_count - 1);
    end else begin
      code_count = 1;
    end

    sample_offset = plus_real("adc_sample_offset_ps", 300.0) / 1000.0;
    output_delay = plus_real($sformatf("adc%0d_delay_ps", SLICE), 2000.0) / 1000.0;
    drift_amplitude = plus_real($sformatf("adc%0d_drift_ps", SLICE), 0.0) / 1000.0;
    drift_period = plus_real("adc_drift_period_ns", 200000.0);
    sync_delay = plus_real($sformatf("adc%0d_sync_delay_ps", SLICE), 0.0) / 1000.0;
    sync_setup = plus_real("adc_sync_setup_ps", 250.0) / 1000.0;
    sync_hold = plus_real("adc_sync_hold_ps", 250.0) / 1000.0;

    seed = 32'd1 + SLICE;
    key = $sformatf("adc%0d_seed=%%d", SLICE);
    if ($value$plusargs(key, value)) seed = value;
    for (int l = 0; l < 8; l++)
      lane_skew[l] = plus_real($sformatf("adc%0d_skew%0d_ps", SLICE, l), 0.0) / 1000.0;
    // a skew of a bit or more would drop bit edges, as for the restart shift below
    for (int l = 0; l < 8; l++) begin
      if (lane_skew[l] < 0.0) $fatal(1, "adc%0d: lane skew must not be negative", SLICE);
      if (lane_skew[l] >= BIT_PERIOD) $fatal(1, "adc%0d: lane skew must stay below one bit", SLICE);
    end

    test_mode_default = 8'h00;
    key = $sformatf("adc%0d_test_default=%%h", SLICE);
    if ($value$plusargs(key, value)) test_mode_default = value[7:0];
    test_mode = test_mode_default;
    scratch = 8'h00;

    log_file = 0;
    key = $sformatf("adc%0d_log=%%s", SLICE);
    if ($value$plusargs(key, path)) begin
      log_file = $fopen(path, "w");
      if (log_file == 0) $fatal(1, "adc%0d: cannot open %s", SLICE, path);
    end

    errors = 0;
    stop_from = -1.0;
    stop_until = -1.0;
  end

  function automatic real plus_real(input string name, input real fallback);
    real value;
    string format;
    format = {name, "=%f"};
    if ($value$plusargs(format, value)) return value;
    return fallback;
  endfunction

  function automatic real slot_time(input longint slot);
    return slot * SAMPLE_PERIOD + SLICE * 1.25 + sample_offset;
  endfunction

  function automatic real drift(input real t);
    if (drift_amplitude == 0.0) return 0.0;
    return drift_amplitude * $sin(2.0 * 3.14159265358979 * t / drift_period);
  endfunction

  function automatic logic stopped(input real t);
    return t >= stop_from && t < stop_until;
  endfunction

  // clock stop and range-change reset
  task automatic stop_clock(input real duration);
    stop_from = $realtime;
    stop_until = $realtime + duration;
    if (log_file != 0) $fwrite(log_file, "stop %0d %0.3f %0.3f\n", SLICE, stop_from, stop_until);
  endtask

  // lost data-clock cycle
  logic slip_request;
  initial slip_request = 1'b0;

  task automatic slip();
    slip_request = 1'b1;
    if (log_file != 0) $fwrite(log_file, "slip %0d %0.3f\n", SLICE, $realtime);
  endtask

  // A restart may move the serializer against the data clock by whole bits, which
  // changes both the bit order at the data clock edges and the word pairing. The lanes
  // then send the bits of shift_bits bit periods earlier. The shift is taken from a bit
  // history rather than a delay, because Verilator holds a process for the whole of an
  // intra-assignment delay and would drop the bit edges that come in the meantime.
  localparam int HISTORY = 32;
  int restart_bits;
  int shift_bits;
  logic [7:0] lane_history [0:HISTORY-1];
  initial begin
    restart_bits = int'(plus_real($sformatf("adc%0d_restart_bits", SLICE), 0.0));
    shift_bits = 0;
    for (int i = 0; i < HISTORY; i++) lane_history[i] = 8'h00;
  end

  task automatic send_bits(input logic [7:0] bits);
    for (int i = HISTORY - 1; i > 0; i--) lane_history[i] = lane_history[i - 1];
    lane_history[0] = bits;
    lane_raw = lane_history[shift_bits];
  endtask

  task automatic range_reset(input real duration);
    stop_clock(duration);
    shift_bits = shift_bits + restart_bits;
    if (shift_bits < 0 || shift_bits >= HISTORY) $fatal(1, "adc%0d: restart shift of %0d bits", SLICE, shift_bits);
    test_mode = test_mode_default;
    scratch = 8'h00;
    if (log_file != 0) $fwrite(log_file, "reset %0d %0.3f %0.3f\n", SLICE, stop_from, stop_until);
  endtask

  // sync registration
  localparam int MARK_DEPTH = 64;
  logic mark_ring [0:MARK_DEPTH-1];
  real sync_edge_time;
  logic sync_pending;
  logic sync_late;
  logic sync_delayed;

  initial begin
    for (int i = 0; i < MARK_DEPTH; i++) mark_ring[i] = 1'b0;
    sync_pending = 1'b0;
    sync_late = 1'b0;
    sync_delayed = 1'b0;
    sync_edge_time = 0.0;
  end

  // With +adc<s>_sync_in_window the converter sets its own SYNC delay at the first
  // edge so that this edge, and every later one launched at the same phase, meets a
  // sampling edge exactly, in the middle of the setup and hold window.
  logic place_in_window;
  logic placed;
  initial begin
    place_in_window = $test$plusargs($sformatf("adc%0d_sync_in_window", SLICE));
    placed = 1'b0;
  end

  // SYNC passes a 50 ps glitch filter first, so a zero-width pulse that a
  // zero-delay model of the output register makes is not taken as an edge.
  localparam real GLITCH = 0.05;
  logic sync_clean;
  real sync_changed;

  initial begin
    sync_clean = 1'b0;
    sync_changed = 0.0;
  end

  always @(sync) sync_changed = $realtime;

  initial begin : deglitch
    forever begin
      @(sync);
      #(GLITCH);
      while ($realtime - sync_changed < GLITCH - 0.0005) #(GLITCH - ($realtime - sync_changed));
      if (sync_clean !== sync) sync_clean = sync;
    end
  end

  always @(sync_clean) begin
    if (sync_clean && place_in_window && !placed) begin
      real phase;
      phase = $realtime - GLITCH - SLICE * 1.25 - sample_offset;
      phase = phase - $floor(phase / SAMPLE_PERIOD) * SAMPLE_PERIOD;
      sync_delay = SAMPLE_PERIOD - phase;
      placed = 1'b1;
      if (log_file != 0) $fwrite(log_file, "sync_delay %0d %0.3f %0.3f\n", SLICE, sync_delay, $realtime);
    end
    sync_delayed <= #(sync_delay) sync_clean;
  end

  always @(posedge sync_delayed) begin
    sync_edge_time = $realtime - GLITCH;
    sync_pending = 1'b1;
    if (log_file != 0) $fwrite(log_file, "sync %0d %0.3f\n", SLICE, sync_edge_time);
  end

  // Each sampling edge is judged after its hold time has passed, so an edge that
  // falls inside the window is known before the decision.
  initial begin : sampler
    longint slot;
    real t;
    #0;
    slot = longint'($ceil(($realtime - SLICE * 1.25 - sample_offset) / SAMPLE_PERIOD));
    if (slot < 0) slot = 0;
    forever begin
      t = slot_time(slot);
      if (t + sync_hold + GLITCH > $realtime) #(t + sync_hold + GLITCH - $realtime);
      mark_ring[mark_index(slot)] = 1'b0;
      if (!stopped(t)) begin
        if (sync_late) begin
          mark_ring[mark_index(slot)] = 1'b1;
          sync_late = 1'b0;
          log_marker(slot, "late");
        end else if (sync_pending && sync_edge_time <= t - sync_setup) begin
          mark_ring[mark_index(slot)] = 1'b1;
          sync_pending = 1'b0;
          log_marker(slot, "clean");
        end else if (sync_pending && sync_edge_time < t + sync_hold) begin
          sync_pending = 1'b0;
          if ($urandom(seed) % 2 == 0) begin
            mark_ring[mark_index(slot)] = 1'b1;
            log_marker(slot, "window");
          end else begin
            sync_late = 1'b1;
          end
          seed = seed * 1103515245 + 12345;
        end
      end
      slot++;
    end
  end

  function automatic int mark_index(input longint slot);
    return int'(slot % longint'(MARK_DEPTH));
  endfunction

  longint last_marker_slot;
  real last_marker_time;
  int marker_count;
  initial begin
    last_marker_slot = -1;
    last_marker_time = -1.0;
    marker_count = 0;
  end

  task automatic log_marker(input longint slot, input string kind);
    last_marker_slot = slot;
    last_marker_time = $realtime;
    marker_count++;
    if (log_file != 0)
      $fwrite(log_file, "marker %0d %0d %0.3f %s\n", SLICE, slot, $realtime, kind);
  endtask

  // serializer
  function automatic logic [15:0] word_for(input longint slot);
    logic [15:0] sample;
    if (test_mode == TEST_TRAIN) return slot[0] ? TRAIN_B : TRAIN_A;
    sample = codes[int'(slot % longint'(code_count))];
    return {mark_ring[mark_index(slot)], sample[14:0]};
  endfunction

  initial begin
    lane_raw = 8'h00;
    dclk_raw = 1'b0;
  end

  for (genvar l = 0; l < 8; l++) begin : lanes
    always @(lane_raw[l]) data[l] <= #(lane_skew[l]) lane_raw[l];
  end
  always @(dclk_raw) dclk <= dclk_raw;

  // Words leave LATENCY samples after they are taken. Output of a slot whose
  // launch time falls inside a clock stop is dropped, and the next word resumes
  // at the slot that matches the time, so the stimulus index always follows time.
  initial begin : serializer
    longint slot;
    real launch;
    logic [15:0] word;
    logic [7:0] bits;
    #0;
    slot = 0;
    forever begin
      launch = slot_time(slot) + LATENCY * SAMPLE_PERIOD + output_delay;
      launch = launch + drift(launch);
      if (launch < $realtime) begin
        slot++;
        continue;
      end
      #(launch - $realtime);
      if (stopped($realtime)) begin
        #(stop_until - $realtime);
        continue;
      end
      if (slip_request) begin
        slip_request = 1'b0;
        slot++;
        continue;
      end
      word = word_for(slot);
      for (int l = 0; l < 8; l++) bits[l] = word[2 * l + 1];
      send_bits(bits);
      #(BIT_PERIOD / 2.0) dclk_raw = 1'b1;
      #(BIT_PERIOD / 2.0);
      for (int l = 0; l < 8; l++) bits[l] = word[2 * l];
      send_bits(bits);
      #(BIT_PERIOD / 2.0) dclk_raw = 1'b0;
      slot++;
    end
  end

  // spi slave, mode 0
  logic [23:0] spi_shift;
  int spi_bits;
  logic [7:0] spi_read_data;
  logic spi_read;

  initial begin
    spi_bits = 0;
    spi_miso = 1'b0;
    spi_miso_enable = 1'b0;
  end

  always @(negedge spi_cs_n) begin
    spi_bits = 0;
    spi_shift = 24'h0;
  end

  always @(posedge spi_cs_n) begin
    spi_miso_enable = 1'b0;
    if (spi_bits != 0 && spi_bits != 24) begin
      errors++;
      $display("%t adc%0d: SPI frame of %0d bits ignored", $realtime, SLICE, spi_bits);
    end
  end

  always @(posedge spi_sclk) if (!spi_cs_n) begin
    spi_shift = {spi_shift[22:0], spi_mosi};
    spi_bits++;
    if (spi_bits == 1) spi_read = spi_mosi;
    if (spi_bits == 16 && spi_read) spi_read_data = register_read(spi_shift[14:0]);
    if (spi_bits == 24 && !spi_read) register_write(spi_shift[22:8], spi_shift[7:0]);
  end

  always @(negedge spi_sclk) if (!spi_cs_n) begin
    if (spi_bits >= 16 && spi_bits < 24 && spi_read) begin
      spi_miso_enable = 1'b1;
      spi_miso <= #(SPI_OUTPUT_DELAY) spi_read_data[23 - spi_bits];
    end
  end

  function automatic logic [7:0] register_read(input logic [14:0] address);
    case (address)
      REG_CONFIG: return 8'h18;
      REG_CHIP_ID: return CHIP_ID;
      REG_SCRATCH: return scratch;
      REG_TEST_MODE: return test_mode;
      default: return 8'h00;
    endcase
  endfunction

  task automatic register_write(input logic [14:0] address, input logic [7:0] value);
    case (address)
      REG_SCRATCH: scratch = value;
      REG_TEST_MODE: begin
        if (value != 8'h00 && value != TEST_TRAIN) begin
          errors++;
          $display("%t adc%0d: unsupported test mode %h", $realtime, SLICE, value);
        end
        test_mode = value;
      end
      default: ;
    endcase
    if (log_file != 0)
      $fwrite(log_file, "spi %0d %h %h %0.3f\n", SLICE, address, value, $realtime);
  endtask

endmodule
