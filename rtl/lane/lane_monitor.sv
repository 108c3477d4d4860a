// Error quantizer, adaptation hold, error monitor and erasure flag.
module lane_monitor (
  input  logic        clock,
  input  logic        reset,

  input  logic [3:0]  symbol,             // edge 22
  input  logic [5:0]  error,
  input  logic        decision_valid,

  input  logic        adapt_enable,
  input  logic        upstream_mode,
  input  logic [5:0]  erase_threshold,
  input  logic [3:0]  window_log2,
  input  logic [23:0] low_threshold,
  input  logic [23:0] high_threshold,

  output logic [4:0]  crosstalk_error,    // edge 23, port registers
  output logic        crosstalk_freeze,
  output logic        error_sign,         // edge 23, the lane's own LMS
  output logic [2:0]  error_exponent,
  output logic        error_zero,
  output logic        hold,
  output logic [4:0]  entry,              // edge 23, {erasure, symbol}

  output logic        frozen,
  output logic        converged,
  output logic [20:0] window_sum
);

  // QUANTIZED ERROR
  logic       quantized_sign;
  logic [2:0] quantized_exponent;
  logic       quantized_zero;

  error_quantizer u_quantizer (
    .error    (error),
    .sign     (quantized_sign),
    .exponent (quantized_exponent),
    .zero     (quantized_zero)
  );

  // The port registers drive nothing else, so the lane's own LMS takes copies.
  logic zero_next;
  logic hold_next;

  assign zero_next = quantized_zero | ~decision_valid;
  assign hold_next = frozen | ~adapt_enable | upstream_mode;

  always_ff @(posedge clock) begin
    crosstalk_error[4:1] <= {quantized_sign, quantized_exponent};
    error_sign <= quantized_sign;
    error_exponent <= quantized_exponent;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      crosstalk_error[0] <= 1'b1;
      crosstalk_freeze <= 1'b1;
      error_zero <= 1'b1;
      hold <= 1'b1;
    end else begin
      crosstalk_error[0] <= zero_next;
      crosstalk_freeze <= hold_next;
      error_zero <= zero_next;
      hold <= hold_next;
    end
  end

  // ERASURE
  logic [5:0] magnitude;  // 0 to 32

  assign magnitude = error[5] ? 6'(-error) : error;

  always_ff @(posedge clock) begin
    entry <= {~decision_valid | (magnitude > erase_threshold) | ~converged, symbol};
  end

  // ERROR MONITOR
  // A window ends with its 2^n-th valid symbol. The count is compared with >=
  // so that a smaller window written in mid-window ends at the next valid symbol.
  logic [14:0] count;
  logic [20:0] running_sum;
  logic [14:0] window_last;
  logic        window_end;
  logic [20:0] total;

  assign window_last = 15'((32'd1 << window_log2) - 32'd1);
  assign window_end = decision_valid & (count >= window_last);
  assign total = running_sum + {15'd0, magnitude};

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      running_sum <= '0;
      frozen <= 1'b0;
      converged <= 1'b0;
      window_sum <= '0;
    end else if (window_end) begin
      count <= '0;
      running_sum <= '0;
      frozen <= frozen ? ~({3'd0, total} > high_threshold) : ({3'd0, total} < low_threshold);
      converged <= {3'd0, total} <= high_threshold;
      window_sum <= total;
    end else if (decision_valid) begin
      count <= count + 15'd1;
      running_sum <= total;
    end
  end

endmodule
