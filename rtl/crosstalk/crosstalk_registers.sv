// Register block of the crosstalk partition on the shared register bus.
module crosstalk_registers (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,
  input  logic                   reg_select,
  input  logic                   reg_write,
  input  logic [6:0]             reg_address,
  input  logic [19:0]            reg_write_data,  // no register has bits above 19
  output logic [31:0]            reg_read_data,
  output logic                   reg_ack,
  output logic                   adapt_enable,
  output logic [3:0]             step,
  output logic [11:0]            filter_enable,
  output logic [11:0][2:0]       offset_code,
  output logic [11:0][3:0]       tap_write,
  output logic [19:0]            write_data,
  input  logic [11:0][3:0][19:0] taps
);

  localparam int FILTERS = 12;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h00;
  localparam logic [6:0] FILTER_ENABLE_ADDRESS = 7'h01;
  localparam logic [6:0] OFFSET_BASE = 7'h10;
  localparam logic [6:0] TAP_BASE = 7'h40;

  // PORT REGISTERS
  logic       select;
  logic       write;
  logic [6:0] address;

  always_ff @(posedge clock) begin
    if (reset) begin
      select <= 1'b0;
    end else begin
      select <= reg_select;
    end
  end

  always_ff @(posedge clock) begin
    write <= reg_write;
    address <= reg_address;
    write_data <= reg_write_data;
  end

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
      adapt_enable <= 1'b0;
      step <= 4'd8;
    end else begin
      adapt_enable <= write_data[0];
      step <= write_data[7:4];
    end
  end

  // FILTER ENABLES
  logic filter_enable_clock;

  clock_gate u_filter_enable_gate (
    .clock       (clock),
    .enable      (reset | (write_strobe & (address == FILTER_ENABLE_ADDRESS))),
    .test_enable (scan_enable),
    .gated_clock (filter_enable_clock)
  );

  always_ff @(posedge filter_enable_clock) begin
    if (reset) begin
      filter_enable <= '1;
    end else begin
      filter_enable <= write_data[11:0];
    end
  end

  // WINDOW OFFSETS
  logic [2:0] offset_written;

  assign offset_written = (write_data[2:0] == 3'd7) ? 3'd6 : write_data[2:0];

  for (genvar filter = 0; filter < FILTERS; filter++) begin : g_offset
    logic       offset_clock;
    logic [2:0] code;

    clock_gate u_offset_gate (
      .clock       (clock),
      .enable      (reset | (write_strobe & (address == OFFSET_BASE + 7'(filter)))),
      .test_enable (scan_enable),
      .gated_clock (offset_clock)
    );

    always_ff @(posedge offset_clock) begin
      if (reset) begin
        code <= 3'd3;
      end else begin
        code <= offset_written;
      end
    end

    assign offset_code[filter] = code;
  end

  // TAP WRITES
  for (genvar filter = 0; filter < FILTERS; filter++) begin : g_tap_write
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign tap_write[filter][tap] = write_strobe & (address == TAP_BASE + 7'(4 * filter + tap));
    end
  end

  // READ
  // Words 0x70 to 0x7F read as zero taps, so the tap index stays inside the
  // array.
  logic [63:0][19:0] tap_values;
  logic [19:0]       read_value;
  logic [19:0]       read_data;

  assign tap_values = {{(64 - 4 * FILTERS) * 20{1'b0}}, taps};

  always_comb begin
    read_value = '0;
    if (address[6]) begin
      read_value = tap_values[address[5:0]];
    end else if (address[6:4] == 3'b001) begin
      if (address[3:0] < 4'(FILTERS)) begin
        read_value = {17'd0, offset_code[address[3:0]]};
      end
    end else if (address == CONTROL_ADDRESS) begin
      read_value = {12'd0, step, 3'd0, adapt_enable};
    end else if (address == FILTER_ENABLE_ADDRESS) begin
      read_value = {8'd0, filter_enable};
    end
  end

  // Read data is zero outside the acknowledge cycle. Only the taps reach
  // bit 19, and they read sign-extended from it.
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= select;
    end
  end

  always_ff @(posedge clock) begin
    read_data <= read_strobe ? read_value : '0;
  end

  assign reg_read_data = {{12{read_data[19]}}, read_data};

endmodule
