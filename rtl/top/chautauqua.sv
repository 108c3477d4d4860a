// Top level of the four-pair receive equalizer.
module chautauqua (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [15:0] adc0_data,
  input  logic        adc0_valid,
  input  logic [15:0] adc1_data,
  input  logic        adc1_valid,
  input  logic [15:0] adc2_data,
  input  logic        adc2_valid,
  input  logic [15:0] adc3_data,
  input  logic        adc3_valid,

  input  logic [1:0]  upstream0_symbol,
  input  logic [1:0]  upstream1_symbol,
  input  logic [1:0]  upstream2_symbol,
  input  logic [1:0]  upstream3_symbol,

  output logic [15:0] decoder_symbols,
  output logic [3:0]  decoder_erasures,
  output logic        decoder_marker,
  output logic        decoder_valid,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  // RESETS
  logic core_reset;
  logic cfg_reset;
  logic partition_reset_n;

  reset_pipeline u_core_reset (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_pipeline u_cfg_reset (
    .clock      (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset      (cfg_reset)
  );

  // The core reset register also crosses into the cfg_clk domain, which sees
  // it because it lasts at least two core cycles. The partitions add a port
  // and a fanout register, so their datapaths leave reset two edges after
  // the top's own logic.
  assign partition_reset_n = ~core_reset;

  // SCAN
  // The top's own chains (20 on core_clk, 21 on cfg_clk) are stitched after placement.
  assign scan_out[21:20] = 2'b00;

  // HOST INTERFACE
  logic        request;
  logic        request_write;
  logic [2:0]  request_window;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        master_busy;
  logic        master_complete;
  logic [31:0] master_read_data;

  axi_lite_slave u_axi (
    .clock            (cfg_clk),
    .reset            (cfg_reset),
    .scan_enable      (scan_en),
    .s_axi_awaddr     (s_axi_awaddr[11:2]),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr[11:2]),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_reset       (core_reset),
    .master_busy      (master_busy),
    .master_complete  (master_complete),
    .master_read_data (master_read_data),
    .request          (request),
    .request_write    (request_write),
    .request_window   (request_window),
    .request_address  (request_address),
    .request_data     (request_data)
  );

  // REGISTER BUS
  logic [5:0]       bus_select;
  logic             bus_write;
  logic [6:0]       bus_address;
  logic [31:0]      bus_write_data;
  logic             registers_ack;
  logic [31:0]      registers_read_data;
  logic [4:0]       partition_ack;
  logic [4:0][31:0] partition_read_data;

  register_bus_master u_master (
    .clock               (core_clk),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_window      (request_window),
    .request_address     (request_address),
    .request_data        (request_data),
    .busy                (master_busy),
    .complete            (master_complete),
    .read_data           (master_read_data),
    .select              (bus_select),
    .write               (bus_write),
    .address             (bus_address),
    .write_data          (bus_write_data),
    .registers_ack       (registers_ack),
    .registers_read_data (registers_read_data),
    .partition_ack       (partition_ack),
    .partition_read_data (partition_read_data)
  );

  // CORE REGISTERS
  logic            upstream_mode;
  logic            align_enable;
  logic            restart;
  logic [15:0]     marker_period;
  logic [3:0]      missed_limit;
  logic [2:0]      align_state;
  logic            aligned;
  logic            aligned_next;
  logic [3:0]      missed_count;
  logic [15:0]     searches;
  logic [3:0][7:0] leads;
  logic [3:0]      stream_overflow;
  logic [3:0]      underflow;

  core_registers u_registers (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .select        (bus_select[0]),
    .write         (bus_write),
    .address       (bus_address),
    .write_data    (bus_write_data[15:0]),
    .ack           (registers_ack),
    .read_data     (registers_read_data),
    .upstream_mode (upstream_mode),
    .align_enable  (align_enable),
    .restart       (restart),
    .marker_period (marker_period),
    .missed_limit  (missed_limit),
    .align_state   (align_state),
    .aligned       (aligned),
    .missed_count  (missed_count),
    .searches      (searches),
    .leads         (leads),
    .overflow      (stream_overflow),
    .underflow     (underflow)
  );

  // DESKEW STREAMS
  logic [3:0][3:0] deskew_symbol;
  logic [3:0]      deskew_erasure;
  logic [3:0]      deskew_valid;
  logic [3:0]      deskew_overflow;
  logic [3:0]      deskew_pop;
  logic            deskew_flush;
  logic [3:0]      stream_valid;
  logic [3:0]      stream_marker;
  logic [3:0][3:0] tail_symbol;
  logic [3:0]      tail_erasure;
  logic [3:0]      tail_marker;
  logic            stream_active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stream
    deskew_stream u_stream (
      .clock           (core_clk),
      .enable          (stream_active),
      .deskew_symbol   (deskew_symbol[lane]),
      .deskew_erasure  (deskew_erasure[lane]),
      .deskew_valid    (deskew_valid[lane]),
      .deskew_overflow (deskew_overflow[lane]),
      .valid           (stream_valid[lane]),
      .overflow        (stream_overflow[lane]),
      .marker          (stream_marker[lane]),
      .tail_symbol     (tail_symbol[lane]),
      .tail_erasure    (tail_erasure[lane]),
      .tail_marker     (tail_marker[lane])
    );
  end

  // ALIGNMENT AND FRAMING
  logic aligned_data;
  logic accept;
  logic missed_restart;

  alignment_search u_search (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .align_enable   (align_enable),
    .restart        (restart),
    .missed_restart (missed_restart),
    .marker         (stream_marker),
    .valid          (stream_valid),
    .overflow       (stream_overflow),
    .deskew_pop     (deskew_pop),
    .deskew_flush   (deskew_flush),
    .state_code     (align_state),
    .stream_active  (stream_active),
    .aligned        (aligned),
    .aligned_next   (aligned_next),
    .aligned_data   (aligned_data),
    .accept         (accept),
    .underflow      (underflow),
    .leads          (leads),
    .searches       (searches)
  );

  framer u_framer (
    .clock            (core_clk),
    .reset            (core_reset),
    .accept           (accept),
    .aligned_next     (aligned_next),
    .aligned_data     (aligned_data),
    .marker_period    (marker_period),
    .missed_limit     (missed_limit),
    .valid            (stream_valid),
    .tail_symbol      (tail_symbol),
    .tail_erasure     (tail_erasure),
    .tail_marker      (tail_marker),
    .missed_restart   (missed_restart),
    .missed_count     (missed_count),
    .decoder_symbols  (decoder_symbols),
    .decoder_erasures (decoder_erasures),
    .decoder_marker   (decoder_marker),
    .decoder_valid    (decoder_valid)
  );

  // LANES
  // ADC and upstream buses and the crosstalk nets pass the top without logic.
  logic [3:0][7:0]  crosstalk_sample;
  logic [3:0]       crosstalk_sample_valid;
  logic [3:0][4:0]  crosstalk_error;
  logic [3:0]       crosstalk_freeze;
  logic [3:0][11:0] crosstalk_correction;
  logic [3:0]       crosstalk_correction_valid;

  lane u_lane0 (
    .core_clk                   (core_clk),
    .core_rst_n                 (partition_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[3:0]),
    .scan_out                   (scan_out[3:0]),
    .adc_data                   (adc0_data),
    .adc_valid                  (adc0_valid),
    .upstream_symbol            (upstream0_symbol),
    .upstream_mode              (upstream_mode),
    .crosstalk_sample           (crosstalk_sample[0]),
    .crosstalk_sample_valid     (crosstalk_sample_valid[0]),
    .crosstalk_error            (crosstalk_error[0]),
    .crosstalk_freeze           (crosstalk_freeze[0]),
    .crosstalk_correction       (crosstalk_correction[0]),
    .crosstalk_correction_valid (crosstalk_correction_valid[0]),
    .deskew_symbol              (deskew_symbol[0]),
    .deskew_erasure             (deskew_erasure[0]),
    .deskew_valid               (deskew_valid[0]),
    .deskew_overflow            (deskew_overflow[0]),
    .deskew_pop                 (deskew_pop[0]),
    .deskew_flush               (deskew_flush),
    .reg_select                 (bus_select[1]),
    .reg_write                  (bus_write),
    .reg_address                (bus_address),
    .reg_write_data             (bus_write_data),
    .reg_read_data              (partition_read_data[0]),
    .reg_ack                    (partition_ack[0])
  );

  lane u_lane1 (
    .core_clk                   (core_clk),
    .core_rst_n                 (partition_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[7:4]),
    .scan_out                   (scan_out[7:4]),
    .adc_data                   (adc1_data),
    .adc_valid                  (adc1_valid),
    .upstream_symbol            (upstream1_symbol),
    .upstream_mode              (upstream_mode),
    .crosstalk_sample           (crosstalk_sample[1]),
    .crosstalk_sample_valid     (crosstalk_sample_valid[1]),
    .crosstalk_error            (crosstalk_error[1]),
    .crosstalk_freeze           (crosstalk_freeze[1]),
    .crosstalk_correction       (crosstalk_correction[1]),
    .crosstalk_correction_valid (crosstalk_correction_valid[1]),
    .deskew_symbol              (deskew_symbol[1]),
    .deskew_erasure             (deskew_erasure[1]),
    .deskew_valid               (deskew_valid[1]),
    .deskew_overflow            (deskew_overflow[1]),
    .deskew_pop                 (deskew_pop[1]),
    .deskew_flush               (deskew_flush),
    .reg_select                 (bus_select[2]),
    .reg_write                  (bus_write),
    .reg_address                (bus_address),
    .reg_write_data             (bus_write_data),
    .reg_read_data              (partition_read_data[1]),
    .reg_ack                    (partition_ack[1])
  );

  lane u_lane2 (
    .core_clk                   (core_clk),
    .core_rst_n                 (partition_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[11:8]),
    .scan_out                   (scan_out[11:8]),
    .adc_data                   (adc2_data),
    .adc_valid                  (adc2_valid),
    .upstream_symbol            (upstream2_symbol),
    .upstream_mode              (upstream_mode),
    .crosstalk_sample           (crosstalk_sample[2]),
    .crosstalk_sample_valid     (crosstalk_sample_valid[2]),
    .crosstalk_error            (crosstalk_error[2]),
    .crosstalk_freeze           (crosstalk_freeze[2]),
    .crosstalk_correction       (crosstalk_correction[2]),
    .crosstalk_correction_valid (crosstalk_correction_valid[2]),
    .deskew_symbol              (deskew_symbol[2]),
    .deskew_erasure             (deskew_erasure[2]),
    .deskew_valid               (deskew_valid[2]),
    .deskew_overflow            (deskew_overflow[2]),
    .deskew_pop                 (deskew_pop[2]),
    .deskew_flush               (deskew_flush),
    .reg_select                 (bus_select[3]),
    .reg_write                  (bus_write),
    .reg_address                (bus_address),
    .reg_write_data             (bus_write_data),
    .reg_read_data              (partition_read_data[2]),
    .reg_ack                    (partition_ack[2])
  );

  lane u_lane3 (
    .core_clk                   (core_clk),
    .core_rst_n                 (partition_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[15:12]),
    .scan_out                   (scan_out[15:12]),
    .adc_data                   (adc3_data),
    .adc_valid                  (adc3_valid),
    .upstream_symbol            (upstream3_symbol),
    .upstream_mode              (upstream_mode),
    .crosstalk_sample           (crosstalk_sample[3]),
    .crosstalk_sample_valid     (crosstalk_sample_valid[3]),
    .crosstalk_error            (crosstalk_error[3]),
    .crosstalk_freeze           (crosstalk_freeze[3]),
    .crosstalk_correction       (crosstalk_correction[3]),
    .crosstalk_correction_valid (crosstalk_correction_valid[3]),
    .deskew_symbol              (deskew_symbol[3]),
    .deskew_erasure             (deskew_erasure[3]),
    .deskew_valid               (deskew_valid[3]),
    .deskew_overflow            (deskew_overflow[3]),
    .deskew_pop                 (deskew_pop[3]),
    .deskew_flush               (deskew_flush),
    .reg_select                 (bus_select[4]),
    .reg_write                  (bus_write),
    .reg_address                (bus_address),
    .reg_write_data             (bus_write_data),
    .reg_read_data              (partition_read_data[3]),
    .reg_ack                    (partition_ack[3])
  );

  // CROSSTALK
  crosstalk u_crosstalk (
    .core_clk                 (core_clk),
    .core_rst_n               (partition_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[19:16]),
    .scan_out                 (scan_out[19:16]),
    .lane0_sample             (crosstalk_sample[0]),
    .lane0_sample_valid       (crosstalk_sample_valid[0]),
    .lane0_error              (crosstalk_error[0]),
    .lane0_freeze             (crosstalk_freeze[0]),
    .lane0_correction         (crosstalk_correction[0]),
    .lane0_correction_valid   (crosstalk_correction_valid[0]),
    .lane1_sample             (crosstalk_sample[1]),
    .lane1_sample_valid       (crosstalk_sample_valid[1]),
    .lane1_error              (crosstalk_error[1]),
    .lane1_freeze             (crosstalk_freeze[1]),
    .lane1_correction         (crosstalk_correction[1]),
    .lane1_correction_valid   (crosstalk_correction_valid[1]),
    .lane2_sample             (crosstalk_sample[2]),
    .lane2_sample_valid       (crosstalk_sample_valid[2]),
    .lane2_error              (crosstalk_error[2]),
    .lane2_freeze             (crosstalk_freeze[2]),
    .lane2_correction         (crosstalk_correction[2]),
    .lane2_correction_valid   (crosstalk_correction_valid[2]),
    .lane3_sample             (crosstalk_sample[3]),
    .lane3_sample_valid       (crosstalk_sample_valid[3]),
    .lane3_error              (crosstalk_error[3]),
    .lane3_freeze             (crosstalk_freeze[3]),
    .lane3_correction         (crosstalk_correction[3]),
    .lane3_correction_valid   (crosstalk_correction_valid[3]),
    .reg_select               (bus_select[5]),
    .reg_write                (bus_write),
    .reg_address              (bus_address),
    .reg_write_data           (bus_write_data),
    .reg_read_data            (partition_read_data[4]),
    .reg_ack                  (partition_ack[4])
  );

endmodule
