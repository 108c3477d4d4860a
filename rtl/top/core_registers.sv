// Control and status registers of the top in the core clock domain.
module core_registers (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        select,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [15:0] write_data,  // no register has bits above 15
  output logic        ack,
  output logic [31:0] read_data,

  output logic        upstream_mode,
  output logic        align_enable,
  output logic        restart,
  output logic [15:0] marker_period,
  output logic [3:0]  missed_limit,

  input  logic [2:0]  align_state,
  input  logic        aligned,
  input  logic [3:0]  missed_count,
  input  logic [15:0] searches,
  input  logic [31:0] leads,
  input  logic [3:0]  overflow,
  input  logic [3:0]  underflow
);

  localparam logic [6:0] CONTROL_ADDRESS = 7'h04;
  localparam logic [6:0] MARKER_PERIOD_ADDRESS = 7'h05;
  localparam logic [6:0] MISSED_LIMIT_ADDRESS = 7'h06;
  localparam logic [6:0] ALIGN_STATUS_ADDRESS = 7'h07;
  localparam logic [6:0] LEADS_ADDRESS = 7'h08;
  localparam logic [6:0] FIFO_EVENTS_ADDRESS = 7'h09;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = select & write;
  assign read_strobe = select & ~write;

  // CONTROL
  logic control_clock;

  clock_gate u_control_gate (
    .clock       (clock),
    .enable      (reset | (write_strobe & (address == CONTROL_ADDRESS))),
    .test_enable (scan_enable),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      upstream_mode <= 1'b0;
      align_enable <= 1'b1;
    end else begin
      upstream_mode <= write_data[0];
      align_enable <= write_data[1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      restart <= 1'b0;
    end else begin
      restart <= write_strobe & (address == CONTROL_ADDRESS) & write_data[2];
    end
  end

  // MARKER PERIOD
  // A period below 512 could pair markers of different periods in one search.
  logic marker_period_clock;

  clock_gate u_marker_period_gate (
    .clock       (clock),
    .enable      (reset | (write_strobe & (address == MARKER_PERIOD_ADDRESS))),
    .test_enable (scan_enable),
    .gated_clock (marker_period_clock)
  );

  always_ff @(posedge marker_period_clock) begin
    if (reset) begin
      marker_period <= 16'd1024;
    end else if (write_data[15:9] == 7'd0) begin
      marker_period <= 16'd512;
    end else begin
      marker_period <= write_data;
    end
  end

  // MISSED LIMIT
  logic missed_limit_clock;

  clock_gate u_missed_limit_gate (
    .clock       (clock),
    .enable      (reset | (write_strobe & (address == MISSED_LIMIT_ADDRESS))),
    .test_enable (scan_enable),
    .gated_clock (missed_limit_clock)
  );

  always_ff @(posedge missed_limit_clock) begin
    if (reset) begin
      missed_limit <= 4'd3;
    end else if (write_data[3:0] == 4'd0) begin
      missed_limit <= 4'd1;
    end else begin
      missed_limit <= write_data[3:0];
    end
  end

  // FIFO EVENTS
  logic [7:0] events;
  logic [7:0] events_cleared;

  assign events_cleared = (write_strobe & (address == FIFO_EVENTS_ADDRESS)) ? write_data[7:0] : 8'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      events <= 8'd0;
    end else begin
      events <= (events & ~events_cleared) | {underflow, overflow};
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (address)
      CONTROL_ADDRESS: read_value = {30'd0, align_enable, upstream_mode};
      MARKER_PERIOD_ADDRESS: read_value = {16'd0, marker_period};
      MISSED_LIMIT_ADDRESS: read_value = {28'd0, missed_limit};
      ALIGN_STATUS_ADDRESS: read_value = {searches, 8'd0, missed_count, aligned, align_state};
      LEADS_ADDRESS: read_value = leads;
      FIFO_EVENTS_ADDRESS: read_value = {24'd0, events};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ack <= 1'b0;
    end else begin
      ack <= select;
    end
  end

  always_ff @(posedge clock) begin
    read_data <= read_strobe ? read_value : 32'd0;
  end

endmodule
