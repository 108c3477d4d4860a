// Sum of one victim's three cross filters into its correction port register.
module crosstalk_victim_sum (
  input  logic                 clock,
  input  logic                 reset,
  input  logic [2:0][20:0]     filter_sum,
  input  logic [2:0]           filter_valid,
  output logic [11:0]          correction,
  output logic                 correction_valid
);

  logic [20:0] sum;
  logic [20:0] carry;
  logic [11:0] scaled_total;

  carry_save_adder #(
    .WIDTH (21)
  ) u_adder (
    .a     (filter_sum[0]),
    .b     (filter_sum[1]),
    .c     (filter_sum[2]),
    .sum   (sum),
    .carry (carry)
  );

  // divide by 512, wrap to 12 bits
  assign scaled_total = 12'((sum + carry) >> 9);

  always_ff @(posedge clock) begin
    correction <= scaled_total;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= &filter_valid;
    end
  end

endmodule
