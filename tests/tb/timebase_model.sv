`timescale 1ns/1ps

module timebase_model (
  output logic tick,
  output logic trigger
);

  real tick_period;
  real tick_width;
  int tick_generation;
  int log_file;

  initial begin
    string path;
    tick = 1'b0;
    trigger = 1'b0;
    tick_period = 0.0;
    tick_width = 100.0;
    tick_generation = 0;
    log_file = 0;
    if ($value$plusargs("timebase_log=%s", path)) begin
      log_file = $fopen(path, "w");
      if (log_file == 0) $fatal(1, "timebase: cannot open %s", path);
    end
  end

  // Ticks start on a multiple of the 10 ns reference period because the
  // instrument timebase shares the reference with the sampling clocks.
  task automatic start_ticks(input real period, input real width);
    real first;
    tick_generation++;
    tick_period = period;
    tick_width = width;
    first = $ceil(($realtime + 10.0) / 10.0) * 10.0;
    fork
      run_ticks(tick_generation, first);
    join_none
  endtask

  task automatic stop_ticks();
    tick_generation++;
    tick = 1'b0;
  endtask

  task automatic run_ticks(input int generation, input real first);
    real next;
    next = first;
    while (generation == tick_generation && tick_period > 0.0) begin
      #(next - $realtime);
      if (generation != tick_generation) break;
      tick = 1'b1;
      if (log_file != 0) $fwrite(log_file, "tick %0.3f\n", $realtime);
      #(tick_width);
      tick = 1'b0;
      next = next + tick_period;
    end
  endtask

  // external trigger edge at an absolute time in ns
  task automatic trigger_at(input real at, input real width);
    fork
      begin
        if (at > $realtime) #(at - $realtime);
        trigger = 1'b1;
        if (log_file != 0) $fwrite(log_file, "trigger %0.3f\n", $realtime);
        #(width);
        trigger = 1'b0;
      end
    join_none
  endtask

  final if (log_file != 0) $fclose(log_file);

endmodule
