// Four-state reset bench of the lane netlist: no control output is unknown after reset.
`timescale 1ns/1ps

module lane_four_state_tb;

  localparam real PERIOD        = 0.941176;  // core_clk, ns
  localparam int  RESET_EDGES   = 2;         // shortest reset that the top passes on
  localparam int  RELEASE_EDGES = 2;         // port and fanout registers of the partition
  localparam int  CHECK_CYCLES  = 600;       // past the first FIFO overflow without pops

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  scan_out;
  logic [7:0]  crosstalk_sample;
  logic        crosstalk_sample_valid;
  logic [4:0]  crosstalk_error;
  logic        crosstalk_freeze;
  logic [3:0]  deskew_symbol;
  logic        deskew_erasure;
  logic        deskew_valid;
  logic        deskew_overflow;
  logic [31:0] reg_read_data;
  logic        reg_ack;

  // Data inputs are X while their valid or select is low.
  lane dut (
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_n),
    .scan_en                    (1'b0),
    .scan_in                    (4'bxxxx),
    .scan_out                   (scan_out),
    .adc_data                   ({16{1'bx}}),
    .adc_valid                  (1'b0),
    .upstream_symbol            (2'bxx),
    .upstream_mode              (1'b0),
    .crosstalk_sample           (crosstalk_sample),
    .crosstalk_sample_valid     (crosstalk_sample_valid),
    .crosstalk_error            (crosstalk_error),
    .crosstalk_freeze           (crosstalk_freeze),
    .crosstalk_correction       ({12{1'bx}}),
    .crosstalk_correction_valid (1'b0),
    .deskew_symbol              (deskew_symbol),
    .deskew_erasure             (deskew_erasure),
    .deskew_valid               (deskew_valid),
    .deskew_overflow            (deskew_overflow),
    .deskew_pop                 (1'b0),
    .deskew_flush               (1'b0),
    .reg_select                 (1'b0),
    .reg_write                  (1'bx),
    .reg_address                (7'bxxxxxxx),
    .reg_write_data             ({32{1'bx}}),
    .reg_read_data              (reg_read_data),
    .reg_ack                    (reg_ack)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // RESET
  int  edges = 0;
  bit  checking = 1'b0;
  int  unknown [string];
  int  overflows = 0;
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
    unknown_at_start = $isunknown(reg_ack) + $isunknown(reg_read_data) + $isunknown(deskew_valid) +
                       $isunknown(crosstalk_freeze);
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
    $display("CHECKED %0d cycles from edge %0d, %0d overflow pulses", CHECK_CYCLES,
             edges - CHECK_CYCLES, overflows);
    if (total == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
  endfunction

  // Control outputs must be known in every cycle, data outputs while their
  // valid is high. reg_read_data is zero outside reg_ack, so it counts as
  // control, and crosstalk_error[0] is the zero flag that qualifies the rest.
  always @(negedge core_clk) begin
    if (checking) begin
      known("crosstalk_sample_valid", $isunknown(crosstalk_sample_valid));
      known("crosstalk_error[0]", $isunknown(crosstalk_error[0]));
      known("crosstalk_freeze", $isunknown(crosstalk_freeze));
      known("deskew_valid", $isunknown(deskew_valid));
      known("deskew_overflow", $isunknown(deskew_overflow));
      known("reg_ack", $isunknown(reg_ack));
      known("reg_read_data", $isunknown(reg_read_data));
      known("crosstalk_sample", crosstalk_sample_valid !== 1'b0 && $isunknown(crosstalk_sample));
      known("crosstalk_error[4:1]", crosstalk_error[0] !== 1'b1 && $isunknown(crosstalk_error[4:1]));
      known("deskew_symbol", deskew_valid !== 1'b0 && $isunknown(deskew_symbol));
      known("deskew_erasure", deskew_valid !== 1'b0 && $isunknown(deskew_erasure));
      overflows += deskew_overflow === 1'b1;
    end
  end

endmodule
