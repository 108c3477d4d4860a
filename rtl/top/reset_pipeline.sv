// Two-register pipeline of an active-low reset pin.
module reset_pipeline (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  logic first_n;

  // The second register also samples the pin, so it is asserted whenever the
  // first one holds a zero and a one-cycle pin pulse gives two cycles of reset.
  always_ff @(posedge clock) begin
    first_n <= reset_n_in;
    reset <= ~(first_n & reset_n_in);
  end

endmodule
