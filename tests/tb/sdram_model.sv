`timescale 1ns/1ps

module sdram_model #(
  parameter int ADDRESS_BITS = 25,
  parameter int CAS_LATENCY = 3
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_oe
);

  // assumed part figures, 512 Mb x16 SDR, -6A/-7E class at CAS 3
  localparam real T_RCD = 20.0;
  localparam real T_RP = 20.0;
  localparam real T_RAS = 44.0;
  localparam real T_RAS_MAX = 120000.0;
  localparam real T_RC = 66.0;
  localparam real T_RRD = 12.0;
  localparam real T_WR = 15.0;
  localparam real T_RFC = 66.0;
  localparam int T_MRD_CLOCKS = 2;
  localparam real T_XSR = 75.0;
  localparam real T_OH = 2.7;
  localparam real T_AC = 5.4;
  localparam real REFRESH_WINDOW = 64.0e6;
  localparam int REFRESH_ROWS = 8192;

  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_BURST_STOP = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  localparam int CLOCK_RUNNING = 0;
  localparam int POWER_DOWN = 1;
  localparam int SELF_REFRESH = 2;
  localparam int CLOCK_SUSPEND = 3;

  logic [31:0] memory [0:(1 << ADDRESS_BITS) - 1];

  int errors;
  int max_errors;
  int refresh_scale;
  int refresh_count_needed;
  real refresh_window;
  longint cycle;
  logic strict_output;
  int command_log;

  logic bank_open [0:3];
  logic [12:0] open_row [0:3];
  real time_active [0:3];
  real time_precharge [0:3];
  real time_write_end [0:3];
  real time_last_active;
  real time_refresh;
  longint cycle_mode;
  logic mode_set;
  real time_mode_set;
  int burst_length;
  logic auto_precharge [0:3];
  real auto_precharge_time [0:3];
  logic write_auto_precharge;
  real clock_period;
  real last_edge;
  logic cke_previous;
  int power_state;
  real time_cke_low;
  real time_self_refresh_exit;

  real refresh_times [0:8191];
  int refresh_total;
  real first_refresh;
  int refreshes;
  int activates;
  int reads;
  int writes;
  int power_downs;
  int self_refreshes;
  int clock_suspends;

  initial begin
    string path;
    errors = 0;
    max_errors = 1;
    void'($value$plusargs("sdram_max_errors=%d", max_errors));
    refresh_scale = 1;
    void'($value$plusargs("sdram_refresh_scale=%d", refresh_scale));
    if (refresh_scale < 1 || REFRESH_ROWS % refresh_scale != 0)
      $fatal(1, "sdram: refresh scale must divide %0d", REFRESH_ROWS);
    refresh_count_needed = REFRESH_ROWS / refresh_scale;
    refresh_window = REFRESH_WINDOW / refresh_scale;
    strict_output = !$test$plusargs("sdram_lenient_output");
    command_log = 0;
    if ($value$plusargs("sdram_command_log=%s", path)) begin
      command_log = $fopen(path, "w");
      if (command_log == 0) $fatal(1, "sdram: cannot open %s", path);
    end
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      open_row[b] = '0;
      time_active[b] = -1.0e9;
      time_precharge[b] = -1.0e9;
      time_write_end[b] = -1.0e9;
      auto_precharge[b] = 1'b0;
      auto_precharge_time[b] = 0.0;
    end
    write_auto_precharge = 1'b0;
    clock_period = 8.0;
    last_edge = -1.0;
    cke_previous = 1'b0;
    power_state = CLOCK_RUNNING;
    time_cke_low = -1.0e9;
    time_self_refresh_exit = -1.0e9;
    power_downs = 0;
    self_refreshes = 0;
    clock_suspends = 0;
    time_mode_set = -1.0;
    time_last_active = -1.0e9;
    time_refresh = -1.0e9;
    cycle_mode = -100;
    mode_set = 1'b0;
    burst_length = 1;
    refresh_total = 0;
    refreshes = 0;
    activates = 0;
    reads = 0;
    writes = 0;
    first_refresh = -1.0;
    cycle = 0;
    for (longint i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = 32'h0;
  end

  task automatic fail(input string message);
    errors++;
    $display("%t sdram: ERROR %s", $realtime, message);
    if (errors >= max_errors) $fatal(1, "sdram: %0d timing or protocol errors", errors);
  endtask

  function automatic int word_address(input logic [12:0] row, input logic [1:0] bank, input logic [9:0] column);
    logic [24:0] address;
    address = {row, bank, column};
    return int'(address[ADDRESS_BITS-1:0]);
  endfunction

  function automatic string ns(input real t);
    return $sformatf("%0.2f ns", t);
  endfunction

  // burst state
  localparam int PIPE = 16;
  logic read_valid [0:PIPE-1];
  int read_address [0:PIPE-1];
  logic write_active;
  int write_address;
  int write_remaining;
  logic [1:0] write_bank;
  logic [9:0] write_column;
  logic [12:0] write_row;
  logic [3:0] dqm_history [0:3];

  logic dq_drive;
  assign dq_oe = dq_drive;

  initial begin
    for (int i = 0; i < PIPE; i++) read_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++) dqm_history[i] = 4'h0;
    write_active = 1'b0;
    dq_drive = 1'b0;
    dq_out = '0;
  end

  function automatic logic any_bank_open();
    return bank_open[0] | bank_open[1] | bank_open[2] | bank_open[3];
  endfunction

  task automatic cancel_read_from(input int offset);
    for (int i = offset; i < PIPE; i++) read_valid[i] = 1'b0;
  endtask

  task automatic check_refresh(input real now);
    int oldest;
    if (time_mode_set < 0.0) return;
    if (refresh_total < refresh_count_needed) begin
      if (now - time_mode_set > refresh_window)
        fail($sformatf("only %0d refreshes in the first %s after mode register set", refresh_total, ns(refresh_window)));
      return;
    end
    oldest = (refresh_total - refresh_count_needed) % refresh_count_needed;
    if (now - refresh_times[oldest] > refresh_window)
      fail($sformatf("fewer than %0d refreshes in the %s before now", refresh_count_needed, ns(refresh_window)));
  endtask

  function automatic logic read_in_flight();
    logic busy;
    busy = dq_drive;
    for (int i = 0; i < PIPE; i++) busy |= read_valid[i];
    return busy;
  endfunction

  function automatic string command_name(input logic [3:0] command);
    case (command)
      CMD_ACTIVE: return "activate";
      CMD_READ: return "read";
      CMD_WRITE: return "write";
      CMD_BURST_STOP: return "burst stop";
      CMD_PRECHARGE: return "precharge";
      CMD_REFRESH: return "refresh";
      CMD_MODE: return "mode register set";
      default: return "nop";
    endcase
  endfunction

  function automatic string command_code(input logic [3:0] command);
    case (command)
      CMD_ACTIVE: return "ACT";
      CMD_READ: return "RD";
      CMD_WRITE: return "WR";
      CMD_BURST_STOP: return "BST";
      CMD_PRECHARGE: return "PRE";
      CMD_REFRESH: return "REF";
      CMD_MODE: return "MRS";
      default: return "NOP";
    endcase
  endfunction

  task automatic record_refresh(input real when);
    refresh_times[refresh_total % refresh_count_needed] = when;
    refresh_total++;
  endtask

  // The part refreshes itself at the average rate while in self refresh, so the
  // window gets those refreshes on exit and the controller must carry on from there.
  task automatic leave_low_power(input real now);
    real interval;
    int count;
    if (power_state == SELF_REFRESH) begin
      if (now - time_cke_low < T_RAS) fail($sformatf("tRAS: self refresh left %s after entry", ns(now - time_cke_low)));
      interval = refresh_window / refresh_count_needed;
      count = int'($floor((now - time_cke_low) / interval));
      if (count > refresh_count_needed) count = refresh_count_needed;
      for (int i = count - 1; i >= 0; i--) record_refresh(now - i * interval);
      time_self_refresh_exit = now;
    end
    power_state = CLOCK_RUNNING;
  endtask

  // CKE sampled low at an edge stops the internal clock from the next edge on, and
  // CKE sampled high restarts it from the edge after, so a command counts only on an
  // edge that follows a high CKE.
  task automatic enter_low_power(input real now, input logic [3:0] command);
    time_cke_low = now;
    if (command == CMD_REFRESH) begin
      power_state = SELF_REFRESH;
      self_refreshes++;
    end else if (write_active || read_in_flight()) begin
      power_state = CLOCK_SUSPEND;
      clock_suspends++;
    end else if (command == CMD_NOP) begin
      power_state = POWER_DOWN;
      power_downs++;
      if (now - time_refresh < T_RFC) fail($sformatf("tRFC: power-down entry %s after refresh", ns(now - time_refresh)));
    end else begin
      power_state = POWER_DOWN;
      fail($sformatf("%s with CKE falling outside a burst", command_name(command)));
    end
  endtask

  always @(posedge clk) begin
    real now;
    logic [3:0] command;
    logic clock_enabled;
    string state_name;
    now = $realtime;
    cycle++;
    if (last_edge > 0.0) clock_period = now - last_edge;
    last_edge = now;

    command = cs_n ? CMD_NOP : {1'b0, ras_n, cas_n, we_n};

    // before the first mode register set CKE low is the power-up wait
    if (!mode_set) begin
      if (cke !== 1'b1) command = CMD_NOP;
      clock_enabled = 1'b1;
    end else begin
      if ($isunknown(cke)) fail("unknown CKE");
      clock_enabled = cke_previous;
    end

    if (!clock_enabled) begin
      if (command != CMD_NOP) begin
        state_name = cke === 1'b1 ? "exit edge" : power_state == SELF_REFRESH ? "self refresh" :
                     power_state == CLOCK_SUSPEND ? "clock suspend" : "power-down";
        fail($sformatf("%s while CKE is low (%s)", command_name(command), state_name));
      end
      if (cke === 1'b1) leave_low_power(now);
    end else begin
      clock_edge(now, command);
      if (mode_set && cke !== 1'b1) enter_low_power(now, command);
    end
    cke_previous = cke === 1'b1;

    // retention rules hold in power-down and clock suspend too
    for (int i = 0; i < 4; i++)
      if (bank_open[i] && now - time_active[i] > T_RAS_MAX) fail($sformatf("tRAS: bank %0d open longer than %s", i, ns(T_RAS_MAX)));
    if (power_state != SELF_REFRESH) check_refresh(now);
  end

  task automatic clock_edge(input real now, input logic [3:0] command);
    int b;

    // read data pipeline
    for (int i = 0; i < PIPE - 1; i++) begin
      read_valid[i] = read_valid[i + 1];
      read_address[i] = read_address[i + 1];
    end
    read_valid[PIPE - 1] = 1'b0;
    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i - 1];
    dqm_history[0] = dqm;

    // write data for a burst already under way
    if (write_active) write_beat(now);

    b = int'(ba);

    // auto precharge completes on its own
    for (int i = 0; i < 4; i++)
      if (auto_precharge[i] && now >= auto_precharge_time[i]) begin
        auto_precharge[i] = 1'b0;
        bank_open[i] = 1'b0;
        time_precharge[i] = auto_precharge_time[i];
      end

    if (command != CMD_NOP) begin
      if (now - time_refresh < T_RFC) fail($sformatf("tRFC: command %s after refresh", ns(now - time_refresh)));
      if (cycle - cycle_mode < longint'(T_MRD_CLOCKS)) fail("tMRD: command too soon after mode register set");
      if (now - time_self_refresh_exit < T_XSR) fail($sformatf("tXSR: %s %s after self refresh exit", command_name(command), ns(now - time_self_refresh_exit)));
    end

    if (command_log != 0 && command != CMD_NOP)
      $fwrite(command_log, "%0.3f %s %0d\n", now, command_code(command), b);

    case (command)
      CMD_ACTIVE: begin
        activates++;
        if (!mode_set) fail("activate before mode register set");
        if (bank_open[b]) fail($sformatf("activate to open bank %0d", b));
        if (now - time_precharge[b] < T_RP) fail($sformatf("tRP: bank %0d activated %s after precharge", b, ns(now - time_precharge[b])));
        if (now - time_active[b] < T_RC) fail($sformatf("tRC: bank %0d activated %s after previous activate", b, ns(now - time_active[b])));
        if (now - time_last_active < T_RRD) fail($sformatf("tRRD: activate %s after another bank", ns(now - time_last_active)));
        bank_open[b] = 1'b1;
        open_row[b] = a;
        time_active[b] = now;
        time_last_active = now;
      end
      CMD_READ, CMD_WRITE: begin
        if (!mode_set) fail("access before mode register set");
        if (!bank_open[b]) fail($sformatf("access to idle bank %0d", b));
        if (now - time_active[b] < T_RCD) fail($sformatf("tRCD: bank %0d accessed %s after activate", b, ns(now - time_active[b])));
        if (auto_precharge[b]) fail($sformatf("access to bank %0d during auto precharge", b));
        write_active = 1'b0;
        if (command == CMD_READ) begin
          cancel_read_from(CAS_LATENCY - 1);
          reads++;
          for (int i = 0; i < burst_length; i++) begin
            read_valid[CAS_LATENCY - 1 + i] = 1'b1;
            read_address[CAS_LATENCY - 1 + i] = word_address(open_row[b], ba, burst_column(a[9:0], i));
          end
        end else begin
          writes++;
          if (dq_drive) fail("write data while read data is on the bus");
          cancel_read_from(0);
          write_active = 1'b1;
          write_bank = ba;
          write_row = open_row[b];
          write_column = a[9:0];
          write_remaining = burst_length;
          write_address = 0;
          write_auto_precharge = a[10];
          write_beat(now);
        end
        if (a[10] && command == CMD_READ) begin
          auto_precharge[b] = 1'b1;
          auto_precharge_time[b] = now + burst_length * clock_period;
        end
      end
      CMD_BURST_STOP: begin
        cancel_read_from(CAS_LATENCY - 1);
        write_active = 1'b0;
      end
      CMD_PRECHARGE: begin
        for (int i = 0; i < 4; i++) begin
          if (a[10] || i == b) begin
            if (bank_open[i]) begin
              if (now - time_active[i] < T_RAS) fail($sformatf("tRAS: bank %0d precharged %s after activate", i, ns(now - time_active[i])));
              if (now - time_write_end[i] < T_WR) fail($sformatf("tWR: bank %0d precharged %s after last write data", i, ns(now - time_write_end[i])));
              time_precharge[i] = now;
            end
            bank_open[i] = 1'b0;
          end
        end
        cancel_read_from(CAS_LATENCY - 1);
        if (write_active && (a[10] || write_bank == ba)) write_active = 1'b0;
      end
      CMD_REFRESH: begin
        if (any_bank_open()) fail("refresh with a bank open");
        for (int i = 0; i < 4; i++)
          if (now - time_precharge[i] < T_RP) fail($sformatf("tRP: refresh %s after precharge", ns(now - time_precharge[i])));
        if (first_refresh < 0.0) first_refresh = now;
        record_refresh(now);
        refreshes++;
        time_refresh = now;
      end
      CMD_MODE: begin
        if (any_bank_open()) fail("mode register set with a bank open");
        if (a[6:4] != CAS_LATENCY[2:0]) fail($sformatf("mode register CAS latency %0d, model runs %0d", a[6:4], CAS_LATENCY));
        if (a[3]) fail("interleaved burst is not modelled");
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          3'd7: burst_length = 1024;
          default: fail($sformatf("reserved burst length code %0d", a[2:0]));
        endcase
        if (a[9]) burst_length = 1;
        mode_set = 1'b1;
        cycle_mode = cycle;
        if (time_mode_set < 0.0) time_mode_set = now;
      end
      default: ;
    endcase

    drive_output(now);
  endtask

  function automatic logic [9:0] burst_column(input logic [9:0] start, input int beat);
    logic [9:0] column;
    case (burst_length)
      1: column = start;
      2: column = {start[9:1], start[0] + beat[0]};
      4: column = {start[9:2], start[1:0] + beat[1:0]};
      8: column = {start[9:3], start[2:0] + beat[2:0]};
      default: column = start + beat[9:0];
    endcase
    return column;
  endfunction

  task automatic write_beat(input real now);
    int address;
    logic [31:0] word;
    address = word_address(write_row, write_bank, burst_column(write_column, write_address));
    word = memory[address];
    for (int i = 0; i < 4; i++)
      if (!dqm[i]) word[8 * i +: 8] = dq_in[8 * i +: 8];
    if (!$isunknown(dq_in) || dqm == 4'hF) memory[address] = word;
    else fail($sformatf("unknown write data at word %h", address));
    time_write_end[write_bank] = now;
    write_address++;
    write_remaining--;
    if (write_remaining == 0) begin
      write_active = 1'b0;
      if (write_auto_precharge) begin
        auto_precharge[write_bank] = 1'b1;
        auto_precharge_time[write_bank] = now + T_WR;
      end
    end
  endtask

  // Read data are held until tOH after the edge and the bus carries the inverted
  // word until tAC, so a capture outside the valid window picks up wrong data.
  // +sdram_lenient_output drops the inverted word.
  task automatic drive_output(input real now);
    logic [31:0] word;
    logic drive;
    drive = read_valid[0] && dqm_history[1] != 4'hF;
    word = read_valid[0] ? memory[read_address[0]] : 32'h0;
    fork
      begin
        #(T_OH);
        if (drive && strict_output) begin
          dq_out = ~word;
          dq_drive = 1'b1;
          #(T_AC - T_OH);
        end
        dq_out = word;
        dq_drive = drive;
      end
    join_none
  endtask

  final begin
    if (command_log != 0) $fclose(command_log);
    $display("sdram: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d power-downs, %0d self refreshes, %0d clock suspends, %0d errors",
             activates, reads, writes, refreshes, power_downs, self_refreshes, clock_suspends, errors);
  end

endmodule
