// Power-of-two LMS step of one tap accumulator, saturating at 20 bits.
module lms_update #(
  parameter int REGRESSOR_WIDTH = 8
) (
  input  logic [19:0]                accumulator,
  input  logic [REGRESSOR_WIDTH-1:0] regressor,
  input  logic                       error_sign,
  input  logic [2:0]                 error_exponent,
  input  logic                       error_zero,
  input  logic [3:0]                 step,
  input  logic                       additive,
  output logic [19:0]                next_accumulator
);

  localparam int SCALED_WIDTH = REGRESSOR_WIDTH + 5;

  // DELTA
  // floor(r 2^p / 2^mu) is taken as floor(floor(r 2^5 / 2^mu) / 2^(5-p)), which
  // is exact. The shift by the step, a register setting, comes first, so the
  // error exponent passes only the last three levels of shifting.
  logic [SCALED_WIDTH-1:0] scaled;
  logic [SCALED_WIDTH-1:0] stepped;
  logic [2:0]              exponent_shift;
  logic [SCALED_WIDTH-1:0] delta;

  assign scaled = {regressor, 5'b00000};
  assign stepped = SCALED_WIDTH'($signed(scaled) >>> step);
  assign exponent_shift = 3'd5 - error_exponent;
  assign delta = SCALED_WIDTH'($signed(stepped) >>> exponent_shift);

  // ADD OR SUBTRACT
  logic        subtract;
  logic [20:0] extended;
  logic [20:0] addend;
  logic [20:0] total;

  assign subtract = additive ? ~error_sign : error_sign;
  assign extended = {accumulator[19], accumulator};
  assign addend = 21'($signed(delta));
  assign total = subtract ? extended - addend : extended + addend;

  // SATURATE
  logic overflow;
  logic [19:0] saturated;

  assign overflow = total[20] ^ total[19];
  assign saturated = total[20] ? 20'h80000 : 20'h7FFFF;
  assign next_accumulator = error_zero ? accumulator : overflow ? saturated : total[19:0];

endmodule
