// Deskew FIFO: packing register, SRAM of eight-entry words and a two-word prefetch.
module lane_deskew (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_enable,

  input  logic [4:0] entry,            // edge 23, {erasure, symbol}
  input  logic       pop,              // port registers
  input  logic       flush,

  output logic [3:0] symbol,           // port registers
  output logic       erasure,
  output logic       valid,
  output logic       overflow,
  output logic       underflow_event
);

  // PACKING REGISTER
  // The entry of a flush cycle is the first entry of the new packing.
  logic [2:0]      pack_index;
  logic [2:0]      slot_select;
  logic [7:0][4:0] slots;
  logic            word_ready;

  assign slot_select = flush ? 3'd0 : pack_index;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic       gated_clock;
    logic [4:0] stored_entry;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (slot_select == 3'(slot)),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored_entry <= entry;
    end

    assign slots[slot] = stored_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pack_index <= 3'd0;
      word_ready <= 1'b0;
    end else begin
      pack_index <= slot_select + 3'd1;
      word_ready <= ~flush & (pack_index == 3'd7);
    end
  end

  // SRAM WRITE
  // A complete word is written in the cycle after its last entry, so the
  // macro takes its data straight from the packing register.
  logic [5:0]  stored;               // words in the SRAM, 0 to 32
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        full;
  logic        write_word;
  logic        read_word;
  logic        overflow_event;

  assign full = stored[5];
  assign write_word = word_ready & ~flush & ~full;
  assign overflow_event = word_ready & ~flush & full;

  // PREFETCH
  // head is the word being popped and next the one behind it. A read is
  // issued only while the head, next and a read in flight leave a place free.
  logic [45:0] read_data;
  logic        read_pending;
  logic        head_valid;
  logic [39:0] head;
  logic [2:0]  head_index;
  logic        next_valid;
  logic [39:0] next;
  logic [1:0]  occupied;
  logic        take;
  logic        head_done;

  assign occupied = 2'(head_valid) + 2'(next_valid) + 2'(read_pending);
  assign read_word = ~flush & (stored != 6'd0) & (occupied < 2'd2);
  assign take = pop & ~flush & head_valid;
  assign head_done = take & (head_index == 3'd7);

  deskew_ram u_ram (
    .clock         (clock),
    .write_enable  (write_word),
    .write_address (write_pointer),
    .write_data    ({6'b000000, slots}),
    .read_enable   (read_word),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      stored <= stored + 6'(write_word) - 6'(read_word);
      write_pointer <= write_pointer + 5'(write_word);
      read_pointer <= read_pointer + 5'(read_word);
      read_pending <= read_word;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_index <= 3'd0;
    end else if (head_valid & ~head_done) begin
      head_index <= head_index + 3'(take);
      if (~next_valid & read_pending) begin
        next_valid <= 1'b1;
        next <= read_data[39:0];
      end
    end else if (next_valid) begin
      head_valid <= 1'b1;
      head <= next;
      head_index <= 3'd0;
      next_valid <= read_pending;
      next <= read_data[39:0];
    end else begin
      head_valid <= read_pending;
      head <= read_data[39:0];
      head_index <= 3'd0;
    end
  end

  // OUTPUT REGISTERS
  logic [4:0] head_entry;

  assign head_entry = head[5 * head_index +: 5];

  always_ff @(posedge clock) begin
    if (reset) begin
      {erasure, symbol} <= 5'b00000;
    end else if (take) begin
      {erasure, symbol} <= head_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
      overflow <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      valid <= take;
      overflow <= overflow_event;
      underflow_event <= pop & ~flush & ~head_valid;
    end
  end

endmodule
