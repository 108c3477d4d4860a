// Slicer sum, residual DFE with its one-cycle tap-1 loop, and the DFE taps.
module lane_dfe (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic [11:0]      equalized,          // y, edge 5
  input  logic             equalized_valid,
  input  logic [11:0]      correction,         // xc, port register at edge 18
  input  logic             correction_valid,

  output logic [3:0]       symbol,             // edge 22
  output logic [5:0]       error,
  output logic             decision_valid,     // dv

  input  logic             error_sign,         // edge 23
  input  logic [2:0]       error_exponent,
  input  logic             error_zero,
  input  logic             hold,
  input  logic [3:0]       step,
  input  logic [3:0]       tap_enable,

  input  logic [3:0]       host_write,
  input  logic [19:0]      host_data,
  output logic [3:0][19:0] accumulator         // taps 1 to 4 at 0 to 3
);

  // U(L, r) = L + 32 n: returns n for the level 2q+1 and the reference r.
  function automatic logic signed [2:0] unwrap_offset(logic [3:0] level_code, logic [11:0] reference);
    logic signed [10:0] scaled_level;
    logic signed [10:0] distance;
    logic signed [2:0]  quotient;
    scaled_level = {level_code[3], level_code, 6'b100000};
    distance = scaled_level - {reference[9], reference[9:0]};
    quotient = $signed({reference[11], reference[11:10]}) + $signed({2'b00, reference[9]});
    if (distance > 11'sd512) begin
      return quotient - 3'sd1;
    end else if (distance < -11'sd512) begin
      return quotient + 3'sd1;
    end
    return quotient;
  endfunction

  // Doubled coefficient times n for n in -2 to 2. The select is a chain of
  // conditionals so that a zero coefficient gives zero even with an unknown n.
  // Only the low ten bits are formed, as the candidates are wrapped to ten bits.
  function automatic logic [9:0] offset_term(logic [8:0] coefficient, logic signed [2:0] offset);
    logic [9:0] twice;
    logic [9:0] four_times;
    twice = {coefficient[8:0], 1'b0};
    four_times = {coefficient[7:0], 2'b00};
    return offset == 3'sd2  ? four_times :
           offset == 3'sd1  ? twice :
           offset == -3'sd1 ? 10'(-twice) :
           offset == -3'sd2 ? 10'(-four_times) :
           10'h000;
  endfunction

  // T(b, D) = floor(b D / 16) from Booth rows with the coefficient encoded.
  function automatic logic [11:0] tap_term(logic [5:0][15:0] rows);
    return 12'((rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5]) >> 4);
  endfunction

  // COEFFICIENTS
  logic [3:0][9:0] coefficient;

  for (genvar tap = 0; tap < 4; tap++) begin : g_coefficient
    assign coefficient[tap] = accumulator[tap][19:10];
  end

  // Y DELAY, EDGES 6 TO 18
  localparam int Y_DELAY = 13;

  logic [Y_DELAY-1:0][11:0] equalized_delay;
  logic [Y_DELAY-1:0]       equalized_valid_delay;

  always_ff @(posedge clock) begin
    equalized_delay <= {equalized_delay[Y_DELAY-2:0], equalized};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      equalized_valid_delay <= '0;
    end else begin
      equalized_valid_delay <= {equalized_valid_delay[Y_DELAY-2:0], equalized_valid};
    end
  end

  // SLICER SUM, EDGE 19
  logic [11:0] slicer_sum;
  logic        window_valid_19;

  always_ff @(posedge clock) begin
    slicer_sum <= equalized_delay[Y_DELAY-1] + correction;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_valid_19 <= 1'b0;
    end else begin
      window_valid_19 <= equalized_valid_delay[Y_DELAY-1] & correction_valid;
    end
  end

  // UNWRAPPED DECISION HISTORY
  // Position 0 holds D[k-3] while symbol k is in the taps 3 and 4 stage.
  logic [5:0][7:0] unwrapped;
  logic [7:0]      unwrapped_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      unwrapped <= '0;
    end else begin
      unwrapped <= {unwrapped[4:0], unwrapped_next};
    end
  end

  // TAPS 3 AND 4, EDGE 20
  logic [5:0][15:0] rows_tap3;
  logic [5:0][15:0] rows_tap4;
  logic [11:0]      partial_20;
  logic             window_valid_20;
  logic [9:0]       coefficient_tap1_20;  // tap 1 and 2 coefficients one stage late,
  logic [9:0]       coefficient_tap2_20;  // so all four taps hold the same updates

  booth_partial_products #(.SAMPLE_WIDTH(8), .COEFF_WIDTH(10), .OUT_WIDTH(16)) u_booth_tap3 (
    .coefficient (coefficient[2]),
    .sample      (unwrapped[0]),
    .rows        (rows_tap3)
  );

  booth_partial_products #(.SAMPLE_WIDTH(8), .COEFF_WIDTH(10), .OUT_WIDTH(16)) u_booth_tap4 (
    .coefficient (coefficient[3]),
    .sample      (unwrapped[1]),
    .rows        (rows_tap4)
  );

  always_ff @(posedge clock) begin
    partial_20 <= slicer_sum - tap_term(rows_tap4) - tap_term(rows_tap3);
    coefficient_tap1_20 <= coefficient[0];
    coefficient_tap2_20 <= coefficient[1];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_valid_20 <= 1'b0;
    end else begin
      window_valid_20 <= window_valid_19;
    end
  end

  // TAP 2 AND CANDIDATES, EDGE 21
  // base holds base[k-1] while the candidates of symbol k are formed, and
  // base[k] while symbol k is decided.
  logic [5:0][15:0]  rows_tap2;
  logic [11:0]       base_next;
  logic [11:0]       base;
  logic [15:0][9:0]  candidate_next;
  logic [4:0]        window_valid_history;

  booth_partial_products #(.SAMPLE_WIDTH(8), .COEFF_WIDTH(10), .OUT_WIDTH(16)) u_booth_tap2 (
    .coefficient (coefficient_tap2_20),
    .sample      (unwrapped[0]),
    .rows        (rows_tap2)
  );

  assign base_next = partial_20 - tap_term(rows_tap2);

  // T(b1, U(L, r)) = floor(b1 L / 16) + 2 b1 n
  for (genvar code = 0; code < 16; code++) begin : g_candidate
    localparam logic [3:0] LEVEL_CODE = 4'(code);
    localparam int LEVEL = 2 * $signed(LEVEL_CODE) + 1;

    logic [9:0]        level_term;
    logic signed [2:0] offset;
    logic [9:0]        feedback;

    assign level_term = 10'(($signed(coefficient_tap1_20) * LEVEL) >>> 4);
    assign offset = unwrap_offset(LEVEL_CODE, base);
    assign feedback = level_term + offset_term(coefficient_tap1_20[8:0], offset);

    assign candidate_next[code] = base_next[9:0] - feedback;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      base <= '0;
      window_valid_history <= '0;
    end else begin
      base <= base_next;
      window_valid_history <= {window_valid_history[3:0], window_valid_20};
    end
  end

  // TAP 1 LOOP, EDGE 22
  logic [3:0] decision;                         // q, level 2q+1
  logic [9:0] wrapped;

  lane_dfe_loop u_loop (
    .clock          (clock),
    .candidate_next (candidate_next),
    .decision       (decision),
    .wrapped        (wrapped)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= &window_valid_history;
    end
  end

  assign symbol = {~decision[3], decision[2:0]};

  always_ff @(posedge clock) begin
    error <= {~wrapped[5], wrapped[4:0]};
  end

  // D[k] = U(d[k], base[k]) beside the loop
  logic signed [2:0] decision_offset;

  assign decision_offset = unwrap_offset(wrapped[9:6], base);
  assign unwrapped_next = {{3{wrapped[9]}}, wrapped[9:6], 1'b1} + {decision_offset, 5'b00000};

  // TAP ACCUMULATORS
  // Tap i takes D[k-i], which sits at history position i+1 during the update.
  logic [3:0][19:0] updated;
  logic             group_enable;
  logic             gated_clock;

  for (genvar tap = 0; tap < 4; tap++) begin : g_update
    lms_update #(.REGRESSOR_WIDTH(8)) u_lms (
      .accumulator      (accumulator[tap]),
      .regressor        (unwrapped[tap + 2]),
      .error_sign       (error_sign),
      .error_exponent   (error_exponent),
      .error_zero       (error_zero | hold | ~tap_enable[tap]),
      .step             (step),
      .additive         (1'b0),
      .next_accumulator (updated[tap])
    );
  end

  assign group_enable = reset | (|host_write) | (~(error_zero | hold) & (|tap_enable));

  clock_gate u_gate (
    .clock       (clock),
    .enable      (group_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    for (int tap = 0; tap < 4; tap++) begin
      if (reset) begin
        accumulator[tap] <= '0;
      end else if (host_write[tap]) begin
        accumulator[tap] <= host_data;
      end else begin
        accumulator[tap] <= updated[tap];
      end
    end
  end

endmodule
