// Delay line of one aggressor's even samples, shared by its column of filters.
module crosstalk_delay_line #(
  parameter int DEPTH = 38,
  parameter int VALID_DEPTH = 28
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [7:0]             sample_in,
  input  logic                   sample_valid_in,
  output logic [DEPTH-1:0][7:0]  samples,
  output logic [VALID_DEPTH-1:0] sample_valid
);

  // Position 0 is the port register. Position d holds the sample d words
  // older than it.
  always_ff @(posedge clock) begin
    samples <= {samples[DEPTH-2:0], sample_in};
  end

  // Only the correction windows need valid bits, and they end at position 27.
  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[VALID_DEPTH-2:0], sample_valid_in};
    end
  end

endmodule
