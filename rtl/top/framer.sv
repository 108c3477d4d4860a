// Framer of the aligned symbol stream towards the decoder.
module framer (
  input  logic            clock,
  input  logic            reset,

  input  logic            accept,
  input  logic            aligned_next,
  input  logic            aligned_data,
  input  logic [15:0]     marker_period,
  input  logic [3:0]      missed_limit,

  input  logic [3:0]      valid,
  input  logic [3:0][3:0] tail_symbol,
  input  logic [3:0]      tail_erasure,
  input  logic [3:0]      tail_marker,

  output logic            missed_restart,
  output logic [3:0]      missed_count,

  output logic [15:0]     decoder_symbols,
  output logic [3:0]      decoder_erasures,
  output logic            decoder_marker,
  output logic            decoder_valid
);

  // MARKER PERIOD
  // A symbol leaves the tails of all four lanes in every cycle in which they
  // all receive one. The count runs down over those symbols from the accepted
  // marker to the next expected one, and the period is loaded at each start.
  logic        deliver;
  logic [15:0] remaining;
  logic        expected;
  logic        all_markers;

  assign deliver = aligned_data & (valid == 4'hF);
  assign expected = deliver & (remaining == 16'd0);
  assign all_markers = tail_marker == 4'hF;
  assign missed_restart = expected & ~all_markers & ((missed_count + 4'd1) >= missed_limit);

  always_ff @(posedge clock) begin
    if (accept | expected) begin
      remaining <= marker_period - 16'd1;
    end else if (deliver) begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!aligned_next) begin
      missed_count <= 4'd0;
    end else if (expected) begin
      missed_count <= all_markers ? 4'd0 : missed_count + 4'd1;
    end
  end

  // DECODER OUTPUT
  always_ff @(posedge clock) begin
    if (reset) begin
      decoder_symbols <= 16'd0;
      decoder_erasures <= 4'd0;
      decoder_marker <= 1'b0;
      decoder_valid <= 1'b0;
    end else begin
      decoder_symbols <= deliver ? tail_symbol : 16'd0;
      decoder_erasures <= deliver ? tail_erasure : 4'd0;
      decoder_marker <= expected & all_markers;
      decoder_valid <= deliver;
    end
  end

endmodule
