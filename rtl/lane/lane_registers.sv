// Lane register block on the register bus.
module lane_registers #(
  parameter int FFE_TAPS = 16
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_enable,

  input  logic                      select,          // port registers
  input  logic                      write,
  input  logic [6:0]                address,
  input  logic [31:0]               write_data,
  output logic [31:0]               read_data,       // port registers
  output logic                      ack,

  output logic                      adapt_enable,
  output logic [3:0]                ffe_step,
  output logic [3:0]                dfe_step,
  output logic [FFE_TAPS-1:0]       ffe_enable,
  output logic [3:0]                dfe_enable,
  output logic [5:0]                erase_threshold,
  output logic [3:0]                window_log2,
  output logic [23:0]               low_threshold,
  output logic [23:0]               high_threshold,

  input  logic                      frozen,
  input  logic                      converged,
  input  logic [20:0]               window_sum,
  input  logic                      overflow_event,
  input  logic                      underflow_event,

  output logic [FFE_TAPS-1:0]       ffe_write,
  output logic [3:0]                dfe_write,
  input  logic [FFE_TAPS-1:0][19:0] ffe_accumulator,
  input  logic [3:0][19:0]          dfe_accumulator
);

  localparam logic [6:0] CONTROL         = 7'h00;
  localparam logic [6:0] FFE_ENABLE      = 7'h01;
  localparam logic [6:0] DFE_ENABLE      = 7'h02;
  localparam logic [6:0] ERASE_THRESHOLD = 7'h04;
  localparam logic [6:0] MONITOR_WINDOW  = 7'h05;
  localparam logic [6:0] MONITOR_LOW     = 7'h06;
  localparam logic [6:0] MONITOR_HIGH    = 7'h07;
  localparam logic [6:0] STATUS          = 7'h08;
  localparam logic [6:0] MONITOR_SUM     = 7'h09;
  localparam logic [6:0] FFE_LENGTH      = 7'h0A;
  localparam logic [6:0] FFE_TAP         = 7'h20;
  localparam logic [6:0] DFE_TAP         = 7'h38;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = select & write;
  assign read_strobe = select & ~write;

  // TAP WRITES
  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_ffe_write
    assign ffe_write[tap] = write_strobe & (address == FFE_TAP + 7'(tap));
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_dfe_write
    assign dfe_write[tap] = write_strobe & (address == DFE_TAP + 7'(tap));
  end

  // CONFIGURATION REGISTERS
  // Each register has its own clock gate, opened by its write or by reset.
  logic [6:0] config_enable;
  logic [6:0] config_clock;

  assign config_enable[0] = reset | (write_strobe & (address == CONTROL));
  assign config_enable[1] = reset | (write_strobe & (address == FFE_ENABLE));
  assign config_enable[2] = reset | (write_strobe & (address == DFE_ENABLE));
  assign config_enable[3] = reset | (write_strobe & (address == ERASE_THRESHOLD));
  assign config_enable[4] = reset | (write_strobe & (address == MONITOR_WINDOW));
  assign config_enable[5] = reset | (write_strobe & (address == MONITOR_LOW));
  assign config_enable[6] = reset | (write_strobe & (address == MONITOR_HIGH));

  for (genvar target = 0; target < 7; target++) begin : g_config_gate
    clock_gate u_gate (
      .clock       (clock),
      .enable      (config_enable[target]),
      .test_enable (scan_enable),
      .gated_clock (config_clock[target])
    );
  end

  logic [3:0] echo_step;  // held for the final revision, read back only

  always_ff @(posedge config_clock[0]) begin
    if (reset) begin
      {echo_step, dfe_step, ffe_step, adapt_enable} <= {4'd8, 4'd8, 4'd8, 1'b0};
    end else begin
      {echo_step, dfe_step, ffe_step, adapt_enable} <= {write_data[15:4], write_data[0]};
    end
  end

  always_ff @(posedge config_clock[1]) begin
    if (reset) begin
      ffe_enable <= '1;
    end else begin
      ffe_enable <= write_data[FFE_TAPS-1:0];
    end
  end

  always_ff @(posedge config_clock[2]) begin
    if (reset) begin
      dfe_enable <= 4'hF;
    end else begin
      dfe_enable <= write_data[3:0];
    end
  end

  always_ff @(posedge config_clock[3]) begin
    if (reset) begin
      erase_threshold <= 6'd32;
    end else begin
      erase_threshold <= write_data[5:0];
    end
  end

  always_ff @(posedge config_clock[4]) begin
    if (reset) begin
      window_log2 <= 4'd8;
    end else begin
      window_log2 <= write_data[3:0];
    end
  end

  always_ff @(posedge config_clock[5]) begin
    if (reset) begin
      low_threshold <= 24'h00_0000;
    end else begin
      low_threshold <= write_data[23:0];
    end
  end

  always_ff @(posedge config_clock[6]) begin
    if (reset) begin
      high_threshold <= 24'hFF_FFFF;
    end else begin
      high_threshold <= write_data[23:0];
    end
  end

  // STICKY STATUS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  logic overflow_seen;
  logic underflow_seen;
  logic status_write;

  assign status_write = write_strobe & (address == STATUS);

  always_ff @(posedge clock) begin
    if (reset) begin
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_event | (overflow_seen & ~(status_write & write_data[2]));
      underflow_seen <= underflow_event | (underflow_seen & ~(status_write & write_data[3]));
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    case (address)
      CONTROL:         read_value = {16'h0000, echo_step, dfe_step, ffe_step, 3'b000, adapt_enable};
      FFE_ENABLE:      read_value = 32'(ffe_enable);
      DFE_ENABLE:      read_value = {28'h000_0000, dfe_enable};
      ERASE_THRESHOLD: read_value = {26'h000_0000, erase_threshold};
      MONITOR_WINDOW:  read_value = {28'h000_0000, window_log2};
      MONITOR_LOW:     read_value = {8'h00, low_threshold};
      MONITOR_HIGH:    read_value = {8'h00, high_threshold};
      STATUS:          read_value = {28'h000_0000, underflow_seen, overflow_seen, converged, frozen};
      MONITOR_SUM:     read_value = {11'h000, window_sum};
      FFE_LENGTH:      read_value = 32'(FFE_TAPS);
      default: begin
        for (int tap = 0; tap < FFE_TAPS; tap++) begin
          if (address == FFE_TAP + 7'(tap)) begin
            read_value = {{12{ffe_accumulator[tap][19]}}, ffe_accumulator[tap]};
          end
        end
        for (int tap = 0; tap < 4; tap++) begin
          if (address == DFE_TAP + 7'(tap)) begin
            read_value = {{12{dfe_accumulator[tap][19]}}, dfe_accumulator[tap]};
          end
        end
      end
    endcase
  end

  // Read data is zero outside the acknowledge cycle.
  always_ff @(posedge clock) begin
    if (reset | ~read_strobe) begin
      read_data <= 32'h0000_0000;
    end else begin
      read_data <= read_value;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ack <= 1'b0;
    end else begin
      ack <= select;
    end
  end

endmodule
