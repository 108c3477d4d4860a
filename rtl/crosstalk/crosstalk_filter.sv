// Four-tap cross filter from one aggressor's samples to one victim's correction.
module crosstalk_filter #(
  parameter int DEPTH = 38,
  parameter int VALID_DEPTH = 28
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_enable,
  input  logic [DEPTH-1:0][7:0]        samples,          // aggressor delay line
  input  logic [VALID_DEPTH-1:0]       sample_valid,
  input  logic [2:0]                   offset_code,
  input  logic                         adapt,            // adapt_enable and the filter's enable
  input  logic                         hold,             // victim frozen or error zero
  input  logic                         error_sign,
  input  logic [2:0]                   error_exponent,
  input  logic [3:0]                   step,
  input  logic [3:0]                   tap_write,
  input  logic [19:0]                  write_data,
  output logic [3:0][19:0]             taps,
  output logic [20:0]                  filter_sum,       // modulo 2^21
  output logic                         window_valid
);

  localparam int TAPS = 4;
  localparam int ROWS = 7;         // Booth rows of a 12-bit coefficient
  localparam int WIDTH = 21;       // the victim sum is needed modulo 2^21 only
  localparam int UPDATE_LAG = 10;  // words between the correction window and the update's regressors
  localparam int LAST_CODE = 6;

  // WINDOW SELECT
  // Offset code c starts the correction window at position 4c and the
  // update's regressors at 4c + 10. Code 7 is never stored, so it shares
  // the code 6 leg.
  logic [TAPS-1:0][7:0] window_sample;
  logic [TAPS-1:0][7:0] regressor;
  logic [TAPS-1:0]      window_sample_valid;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      window_sample[tap] = samples[4 * LAST_CODE + tap];
      regressor[tap] = samples[4 * LAST_CODE + UPDATE_LAG + tap];
      window_sample_valid[tap] = sample_valid[4 * LAST_CODE + tap];
      for (int code = 0; code < LAST_CODE; code++) begin
        if (offset_code == 3'(code)) begin
          window_sample[tap] = samples[4 * code + tap];
          regressor[tap] = samples[4 * code + UPDATE_LAG + tap];
          window_sample_valid[tap] = sample_valid[4 * code + tap];
        end
      end
    end
  end

  // TAPS
  logic update;

  assign update = adapt & ~hold;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    crosstalk_tap u_tap (
      .clock          (clock),
      .reset          (reset),
      .scan_enable    (scan_enable),
      .update         (update),
      .write          (tap_write[tap]),
      .write_data     (write_data),
      .regressor      (regressor[tap]),
      .error_sign     (error_sign),
      .error_exponent (error_exponent),
      .step           (step),
      .accumulator    (taps[tap])
    );
  end

  // PRODUCTS
  // Products are exact in 20 bits and are registered as plain words, so no
  // stage register holds the constant bits of the Booth rows.
  logic [TAPS-1:0][ROWS-1:0][19:0] booth_rows;
  logic [TAPS-1:0][1:0][19:0]      product_pair;
  logic [TAPS-1:0][19:0]           product;
  logic                            product_valid;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    booth_partial_products #(
      .SAMPLE_WIDTH (8),
      .COEFF_WIDTH  (12),
      .OUT_WIDTH    (20)
    ) u_booth (
      .coefficient (taps[tap][19:8]),
      .sample      (window_sample[tap]),
      .rows        (booth_rows[tap])
    );

    carry_save_tree #(
      .WIDTH   (20),
      .INPUTS  (ROWS),
      .LEVELS  (4),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (booth_rows[tap]),
      .reduced (product_pair[tap])
    );

    always_ff @(posedge clock) begin
      product[tap] <= product_pair[tap][0] + product_pair[tap][1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= &window_sample_valid;
    end
  end

  // FILTER SUM
  logic [TAPS-1:0][WIDTH-1:0] extended;
  logic [1:0][WIDTH-1:0]      sum_pair;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_extend
    assign extended[tap] = {product[tap][19], product[tap]};
  end

  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (TAPS),
    .LEVELS  (2),
    .OUTPUTS (2)
  ) u_sum_tree (
    .rows    (extended),
    .reduced (sum_pair)
  );

  always_ff @(posedge clock) begin
    filter_sum <= sum_pair[0] + sum_pair[1];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= product_valid;
    end
  end

endmodule
