// Shift-mode bench: a pseudo-random pattern into every chain, scan_out printed each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1000;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 10 ns, the shift clock of both domains
  always #5 clock = ~clock;

  // PATTERN
  // scan_in is X until the first pattern bit, and scan_out is sampled before
  // scan_in moves, so a chain of length L shows the bit applied in cycle c at
  // cycle c + L and is X before cycle L.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $write("SHIFT %0d out=%b", cycle, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      $display(" in=%b", scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
