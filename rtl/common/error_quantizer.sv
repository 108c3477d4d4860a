// Sign, exponent and zero flag of a slicer error for the power-of-two update.
module error_quantizer (
  input  logic [5:0] error,
  output logic       sign,
  output logic [2:0] exponent,
  output logic       zero
);

  logic [5:0] magnitude;  // 0 to 32

  assign magnitude = error[5] ? 6'(-error) : error;
  assign sign = error[5];
  assign zero = magnitude == 6'd0;

  always_comb begin
    exponent = 3'd0;
    for (int bit_index = 1; bit_index < 6; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent = 3'(bit_index);
      end
    end
  end

endmodule
