// Alignment search over the four deskew streams and the pop and flush control.
module alignment_search (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_enable,

  input  logic            align_enable,
  input  logic            restart,
  input  logic            missed_restart,
  input  logic [3:0]      marker,
  input  logic [3:0]      valid,
  input  logic [3:0]      overflow,

  output logic [3:0]      deskew_pop,
  output logic            deskew_flush,

  output logic [2:0]      state_code,
  output logic            stream_active,  // search, hold or aligned
  output logic            aligned,
  output logic            aligned_next,   // aligned after this edge
  output logic            aligned_data,   // the stream holds symbols popped while aligned
  output logic            accept,
  output logic [3:0]      underflow,
  output logic [3:0][7:0] leads,
  output logic [15:0]     searches
);

  // One-hot state, the bit index being the state code in ALIGN_STATUS.
  localparam int IDLE = 0;
  localparam int FLUSH = 1;
  localparam int FILL = 2;
  localparam int SEARCH = 3;
  localparam int HOLD = 4;
  localparam int ALIGNED = 5;

  localparam logic [7:0] FILL_LAST = 8'd15;
  localparam logic [7:0] SEARCH_WINDOW = 8'd240;

  logic [5:0] state;
  logic [5:0] next_state;
  logic       searching;

  assign searching = state[SEARCH] | state[HOLD];
  assign stream_active = searching | state[ALIGNED];
  assign aligned = state[ALIGNED];
  assign aligned_next = next_state[ALIGNED];
  assign state_code = {state[HOLD] | state[ALIGNED],
                       state[FILL] | state[SEARCH],
                       state[FLUSH] | state[SEARCH] | state[ALIGNED]};

  // POP PIPELINE
  // Data reaches the stream registers three cycles after its pop: the lane's
  // port register, the lane's output register and the top's port register.
  logic [3:0][2:0] popped;
  logic [2:0]      popped_aligned;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      popped[lane] <= {popped[lane][1:0], deskew_pop[lane]};
    end
    popped_aligned <= {popped_aligned[1:0], aligned};
  end

  assign aligned_data = aligned & popped_aligned[2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_underflow
    assign underflow[lane] = stream_active & popped[lane][2] & ~valid[lane];
  end

  // SEARCH AND HOLD
  // A lane is held from its own marker on, and its count of held cycles is
  // its lead when the last marker arrives. All lanes are popped again from
  // the next cycle.
  logic [3:0]      recorded;
  logic [3:0]      recorded_next;
  logic [3:0][7:0] lead_count;
  logic [7:0]      cycle_count;
  logic            fill_done;
  logic            discard;
  logic            restart_search;

  assign recorded_next = recorded | marker;
  assign fill_done = cycle_count == FILL_LAST;
  assign discard = state[HOLD] & (cycle_count == SEARCH_WINDOW);
  assign restart_search = restart | missed_restart | (stream_active & ((overflow | underflow) != 4'd0));
  assign accept = searching & (recorded_next == 4'hF) & ~restart_search;

  always_ff @(posedge clock) begin
    if (state[FILL] & ~fill_done) begin
      cycle_count <= cycle_count + 8'd1;
    end else if (searching & (recorded_next != 4'd0)) begin
      cycle_count <= cycle_count + 8'd1;
    end else begin
      cycle_count <= 8'd0;
    end

    recorded <= searching ? recorded_next : 4'd0;

    for (int lane = 0; lane < 4; lane++) begin
      if (searching & recorded_next[lane] & ~accept) begin
        lead_count[lane] <= lead_count[lane] + 8'd1;
      end else if (!searching) begin
        lead_count[lane] <= 8'd0;
      end
    end
  end

  // STATE
  always_comb begin
    next_state = 6'd0;
    if (!align_enable) begin
      next_state[IDLE] = 1'b1;
    end else if (restart_search | state[IDLE]) begin
      next_state[FLUSH] = 1'b1;
    end else if (state[FLUSH]) begin
      next_state[FILL] = 1'b1;
    end else if (state[FILL]) begin
      next_state[fill_done ? SEARCH : FILL] = 1'b1;
    end else if (accept | state[ALIGNED]) begin
      next_state[ALIGNED] = 1'b1;
    end else if (discard) begin
      next_state[FLUSH] = 1'b1;
    end else begin
      next_state[(recorded_next != 4'd0) ? HOLD : SEARCH] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= 6'd1 << IDLE;
      searches <= 16'd0;
    end else begin
      state <= next_state;
      if (next_state[FLUSH] & (searches != 16'hFFFF)) begin
        searches <= searches + 16'd1;
      end
    end
  end

  // LANE CONTROL
  logic [3:0] pop_next;

  assign pop_next = next_state[ALIGNED] ? 4'hF
                    : ((next_state[SEARCH] | next_state[HOLD]) ? ~recorded_next : 4'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      deskew_flush <= 1'b0;
      deskew_pop <= 4'd0;
    end else begin
      deskew_flush <= next_state[FLUSH];
      deskew_pop <= pop_next;
    end
  end

  // LEADS
  logic leads_clock;

  clock_gate u_leads_gate (
    .clock       (clock),
    .enable      (reset | accept),
    .test_enable (scan_enable),
    .gated_clock (leads_clock)
  );

  always_ff @(posedge leads_clock) begin
    if (reset) begin
      leads <= '0;
    end else begin
      leads <= lead_count;
    end
  end

endmodule
