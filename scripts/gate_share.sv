// Open share of each clock gate over a whole bench run, bound into the RTL.
module gate_share (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  longint edges;
  longint open_edges;

  // The gate's latch passes the enable that stands before the rising edge,
  // which is the value that this block samples.
  always @(posedge clock) begin
    edges <= edges + 1;
    if (enable === 1'b1 || test_enable === 1'b1)
      open_edges <= open_edges + 1;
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
