// Far-end crosstalk canceller of the four pairs with joint LMS adaptation.
module crosstalk (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [7:0]  lane0_sample,
  input  logic        lane0_sample_valid,
  input  logic [4:0]  lane0_error,
  input  logic        lane0_freeze,
  output logic [11:0] lane0_correction,
  output logic        lane0_correction_valid,

  input  logic [7:0]  lane1_sample,
  input  logic        lane1_sample_valid,
  input  logic [4:0]  lane1_error,
  input  logic        lane1_freeze,
  output logic [11:0] lane1_correction,
  output logic        lane1_correction_valid,

  input  logic [7:0]  lane2_sample,
  input  logic        lane2_sample_valid,
  input  logic [4:0]  lane2_error,
  input  logic        lane2_freeze,
  output logic [11:0] lane2_correction,
  output logic        lane2_correction_valid,

  input  logic [7:0]  lane3_sample,
  input  logic        lane3_sample_valid,
  input  logic [4:0]  lane3_error,
  input  logic        lane3_freeze,
  output logic [11:0] lane3_correction,
  output logic        lane3_correction_valid,

  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_ack
);

  localparam int PAIRS = 4;
  localparam int FILTERS = 12;
  localparam int DEPTH = 38;        // the oldest update regressor is at position 37
  localparam int VALID_DEPTH = 28;  // the latest correction window ends at position 27

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // A port register and a fanout register, so the datapath leaves reset on
  // the fourth edge after the top samples core_rst_n high.
  logic reset_n_port;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_port <= core_rst_n;
    reset <= ~reset_n_port;
  end

  // LANE PORTS
  logic [PAIRS-1:0][7:0]  lane_sample;
  logic [PAIRS-1:0]       lane_sample_valid;
  logic [PAIRS-1:0][4:0]  lane_error;
  logic [PAIRS-1:0]       lane_freeze;
  logic [PAIRS-1:0][11:0] lane_correction;
  logic [PAIRS-1:0]       lane_correction_valid;

  assign lane_sample = {lane3_sample, lane2_sample, lane1_sample, lane0_sample};
  assign lane_sample_valid = {lane3_sample_valid, lane2_sample_valid, lane1_sample_valid, lane0_sample_valid};
  assign lane_error = {lane3_error, lane2_error, lane1_error, lane0_error};
  assign lane_freeze = {lane3_freeze, lane2_freeze, lane1_freeze, lane0_freeze};

  assign lane0_correction = lane_correction[0];
  assign lane1_correction = lane_correction[1];
  assign lane2_correction = lane_correction[2];
  assign lane3_correction = lane_correction[3];
  assign lane0_correction_valid = lane_correction_valid[0];
  assign lane1_correction_valid = lane_correction_valid[1];
  assign lane2_correction_valid = lane_correction_valid[2];
  assign lane3_correction_valid = lane_correction_valid[3];

  // REGISTERS
  logic                          adapt_enable;
  logic [3:0]                    step;
  logic [FILTERS-1:0]            filter_enable;
  logic [FILTERS-1:0][2:0]       offset_code;
  logic [FILTERS-1:0][3:0]       tap_write;
  logic [19:0]                   write_data;
  logic [FILTERS-1:0][3:0][19:0] taps;

  crosstalk_registers u_registers (
    .clock          (core_clk),
    .reset          (reset),
    .scan_enable    (scan_en),
    .reg_select     (reg_select),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data[19:0]),
    .reg_read_data  (reg_read_data),
    .reg_ack        (reg_ack),
    .adapt_enable   (adapt_enable),
    .step           (step),
    .filter_enable  (filter_enable),
    .offset_code    (offset_code),
    .tap_write      (tap_write),
    .write_data     (write_data),
    .taps           (taps)
  );

  // AGGRESSOR COLUMNS
  logic [PAIRS-1:0][DEPTH-1:0][7:0]  samples;
  logic [PAIRS-1:0][VALID_DEPTH-1:0] sample_valid;

  for (genvar aggressor = 0; aggressor < PAIRS; aggressor++) begin : g_aggressor
    crosstalk_delay_line #(
      .DEPTH       (DEPTH),
      .VALID_DEPTH (VALID_DEPTH)
    ) u_delay_line (
      .clock           (core_clk),
      .reset           (reset),
      .sample_in       (lane_sample[aggressor]),
      .sample_valid_in (lane_sample_valid[aggressor]),
      .samples         (samples[aggressor]),
      .sample_valid    (sample_valid[aggressor])
    );
  end

  // VICTIM ROWS
  for (genvar victim = 0; victim < PAIRS; victim++) begin : g_victim
    logic [4:0]       error;         // sign, exponent, zero flag
    logic             freeze;
    logic             hold;
    logic [2:0][20:0] filter_sum;
    logic [2:0]       filter_valid;

    always_ff @(posedge core_clk) begin
      error <= lane_error[victim];
      freeze <= lane_freeze[victim];
    end

    assign hold = freeze | error[0];

    for (genvar aggressor = 0; aggressor < PAIRS; aggressor++) begin : g_aggressor
      if (aggressor != victim) begin : g_filter
        localparam int SLOT = (aggressor < victim) ? aggressor : aggressor - 1;
        localparam int FILTER = 3 * victim + SLOT;

        crosstalk_filter #(
          .DEPTH       (DEPTH),
          .VALID_DEPTH (VALID_DEPTH)
        ) u_filter (
          .clock          (core_clk),
          .reset          (reset),
          .scan_enable    (scan_en),
          .samples        (samples[aggressor]),
          .sample_valid   (sample_valid[aggressor]),
          .offset_code    (offset_code[FILTER]),
          .adapt          (adapt_enable & filter_enable[FILTER]),
          .hold           (hold),
          .error_sign     (error[4]),
          .error_exponent (error[3:1]),
          .step           (step),
          .tap_write      (tap_write[FILTER]),
          .write_data     (write_data),
          .taps           (taps[FILTER]),
          .filter_sum     (filter_sum[SLOT]),
          .window_valid   (filter_valid[SLOT])
        );
      end
    end

    crosstalk_victim_sum u_sum (
      .clock            (core_clk),
      .reset            (reset),
      .filter_sum       (filter_sum),
      .filter_valid     (filter_valid),
      .correction       (lane_correction[victim]),
      .correction_valid (lane_correction_valid[victim])
    );
  end

endmodule
