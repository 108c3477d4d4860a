// Tap-1 loop of the residual DFE: candidate registers, 16-way select, wrap and slice.
module lane_dfe_loop (
  input  logic             clock,
  input  logic [15:0][9:0] candidate_next,     // wrapped to ten bits, edge 21
  output logic [3:0]       decision,           // q, level 2q+1, edge 22
  output logic [9:0]       wrapped             // w of the selected candidate
);

  // CANDIDATES, EDGE 21
  logic [15:0][9:0] candidate;

  always_ff @(posedge clock) begin
    candidate <= candidate_next;
  end

  // SELECT
  // The previous decision selects a candidate, and the slice is a bit select of
  // its low ten bits. The select is a tree of conditionals, so equal candidates
  // give a known result in four-state simulation even under an unknown decision.
  logic [7:0][9:0] select_1;
  logic [3:0][9:0] select_2;
  logic [1:0][9:0] select_3;

  for (genvar pair = 0; pair < 8; pair++) begin : g_select_1
    assign select_1[pair] = decision[0] ? candidate[2 * pair + 1] : candidate[2 * pair];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_select_2
    assign select_2[pair] = decision[1] ? select_1[2 * pair + 1] : select_1[2 * pair];
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_select_3
    assign select_3[pair] = decision[2] ? select_2[2 * pair + 1] : select_2[2 * pair];
  end

  assign wrapped = decision[3] ? select_3[1] : select_3[0];

  // DECISION, EDGE 22
  // The decision register has no reset, which would put a gate into the loop.
  // Its start value has no effect, because the tap 1 coefficient resets to
  // zero and so all sixteen candidates are equal until the tap moves.
  always_ff @(posedge clock) begin
    decision <= wrapped[9:6];
  end

endmodule
