// Four-state reset bench of the top netlist with its partitions: no control output is unknown after reset.
`timescale 1ns/1ps

module chautauqua_four_state_tb;

  localparam real PERIOD        = 0.941176;  // core_clk, ns; cfg_clk is twice as long
  localparam int  RELEASE_EDGES = 8;         // core edges the testbench allows for both resets
  localparam int  CHECK_CYCLES  = 800;       // past the first overflow of the unpopped lanes

  // DUT
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [15:0] decoder_symbols;
  logic [3:0]  decoder_erasures;
  logic        decoder_marker;
  logic        decoder_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [21:0] scan_out;

  // Data inputs are X while their valid is low.
  chautauqua dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .adc0_data        ({16{1'bx}}),
    .adc0_valid       (1'b0),
    .adc1_data        ({16{1'bx}}),
    .adc1_valid       (1'b0),
    .adc2_data        ({16{1'bx}}),
    .adc2_valid       (1'b0),
    .adc3_data        ({16{1'bx}}),
    .adc3_valid       (1'b0),
    .upstream0_symbol (2'bxx),
    .upstream1_symbol (2'bxx),
    .upstream2_symbol (2'bxx),
    .upstream3_symbol (2'bxx),
    .decoder_symbols  (decoder_symbols),
    .decoder_erasures (decoder_erasures),
    .decoder_marker   (decoder_marker),
    .decoder_valid    (decoder_valid),
    .s_axi_awaddr     ({12{1'bx}}),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      ({32{1'bx}}),
    .s_axi_wstrb      (4'bxxxx),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     ({12{1'bx}}),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .scan_en          (1'b0),
    .scan_in          ({22{1'bx}}),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // Both edges come from one process, so a cfg_clk edge never lags the
  // core_clk edge that it coincides with.
  always begin
    #(PERIOD / 2);
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    #(PERIOD / 2);
    core_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  end

  // RESET
  // Each pin is low at exactly one edge of its clock, the shortest pulse.
  int  edges = 0;
  bit  checking = 1'b0;
  int  unknown [string];
  int  unknown_at_start = 0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  initial begin
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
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
    unknown_at_start = $isunknown(decoder_valid) + $isunknown(s_axi_bvalid) + $isunknown(s_axi_rvalid);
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
  // valid is high. The erasure flags count as control outputs, like the
  // valid and marker beside them.
  always @(negedge core_clk) begin
    if (checking) begin
      known("decoder_valid", $isunknown(decoder_valid));
      known("decoder_marker", $isunknown(decoder_marker));
      known("decoder_erasures", $isunknown(decoder_erasures));
      known("decoder_symbols", decoder_valid !== 1'b0 && $isunknown(decoder_symbols));
      known("s_axi_awready", $isunknown(s_axi_awready));
      known("s_axi_wready", $isunknown(s_axi_wready));
      known("s_axi_arready", $isunknown(s_axi_arready));
      known("s_axi_bvalid", $isunknown(s_axi_bvalid));
      known("s_axi_rvalid", $isunknown(s_axi_rvalid));
      known("s_axi_bresp", s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp));
      known("s_axi_rresp", s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rresp));
      known("s_axi_rdata", s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rdata));
    end
  end

endmodule
