// Open share of each clock gate in a bench run, bound into the RTL.
module gate_share (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edges;
  longint open_edges;
  real    from_ns = 0.0;
  real    to_ns = 1.0e18;

  // COUNTED SPAN
  // +share_from_ns and +share_to_ns limit the count to the window in which
  // sign-off counts activity, the whole run by default.
  initial begin
    void'($value$plusargs("share_from_ns=%f", from_ns));
    void'($value$plusargs("share_to_ns=%f", to_ns));
  end

  // The gate's latch passes the enable that stands before the rising edge,
  // which is the value that this block samples.
  always @(posedge clock) begin
    if ($realtime >= from_ns && $realtime <= to_ns) begin
      edges <= edges + 1;
      if (enable === 1'b1 || test_enable === 1'b1)
        open_edges <= open_edges + 1;
    end
  end

  final begin
    if (edges == 0)
      $display("GATE_SHARE %m no clock edge");
    else
      $display("GATE_SHARE %m %0d %0d %.6f", open_edges, edges, real'(open_edges) / real'(edges));
  end

endmodule

bind clock_gate gate_share u_share (
  .clock       (clock),
  .enable      (enable),
  .test_enable (test_enable)
);
