// Port registers, marker detector and three-symbol tail of one lane's deskew stream.
module deskew_stream (
  input  logic       clock,
  input  logic       enable,

  input  logic [3:0] deskew_symbol,
  input  logic       deskew_erasure,
  input  logic       deskew_valid,
  input  logic       deskew_overflow,

  output logic       valid,
  output logic       overflow,
  output logic       marker,
  output logic [3:0] tail_symbol,
  output logic       tail_erasure,
  output logic       tail_marker
);

  // PORT REGISTERS
  logic [3:0] symbol;
  logic       erasure;

  always_ff @(posedge clock) begin
    symbol <= deskew_symbol;
    erasure <= deskew_erasure;
    valid <= deskew_valid;
    overflow <= deskew_overflow;
  end

  // MARKER SEARCH
  // The marker is the codes 0, 15, 0, 15, 0, 15, 0, 15. The run length is
  // the longest tail of the stream that starts the marker. After a full
  // marker it falls back to 6, so overlapping markers are all found.
  logic [2:0] run;
  logic       low;
  logic       high;

  assign low = symbol == 4'd0;
  assign high = symbol == 4'd15;
  assign marker = valid & ~erasure & high & (run == 3'd7);

  always_ff @(posedge clock) begin
    if (!enable) begin
      run <= 3'd0;
    end else if (valid) begin
      if (erasure) begin
        run <= 3'd0;
      end else if (low) begin
        run <= run[0] ? 3'd1 : run + 3'd1;
      end else if (high & run[0]) begin
        run <= marker ? 3'd6 : run + 3'd1;
      end else begin
        run <= 3'd0;
      end
    end
  end

  // TAIL
  // A lane is no longer popped once its marker is seen, but the three pops
  // before that are still in flight. Their symbols land here and are the
  // first ones delivered after the search, so the stream starts with the
  // symbol after the marker on every lane.
  logic [2:0][5:0] tail;  // marker flag, erasure and symbol, oldest at 2

  always_ff @(posedge clock) begin
    if (valid) begin
      tail <= {tail[1:0], {marker, erasure, symbol}};
    end
  end

  assign {tail_marker, tail_erasure, tail_symbol} = tail[2];

endmodule
