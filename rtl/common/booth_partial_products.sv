// Radix-4 Booth partial products with the coefficient as the encoded operand.
module booth_partial_products #(
  parameter int SAMPLE_WIDTH = 8,
  parameter int COEFF_WIDTH = 12,
  parameter int OUT_WIDTH = 20
) (
  input  logic [COEFF_WIDTH-1:0]                coefficient,
  input  logic [SAMPLE_WIDTH-1:0]               sample,
  output logic [COEFF_WIDTH/2:0][OUT_WIDTH-1:0] rows
);

  localparam int DIGITS = COEFF_WIDTH / 2;
  localparam int ROW_WIDTH = SAMPLE_WIDTH + 1;  // holds 2X

  // Every digit row is offset by 2^(ROW_WIDTH-1) so that it needs no sign
  // extension; the sum of those offsets is taken back in the last row.
  function automatic logic [OUT_WIDTH-1:0] offset_correction();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (OUT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CORRECTION = offset_correction();

  logic [COEFF_WIDTH:0]        multiplier;
  logic [DIGITS-1:0]           one_x;
  logic [DIGITS-1:0]           two_x;
  logic [DIGITS-1:0]           negate;
  logic [ROW_WIDTH-1:0]        sample_1x;
  logic [ROW_WIDTH-1:0]        sample_2x;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] magnitude;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] digit_row;

  assign multiplier = {coefficient, 1'b0};
  assign sample_1x = {sample[SAMPLE_WIDTH-1], sample};
  assign sample_2x = {sample, 1'b0};

  // ENCODING
  // Both zero digits (000 and 111) select +0X, so a small coefficient that
  // changes sign leaves the upper rows unchanged.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2 * digit + 2];
    assign middle = multiplier[2 * digit + 1];
    assign low = multiplier[2 * digit];

    assign one_x[digit] = middle ^ low;
    assign two_x[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[digit] = high & ~(middle & low);

    assign magnitude[digit] = ({ROW_WIDTH{one_x[digit]}} & sample_1x) | ({ROW_WIDTH{two_x[digit]}} & sample_2x);
    assign digit_row[digit] = magnitude[digit] ^ {ROW_WIDTH{negate[digit]}};
  end

  // ROWS
  // Row d carries digit d with its sign bit inverted, and at bit 2d-2 the
  // negation bit of digit d-1. The last row holds the final negation bit and
  // the offset correction.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = OUT_WIDTH'({~digit_row[digit][ROW_WIDTH-1], digit_row[digit][ROW_WIDTH-2:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit] = rows[digit] | (OUT_WIDTH'(negate[digit-1]) << (2 * digit - 2));
      end
    end
    rows[DIGITS] = CORRECTION + (OUT_WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2));
  end

endmodule
