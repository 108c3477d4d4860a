// Four-state reset bench of the crosstalk netlist: no control output is unknown after reset.
`timescale 1ns/1ps

module crosstalk_four_state_tb;

  localparam real PERIOD        = 0.941176;  // core_clk, ns
  localparam int  RESET_EDGES   = 2;         // shortest reset that the top passes on
  localparam int  RELEASE_EDGES = 2;         // port and fanout registers of the partition
  localparam int  CHECK_CYCLES  = 200;       // past the delay lines and the filter pipeline

  // DUT
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [3:0]       scan_out;
  logic [3:0][11:0] correction;
  logic [3:0]       correction_valid;
  logic [31:0]      reg_read_data;
  logic             reg_ack;

  // Samples are X while their valid is low. Each lane's error carries the
  // zero flag and its freeze bit, as the lanes hold them after their reset.
  crosstalk dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (1'b0),
    .scan_in                (4'bxxxx),
    .scan_out               (scan_out),
    .lane0_sample           (8'bxxxxxxxx),
    .lane0_sample_valid     (1'b0),
    .lane0_error            (5'bxxxx1),
    .lane0_freeze           (1'b1),
    .lane0_correction       (correction[0]),
    .lane0_correction_valid (correction_valid[0]),
    .lane1_sample           (8'bxxxxxxxx),
    .lane1_sample_valid     (1'b0),
    .lane1_error            (5'bxxxx1),
    .lane1_freeze           (1'b1),
    .lane1_correction       (correction[1]),
    .lane1_correction_valid (correction_valid[1]),
    .lane2_sample           (8'bxxxxxxxx),
    .lane2_sample_valid     (1'b0),
    .lane2_error            (5'bxxxx1),
    .lane2_freeze           (1'b1),
    .lane2_correction       (correction[2]),
    .lane2_correction_valid (correction_valid[2]),
    .lane3_sample           (8'bxxxxxxxx),
    .lane3_sample_valid     (1'b0),
    .lane3_error            (5'bxxxx1),
    .lane3_freeze           (1'b1),
    .lane3_correction       (correction[3]),
    .lane3_correction_valid (correction_valid[3]),
    .reg_select             (1'b0),
    .reg_write              (1'bx),
    .reg_address            (7'bxxxxxxx),
    .reg_write_data         ({32{1'bx}}),
    .reg_read_data          (reg_read_data),
    .reg_ack                (reg_ack)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // RESET
  int  edges = 0;
  bit  checking = 1'b0;
  int  unknown [string];
  int  unknown_at_start = 0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (1 + RELEASE_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;
    report();
    $finish;
  end

  // The netlist starts from X, so its registered outputs are unknown before the first edge.
  initial begin
    #(PERIOD / 4);
    unknown_at_start = $isunknown(reg_ack) + $isunknown(reg_read_data) + $isunknown(correction_valid);
  end

  // CHECKS
  function automatic void known(string name, logic is_unknown);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        $display("UNKNOWN %s after edge %0d", name, edges);
      end
      unknown[name]++;
    end
  endfunction

  function automatic void report();
    int total = 0;
    foreach (unknown[name]) begin
      $display("OUTPUT %s %0d", name, unknown[name]);
      total += unknown[name];
    end
    $display("START %0d control outputs unknown before the first edge", unknown_at_start);
    $display("CHECKED %0d cycles from edge %0d", CHECK_CYCLES, edges - CHECK_CYCLES);
    if (total == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
  endfunction

  // Control outputs must be known in every cycle, data outputs while their
  // valid is high. reg_read_data is zero outside reg_ack, so it counts as
  // control.
  always @(negedge core_clk) begin
    if (checking) begin
      known("reg_ack", $isunknown(reg_ack));
      known("reg_read_data", $isunknown(reg_read_data));
      for (int pair = 0; pair < 4; pair++) begin
        known($sformatf("lane%0d_correction_valid", pair), $isunknown(correction_valid[pair]));
        known($sformatf("lane%0d_correction", pair), correction_valid[pair] !== 1'b0 && $isunknown(correction[pair]));
      end
    end
  end

endmodule
