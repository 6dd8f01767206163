`timescale 1ns/1ps

module sdram_selftest;

  logic clk;
  logic cke;
  logic cs_n;
  logic ras_n;
  logic cas_n;
  logic we_n;
  logic [1:0] ba;
  logic [12:0] a;
  logic [3:0] dqm;
  logic [31:0] dq_out;
  logic dq_drive;
  wire [31:0] dq;
  string fault;
  int errors;

  assign dq = dq_drive ? dq_out : 32'bz;

  wire [31:0] memory_out;
  wire memory_oe;
  assign dq = memory_oe ? memory_out : 32'bz;

  sdram_model #(.ADDRESS_BITS(25)) memory (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .a(a), .dqm(dqm), .dq_in(dq), .dq_out(memory_out), .dq_oe(memory_oe)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // commands change half a period after the model's edge
  task automatic command(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] address);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = bank;
    a = address;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic nops(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic refresh();
    command(4'b0001, 2'd0, 13'd0);
    nops(fault == "trfc" ? 3 : 8);
  endtask

  // CKE low from the next edge, high again on the last negedge
  task automatic power_down(input int clocks);
    @(negedge clk);
    cke = 1'b0;
    if (fault == "cke_command") begin
      nops(2);
      {cs_n, ras_n, cas_n, we_n} = 4'b0011;
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    nops(clocks);
    cke = 1'b1;
  endtask

  // tXSR is 75 ns, so ten clocks pass before the next command
  task automatic self_refresh(input int clocks);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0001;
    cke = 1'b0;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    nops(clocks);
    cke = 1'b1;
    nops(fault == "txsr" ? 1 : 9);
  endtask

  // burst of eight writes then reads of one row, the writes optionally held by a clock suspend
  task automatic write_row(input logic [1:0] bank, input logic [12:0] row, input logic [9:0] column,
                           input logic suspend);
    command(4'b0011, bank, row);
    nops(fault == "trcd" ? 0 : 2);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba = bank;
    a = {3'b000, column};
    dq_drive = 1'b1;
    for (int i = 0; i < 8; i++) begin
      dq_out = {row[7:0], 6'd0, bank, column + 10'(i), 6'h15};
      if (suspend && i == 4) begin
        cke = 1'b0;
        @(negedge clk);
        cke = 1'b1;
        dq_out = ~dq_out;
      end
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    dq_drive = 1'b0;
    if (fault == "twr") begin
      {cs_n, ras_n, cas_n, we_n} = 4'b0010;
      ba = bank;
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end else begin
      nops(2);
      command(4'b0010, bank, 13'd0);
    end
    nops(2);
  endtask

  task automatic read_row(input logic [1:0] bank, input logic [12:0] row, input logic [9:0] column);
    logic [31:0] expected;
    command(4'b0011, bank, row);
    nops(2);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0101;
    ba = bank;
    a = {3'b000, column};
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    @(posedge clk);
    @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      expected = {row[7:0], 6'd0, bank, column + 10'(i), 6'h15};
      if (dq !== expected) begin
        errors++;
        $display("%t read %h, expected %h", $realtime, dq, expected);
      end
    end
    nops(1);
    command(4'b0010, bank, 13'd0);
    nops(2);
  endtask

  initial begin
    int rows;
    {cs_n, ras_n, cas_n, we_n} = 4'b1111;
    cke = 1'b0;
    ba = 2'd0;
    a = 13'd0;
    dqm = 4'h0;
    dq_drive = 1'b0;
    dq_out = '0;
    errors = 0;
    fault = "";
    void'($value$plusargs("fault=%s", fault));

    // init: precharge all, two refreshes, mode CAS 3 burst 8
    nops(10);
    cke = 1'b1;
    nops(10);
    command(4'b0010, 2'd0, 13'h400);
    nops(2);
    refresh();
    refresh();
    command(4'b0000, 2'd0, 13'h033);
    nops(2);

    // traffic with refresh every 7.8 us scaled by the refresh plusarg
    rows = 0;
    for (int i = 0; i < 60; i++) begin
      write_row(2'(i), 13'(i), 10'(8 * i), i == 40);
      read_row(2'(i), 13'(i), 10'(8 * i));
      if (fault != "refresh" && i % 4 == 3) refresh();

      // precharge power-down, active power-down and self refresh across the refresh window
      if (i == 10) power_down(fault == "power_down_refresh" ? 2000 : 50);
      if (i == 20) begin
        command(4'b0011, 2'd3, 13'd100);
        power_down(20);
        command(4'b0010, 2'd3, 13'd0);
        nops(2);
      end
      if (i == 30) self_refresh(1200);
      rows++;
    end
    nops(100);
    $display("sdram self-test: %0d rows, %0d data errors, %0d model errors", rows, errors, memory.errors);
    if (errors != 0 || memory.errors != 0) $fatal(1, "sdram self-test failed");
    $finish;
  end

endmodule
