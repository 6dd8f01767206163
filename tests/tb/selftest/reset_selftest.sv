`timescale 1ns/1ps

module reset_selftest;

  logic clk = 1'b0;
  logic in_reset = 1'b0;
  logic accept = 1'b0;
  logic strobe = 1'b0;
  string fault;

  always #5 clk = ~clk;

  reset_port_check #(.NAME("test port")) port_check (.clk(clk), .in_reset(in_reset), .accept(accept));
  reset_port_check #(.NAME("test strobe"), .GRACE(1)) strobe_check (
    .clk(clk), .in_reset(in_reset), .accept(strobe));

  initial begin
    fault = "";
    void'($value$plusargs("fault=%s", fault));

    // traffic, then a reset between two edges: the port stops at once, the strobe on
    // the first edge of the reset
    accept = 1'b1;
    strobe = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    in_reset = 1'b1;
    accept = fault == "port";
    @(posedge clk);
    #1 strobe = fault == "strobe";
    repeat (3) @(posedge clk);

    // offered and taken in the first clock after the reset
    #2;
    in_reset = 1'b0;
    accept = 1'b1;
    strobe = 1'b1;
    repeat (3) @(posedge clk);

    // a reset asserted on an edge counts from the next one
    in_reset = 1'b1;
    #1;
    accept = fault == "edge";
    strobe = 1'b0;
    repeat (3) @(posedge clk);
    in_reset = 1'b0;

    $display("reset_selftest: PASS");
    $finish;
  end

endmodule
