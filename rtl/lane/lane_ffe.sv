// T/2 feed-forward equalizer with its sample delay line and tap accumulators.
module lane_ffe #(
  parameter int FFE_TAPS = 16
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_enable,

  input  logic [15:0]               word,             // ADC input register, edge 0
  input  logic                      word_valid,

  output logic [11:0]               equalized,        // y, edge 5
  output logic                      equalized_valid,  // fv, edge 5

  input  logic                      error_sign,       // edge 23
  input  logic [2:0]                error_exponent,
  input  logic                      error_zero,
  input  logic                      hold,
  input  logic [3:0]                step,
  input  logic [FFE_TAPS-1:0]       tap_enable,

  input  logic [FFE_TAPS-1:0]       host_write,
  input  logic [19:0]               host_data,
  output logic [FFE_TAPS-1:0][19:0] accumulator
);

  localparam int WORDS = FFE_TAPS / 2;
  localparam int ERROR_LAG = 22;               // window position of symbol k during its update
  localparam int DEPTH = ERROR_LAG + WORDS;
  localparam int WIDTH = 19;                   // y is sum bits 18:7
  localparam int DIGIT_ROWS = 7;
  localparam int ROWS = DIGIT_ROWS * FFE_TAPS;

  function automatic int remaining_rows(int count, int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = 2 * (left / 3) + left % 3;
    end
    return left;
  endfunction

  function automatic int levels_to_two(int count);
    int left;
    int levels;
    left = count;
    levels = 0;
    while (left > 2) begin
      left = 2 * (left / 3) + left % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS_A = 5;
  localparam int ROWS_A = remaining_rows(ROWS, LEVELS_A);
  localparam int LEVELS_B = 4;
  localparam int ROWS_B = remaining_rows(ROWS_A, LEVELS_B);
  localparam int LEVELS_C = levels_to_two(ROWS_B);

  // SAMPLE DELAY LINE
  // Positions 0 to WORDS-1 are the window of the symbol in the tree; the
  // symbol under update sits ERROR_LAG positions further on.
  logic [DEPTH-1:0][15:0] samples;
  logic [WORDS-1:0]       samples_valid;

  always_ff @(posedge clock) begin
    samples <= {samples[DEPTH-2:0], word_valid ? word : 16'h0000};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      samples_valid <= '0;
    end else begin
      samples_valid <= {samples_valid[WORDS-2:0], word_valid};
    end
  end

  // PARTIAL PRODUCTS
  // Tap n takes x[2k+1-n]: the later sample of word k-n/2 for even n, the
  // earlier one for odd n.
  logic [FFE_TAPS-1:0][11:0]                      coefficient;
  logic [FFE_TAPS-1:0][7:0]                       tap_sample;
  logic [FFE_TAPS-1:0][DIGIT_ROWS-1:0][WIDTH-1:0] tap_rows;
  logic [ROWS-1:0][WIDTH-1:0]                     tree_rows;

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_product
    assign coefficient[tap] = accumulator[tap][19:8];
    assign tap_sample[tap] = tap % 2 == 0 ? samples[tap / 2][15:8] : samples[tap / 2][7:0];

    booth_partial_products #(
      .SAMPLE_WIDTH (8),
      .COEFF_WIDTH  (12),
      .OUT_WIDTH    (WIDTH)
    ) u_booth (
      .coefficient (coefficient[tap]),
      .sample      (tap_sample[tap]),
      .rows        (tap_rows[tap])
    );

    // rows of equal weight side by side, so the constant last rows meet early
    for (genvar row = 0; row < DIGIT_ROWS; row++) begin : g_row
      assign tree_rows[row * FFE_TAPS + tap] = tap_rows[tap][row];
    end
  end

  // TREE STAGE A, EDGE 2
  logic [ROWS_A-1:0][WIDTH-1:0] reduced_a;
  logic [ROWS_A-1:0][WIDTH-1:0] stage_a;

  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .LEVELS  (LEVELS_A),
    .OUTPUTS (ROWS_A)
  ) u_tree_a (
    .rows    (tree_rows),
    .reduced (reduced_a)
  );

  always_ff @(posedge clock) begin
    stage_a <= reduced_a;
  end

  // TREE STAGE B, EDGE 3
  logic [ROWS_B-1:0][WIDTH-1:0] reduced_b;
  logic [ROWS_B-1:0][WIDTH-1:0] stage_b;

  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS_A),
    .LEVELS  (LEVELS_B),
    .OUTPUTS (ROWS_B)
  ) u_tree_b (
    .rows    (stage_a),
    .reduced (reduced_b)
  );

  always_ff @(posedge clock) begin
    stage_b <= reduced_b;
  end

  // TREE STAGE C, EDGE 4
  logic [1:0][WIDTH-1:0] reduced_c;
  logic [1:0][WIDTH-1:0] stage_c;

  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS_B),
    .LEVELS  (LEVELS_C),
    .OUTPUTS (2)
  ) u_tree_c (
    .rows    (stage_b),
    .reduced (reduced_c)
  );

  always_ff @(posedge clock) begin
    stage_c <= reduced_c;
  end

  // CARRY-PROPAGATE ADDER, EDGE 5
  always_ff @(posedge clock) begin
    equalized <= 12'((stage_c[0] + stage_c[1]) >> 7);
  end

  // WINDOW VALID
  logic [3:0] valid_pipe;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], &samples_valid};
    end
  end

  assign equalized_valid = valid_pipe[3];

  // TAP ACCUMULATORS
  // The whole group is clocked only in a cycle with an update or a host write.
  logic [FFE_TAPS-1:0][19:0] updated;
  logic                      group_enable;
  logic                      gated_clock;

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_update
    logic [7:0] regressor;

    assign regressor = tap % 2 == 0 ? samples[ERROR_LAG + tap / 2][15:8] : samples[ERROR_LAG + tap / 2][7:0];

    lms_update #(.REGRESSOR_WIDTH(8)) u_lms (
      .accumulator      (accumulator[tap]),
      .regressor        (regressor),
      .error_sign       (error_sign),
      .error_exponent   (error_exponent),
      .error_zero       (error_zero | hold | ~tap_enable[tap]),
      .step             (step),
      .additive         (1'b1),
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
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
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
