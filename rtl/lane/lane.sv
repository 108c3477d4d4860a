// Receive lane of one cable pair: FFE, slicer and residual DFE, LMS, deskew FIFO.
module lane #(
  parameter int FFE_TAPS = 20
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [15:0] adc_data,
  input  logic        adc_valid,

  input  logic [1:0]  upstream_symbol,
  input  logic        upstream_mode,

  output logic [7:0]  crosstalk_sample,
  output logic        crosstalk_sample_valid,
  output logic [4:0]  crosstalk_error,
  output logic        crosstalk_freeze,
  input  logic [11:0] crosstalk_correction,
  input  logic        crosstalk_correction_valid,

  output logic [3:0]  deskew_symbol,
  output logic        deskew_erasure,
  output logic        deskew_valid,
  output logic        deskew_overflow,
  input  logic        deskew_pop,
  input  logic        deskew_flush,

  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_ack
);

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

  // RESET
  logic reset_port;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_port <= ~core_rst_n;
    reset <= reset_port;
  end

  // INPUT PORT REGISTERS
  logic [15:0] adc_word;
  logic        adc_word_valid;
  logic [1:0]  upstream_symbol_port;  // read by the echo canceller of the final revision
  logic        upstream_mode_port;
  logic [11:0] correction;
  logic        correction_valid;
  logic        pop;
  logic        flush;
  logic        select;
  logic        write;
  logic [6:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge core_clk) begin
    adc_word <= adc_data;
    adc_word_valid <= adc_valid;
    upstream_symbol_port <= upstream_symbol;
    upstream_mode_port <= upstream_mode;
    correction <= crosstalk_correction;
    correction_valid <= crosstalk_correction_valid;
    address <= reg_address;
    write <= reg_write;
    write_data <= reg_write_data;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pop <= 1'b0;
      flush <= 1'b0;
      select <= 1'b0;
    end else begin
      pop <= deskew_pop;
      flush <= deskew_flush;
      select <= reg_select;
    end
  end

  // CROSSTALK SAMPLE PORT, EDGE 1
  always_ff @(posedge core_clk) begin
    crosstalk_sample <= adc_word_valid ? adc_word[7:0] : 8'h00;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      crosstalk_sample_valid <= 1'b0;
    end else begin
      crosstalk_sample_valid <= adc_word_valid;
    end
  end

  // REGISTERS
  logic                      adapt_enable;
  logic [3:0]                ffe_step;
  logic [3:0]                dfe_step;
  logic [FFE_TAPS-1:0]       ffe_enable;
  logic [3:0]                dfe_enable;
  logic [5:0]                erase_threshold;
  logic [3:0]                window_log2;
  logic [23:0]               low_threshold;
  logic [23:0]               high_threshold;
  logic                      frozen;
  logic                      converged;
  logic [20:0]               window_sum;
  logic                      underflow_event;
  logic [FFE_TAPS-1:0]       ffe_write;
  logic [3:0]                dfe_write;
  logic [FFE_TAPS-1:0][19:0] ffe_accumulator;
  logic [3:0][19:0]          dfe_accumulator;

  lane_registers #(.FFE_TAPS(FFE_TAPS)) u_registers (
    .clock           (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .select          (select),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .read_data       (reg_read_data),
    .ack             (reg_ack),
    .adapt_enable    (adapt_enable),
    .ffe_step        (ffe_step),
    .dfe_step        (dfe_step),
    .ffe_enable      (ffe_enable),
    .dfe_enable      (dfe_enable),
    .erase_threshold (erase_threshold),
    .window_log2     (window_log2),
    .low_threshold   (low_threshold),
    .high_threshold  (high_threshold),
    .frozen          (frozen),
    .converged       (converged),
    .window_sum      (window_sum),
    .overflow_event  (deskew_overflow),
    .underflow_event (underflow_event),
    .ffe_write       (ffe_write),
    .dfe_write       (dfe_write),
    .ffe_accumulator (ffe_accumulator),
    .dfe_accumulator (dfe_accumulator)
  );

  // QUANTIZED ERROR FOR THE LANE'S OWN TAPS
  logic       error_sign;
  logic [2:0] error_exponent;
  logic       error_zero;
  logic       hold;

  // FFE
  logic [11:0] equalized;
  logic        equalized_valid;

  lane_ffe #(.FFE_TAPS(FFE_TAPS)) u_ffe (
    .clock           (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .word            (adc_word),
    .word_valid      (adc_word_valid),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .error_sign      (error_sign),
    .error_exponent  (error_exponent),
    .error_zero      (error_zero),
    .hold            (hold),
    .step            (ffe_step),
    .tap_enable      (ffe_enable),
    .host_write      (ffe_write),
    .host_data       (write_data[19:0]),
    .accumulator     (ffe_accumulator)
  );

  // SLICER AND DFE
  logic [3:0] symbol;
  logic [5:0] error;
  logic       decision_valid;

  lane_dfe u_dfe (
    .clock            (core_clk),
    .reset            (reset),
    .scan_enable      (scan_en),
    .equalized        (equalized),
    .equalized_valid  (equalized_valid),
    .correction       (correction),
    .correction_valid (correction_valid),
    .symbol           (symbol),
    .error            (error),
    .decision_valid   (decision_valid),
    .error_sign       (error_sign),
    .error_exponent   (error_exponent),
    .error_zero       (error_zero),
    .hold             (hold),
    .step             (dfe_step),
    .tap_enable       (dfe_enable),
    .host_write       (dfe_write),
    .host_data        (write_data[19:0]),
    .accumulator      (dfe_accumulator)
  );

  // ERROR MONITOR AND CROSSTALK ERROR PORT, EDGE 23
  logic [4:0] entry;

  lane_monitor u_monitor (
    .clock            (core_clk),
    .reset            (reset),
    .symbol           (symbol),
    .error            (error),
    .decision_valid   (decision_valid),
    .adapt_enable     (adapt_enable),
    .upstream_mode    (upstream_mode_port),
    .erase_threshold  (erase_threshold),
    .window_log2      (window_log2),
    .low_threshold    (low_threshold),
    .high_threshold   (high_threshold),
    .crosstalk_error  (crosstalk_error),
    .crosstalk_freeze (crosstalk_freeze),
    .error_sign       (error_sign),
    .error_exponent   (error_exponent),
    .error_zero       (error_zero),
    .hold             (hold),
    .entry            (entry),
    .frozen           (frozen),
    .converged        (converged),
    .window_sum       (window_sum)
  );

  // DESKEW FIFO
  lane_deskew u_deskew (
    .clock           (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .entry           (entry),
    .pop             (pop),
    .flush           (flush),
    .symbol          (deskew_symbol),
    .erasure         (deskew_erasure),
    .valid           (deskew_valid),
    .overflow        (deskew_overflow),
    .underflow_event (underflow_event)
  );

endmodule
