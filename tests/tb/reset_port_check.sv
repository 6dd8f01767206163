`timescale 1ns/1ps

// A port may not accept a transfer while the logic behind it is in reset. A reset that
// is asserted in the same time step as a clock edge counts from the next edge, because
// the order of the two events inside the step is free. GRACE edges after the assertion
// are exempt, for a port that is specified to stop on a clock edge.
module reset_port_check #(
  parameter string NAME = "port",
  parameter int GRACE = 0
) (
  input logic clk,
  input logic in_reset,
  input logic accept
);

  real asserted_at;
  int edges_in_reset;
  int accepted_in_reset;

  initial begin
    asserted_at = -1.0;
    edges_in_reset = 0;
    accepted_in_reset = 0;
  end

  always @(posedge in_reset) begin
    asserted_at = $realtime;
    edges_in_reset = 0;
  end

  always @(posedge clk) begin
    if (in_reset === 1'b1 && asserted_at >= 0.0 && asserted_at < $realtime) begin
      if (edges_in_reset >= GRACE && accept === 1'b1) begin
        accepted_in_reset++;
        $display("%t tb: ERROR %m: %s accepted a transfer %0d clocks into its reset", $realtime, NAME,
                 edges_in_reset);
        $fatal(1, "tb: a port accepted a transfer in reset");
      end
      edges_in_reset++;
    end
  end

endmodule
