// Accumulator of one crosstalk tap with its power-of-two LMS update.
module crosstalk_tap (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        update,
  input  logic        write,
  input  logic [19:0] write_data,
  input  logic [7:0]  regressor,
  input  logic        error_sign,
  input  logic [2:0]  error_exponent,
  input  logic [3:0]  step,
  output logic [19:0] accumulator
);

  logic        tap_clock;
  logic [19:0] adapted;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (update | write | reset),
    .test_enable (scan_enable),
    .gated_clock (tap_clock)
  );

  // The zero flag already stops the tap clock through update, so the
  // updater is built without its hold path.
  lms_update #(
    .REGRESSOR_WIDTH (8)
  ) u_lms_update (
    .accumulator      (accumulator),
    .regressor        (regressor),
    .error_sign       (error_sign),
    .error_exponent   (error_exponent),
    .error_zero       (1'b0),
    .step             (step),
    .additive         (1'b1),
    .next_accumulator (adapted)
  );

  // A host write wins over an update in the same cycle.
  always_ff @(posedge tap_clock) begin
    if (reset) begin
      accumulator <= '0;
    end else if (write) begin
      accumulator <= write_data;
    end else begin
      accumulator <= adapted;
    end
  end

endmodule
