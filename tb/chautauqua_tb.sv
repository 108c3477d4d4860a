module chautauqua_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int STIMULUS_DEPTH = 65536;
  localparam int CONFIG_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int TAPS_DEPTH = 4096;
  localparam int SEGMENT_DEPTH = 4096;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 8;    // reset-release allowance of the specification
  localparam int DRAIN_CYCLES = 8000;   // bound on the accesses still running at the end
  localparam int TAIL_CYCLES = 512;
  localparam int ACCESS_CYCLES = 32;    // core cycles an access of an action may take
  localparam int AXI_TIMEOUT = 1000;    // cfg cycles
  localparam int ERROR_LIMIT = 25;
  localparam int MISMATCH_PRINT_LIMIT = 10;
  localparam int WINDOW_MINIMUM = 2000;
  localparam int AXI_RUN_CYCLES = 60000;
  localparam int OVERFLOW_WAIT = 600;   // core cycles for a FIFO left without pops to overflow

  // RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // TOP REGISTERS
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_RESET_STATUS = 12'h004;
  localparam logic [11:0] TOP_CONTROL = 12'h010;
  localparam logic [11:0] TOP_MARKER_PERIOD = 12'h014;
  localparam logic [11:0] TOP_MISSED_LIMIT = 12'h018;
  localparam logic [11:0] TOP_ALIGN_STATUS = 12'h01C;
  localparam logic [11:0] TOP_LEADS = 12'h020;
  localparam logic [11:0] TOP_FIFO_EVENTS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4344_4645;

  // LANE REGISTER WORDS
  localparam int LANE_CONTROL = 'h00;
  localparam int LANE_FFE_ENABLE = 'h01;
  localparam int LANE_DFE_ENABLE = 'h02;
  localparam int LANE_ECHO_ENABLE = 'h03;
  localparam int LANE_ERASE_THRESHOLD = 'h04;
  localparam int LANE_MONITOR_WINDOW = 'h05;
  localparam int LANE_MONITOR_LOW = 'h06;
  localparam int LANE_MONITOR_HIGH = 'h07;
  localparam int LANE_STATUS = 'h08;
  localparam int LANE_MONITOR_SUM = 'h09;
  localparam int LANE_FFE_LENGTH = 'h0A;
  localparam int LANE_FFE_TAP = 'h20;
  localparam int LANE_DFE_TAP = 'h38;
  localparam int LANE_ECHO_TAP = 'h40;

  // CROSSTALK REGISTER WORDS
  localparam int CROSSTALK_CONTROL = 'h00;
  localparam int CROSSTALK_FILTER_ENABLE = 'h01;
  localparam int CROSSTALK_OFFSET = 'h10;
  localparam int CROSSTALK_TAP = 'h40;

  // DUT PORTS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [15:0] adc0_data;
  logic [15:0] adc1_data;
  logic [15:0] adc2_data;
  logic [15:0] adc3_data;
  logic adc0_valid;
  logic adc1_valid;
  logic adc2_valid;
  logic adc3_valid;
  logic [1:0] upstream0_symbol;
  logic [1:0] upstream1_symbol;
  logic [1:0] upstream2_symbol;
  logic [1:0] upstream3_symbol;
  logic [15:0] decoder_symbols;
  logic [3:0] decoder_erasures;
  logic decoder_marker;
  logic decoder_valid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  chautauqua dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .adc0_data        (adc0_data),
    .adc0_valid       (adc0_valid),
    .adc1_data        (adc1_data),
    .adc1_valid       (adc1_valid),
    .adc2_data        (adc2_data),
    .adc2_valid       (adc2_valid),
    .adc3_data        (adc3_data),
    .adc3_valid       (adc3_valid),
    .upstream0_symbol (upstream0_symbol),
    .upstream1_symbol (upstream1_symbol),
    .upstream2_symbol (upstream2_symbol),
    .upstream3_symbol (upstream3_symbol),
    .decoder_symbols  (decoder_symbols),
    .decoder_erasures (decoder_erasures),
    .decoder_marker   (decoder_marker),
    .decoder_valid    (decoder_valid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CASE DATA
  // Every memory is one bit wider than its file's words. The spare top bit is
  // preset to one and cleared by $readmemh, which shows how far a file reached.
  logic [32:0] meta_memory [8];
  logic [80:0] stimulus_memory [STIMULUS_DEPTH];
  logic [44:0] config_memory [CONFIG_DEPTH];
  logic [24:0] expected_memory [EXPECTED_DEPTH];
  logic [48:0] taps_memory [TAPS_DEPTH];
  int stimulus_count;
  int config_count;
  int expected_count;
  int taps_count;
  int marker_period;
  int case_ffe_taps;

  // RUN STATE
  string test_name;
  string case_directory;
  real period_ns;
  real half_period;
  int core_cycle;
  int cfg_cycle;
  int error_count;
  bit finished;
  int watchdog_limit;
  int stimulus_line;
  int ffe_taps;
  bit echo_present;
  bit axi_busy;
  bit action_busy;
  int action_line;
  logic [15:0] random_state;
  int write_order;
  int last_address_wait;
  bit timed_accesses;     // accesses of the case's actions, held to ACCESS_CYCLES
  int idle_read_wait;
  int idle_write_wait;

  // RESET HISTORY
  // Bit n is set when the pin was sampled low n+1 edges of its own clock ago.
  logic [7:0] core_reset_history;
  logic [7:0] cfg_reset_history;

  // AXI MONITOR STATE
  localparam int AXI_IDLE = 0;
  localparam int AXI_ADDRESS_ONLY = 1;
  localparam int AXI_DATA_ONLY = 2;
  localparam int AXI_WRITE_PENDING = 3;
  localparam int AXI_READ_PENDING = 4;
  bit axi_checks_on;
  int axi_state;
  bit write_response_held;
  logic [1:0] held_bresp;
  bit read_response_held;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  bit address_write_seen;
  bit data_write_seen;
  bit address_read_seen;

  // DECODER STREAM STATE
  localparam int END_SEARCH = 0;    // ffffff, decoder_valid falls after the last word
  localparam int END_CUT = 1;       // fffffe, cut short by a reset, a restart or align_enable
  localparam int END_STIMULUS = 2;  // fffffd, the stimulus ends
  int segment_first [SEGMENT_DEPTH];
  int segment_length [SEGMENT_DEPTH];
  int segment_end [SEGMENT_DEPTH];
  int segment_count;
  int segment_index;
  int segment_position;
  bit fall_due;
  bit stream_checks_on;
  bit stream_closing;
  bit stream_complete;
  int mismatch_count;
  int words_compared;
  int taps_compared;
  int idle_output_count;  // cycles with decoder outputs set while decoder_valid is low
  int last_cut_cycle;     // core cycle of the last segment that ended when decoder_valid fell

  // THROUGHPUT WINDOW
  bit traffic_full;
  bit marker_seen;
  bit window_closed;
  int window_cycles;
  int window_valid_cycles;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    half_period = period_ns / 2.0;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    forever begin
      #(half_period) core_clk = 1'b0;
      #(half_period) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
    end
  end

  // CYCLE COUNTERS AND RESET HISTORY
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_history <= {core_reset_history[6:0], ~core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_reset_history <= {cfg_reset_history[6:0], ~cfg_rst_n};
  end

  // REPORTING
  function automatic void report_error(input string message);
    if (finished) return;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR core cycle %0d, stimulus line %0d: %s", core_cycle, stimulus_line, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    if (idle_output_count > 1)
      $display("decoder outputs were not zero with decoder_valid low in %0d cycles", idle_output_count);
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (!finished && core_cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog expired after %0d core cycles", core_cycle));
      finish_run();
    end
    if (!finished && error_count > ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // AXI MONITOR
  // A core-window transfer counts as accepted in reset when the internal core
  // reset was already visible at the previous cfg_clk edge (pin low three or
  // four core edges back) and is still asserted at this one (pin low one or
  // two back). ID and RESET_STATUS may still be answered.
  function automatic bit cfg_register(input logic [11:0] address);
    return address[11:3] == 9'h0;
  endfunction

  always @(posedge cfg_clk) begin
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit core_reset_blocks;
    if (axi_checks_on && cfg_reset_history[1] &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      report_error("AXI ready or response valid high during a cfg reset");
    if (!axi_checks_on || !cfg_rst_n || cfg_reset_history[0]) begin
      axi_state = AXI_IDLE;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      address_write_seen = 1'b0;
      data_write_seen = 1'b0;
      address_read_seen = 1'b0;
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        report_error("AXI handshake output unknown");
      aw_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
      w_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
      ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
      b_fire = (s_axi_bvalid === 1'b1) && s_axi_bready;
      r_fire = (s_axi_rvalid === 1'b1) && s_axi_rready;

      // responses held until taken
      if (write_response_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        report_error("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
      if (read_response_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        report_error("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before s_axi_rready");

      // readies follow their valids one cycle late
      if (s_axi_arready === 1'b1 && !s_axi_arvalid)
        report_error("s_axi_arready high with s_axi_arvalid low");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
        report_error("s_axi_awready high without both s_axi_awvalid and s_axi_wvalid");
      if (s_axi_awready !== s_axi_wready)
        report_error("s_axi_awready and s_axi_wready differ");
      if (ar_fire && !address_read_seen)
        report_error("s_axi_arready followed s_axi_arvalid in the same cycle");
      if ((aw_fire || w_fire) && !(address_write_seen && data_write_seen))
        report_error("s_axi_awready or s_axi_wready followed its valid in the same cycle");

      // one access at a time
      if ((axi_state == AXI_WRITE_PENDING || axi_state == AXI_READ_PENDING) &&
          (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
        report_error("an AXI ready is high while an access waits for its response");
      if (s_axi_bvalid === 1'b1 && axi_state != AXI_WRITE_PENDING)
        report_error("s_axi_bvalid with no write outstanding");
      if (s_axi_rvalid === 1'b1 && axi_state != AXI_READ_PENDING)
        report_error("s_axi_rvalid with no read outstanding");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        report_error("s_axi_bresp unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        report_error("s_axi_rresp or s_axi_rdata unknown");
      if (ar_fire && (aw_fire || w_fire))
        report_error("a read and a write accepted at the same edge");

      // nothing accepted in a core reset
      core_reset_blocks = (core_reset_history[2] || core_reset_history[3]) &&
                          (core_reset_history[0] || core_reset_history[1]);
      if (core_reset_blocks && ((ar_fire && !cfg_register(s_axi_araddr)) ||
                                ((aw_fire || w_fire) && !cfg_register(s_axi_awaddr))))
        report_error("AXI transfer accepted while the core is in reset");

      case (axi_state)
        AXI_IDLE: begin
          if (ar_fire) axi_state = AXI_READ_PENDING;
          else if (aw_fire && w_fire) axi_state = AXI_WRITE_PENDING;
          else if (aw_fire) axi_state = AXI_ADDRESS_ONLY;
          else if (w_fire) axi_state = AXI_DATA_ONLY;
        end
        AXI_ADDRESS_ONLY: begin
          if (aw_fire || ar_fire) report_error("a second access accepted while a write waits for its data");
          if (w_fire) axi_state = AXI_WRITE_PENDING;
        end
        AXI_DATA_ONLY: begin
          if (w_fire || ar_fire) report_error("a second access accepted while a write waits for its address");
          if (aw_fire) axi_state = AXI_WRITE_PENDING;
        end
        AXI_WRITE_PENDING: begin
          if (b_fire) axi_state = AXI_IDLE;
        end
        AXI_READ_PENDING: begin
          if (r_fire) axi_state = AXI_IDLE;
        end
        default: axi_state = AXI_IDLE;
      endcase

      write_response_held = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      held_bresp = s_axi_bresp;
      read_response_held = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
      address_write_seen = s_axi_awvalid && !aw_fire;
      data_write_seen = s_axi_wvalid && !w_fire;
      address_read_seen = s_axi_arvalid && !ar_fire;
    end
  end

  // DECODER STREAM MONITOR
  // The decoder outputs must be low from the fifth core edge after the pin
  // is sampled low (bit 4 of the history). A segment that ends in fffffe may
  // stop at any word.
  function automatic void close_segment(input string reason);
    if (segment_index < segment_count)
      $display("NOTE core cycle %0d: segment %0d %s after %0d of %0d words", core_cycle,
               segment_index, reason, segment_position, segment_length[segment_index]);
    segment_index++;
    segment_position = 0;
  endfunction

  function automatic void check_decoder();
    logic [23:0] observed;
    logic [23:0] wanted;
    bit in_reset;
    int line;

    if ($isunknown(decoder_valid)) begin
      report_error("decoder_valid unknown");
      return;
    end
    observed = {3'b000, decoder_marker, decoder_erasures, decoder_symbols};
    in_reset = core_reset_history[4];

    // outputs while not valid, reported once and counted
    if (!decoder_valid && observed !== 24'h0) begin
      if (idle_output_count == 0)
        report_error($sformatf("decoder outputs %06h while decoder_valid is low", observed));
      idle_output_count++;
    end
    if (in_reset && decoder_valid)
      report_error("decoder_valid high during a core reset");

    // fall after a segment that ends in a new search
    if (fall_due && decoder_valid)
      report_error($sformatf("decoder_valid stayed high after the last word of segment %0d", segment_index - 1));
    fall_due = 1'b0;

    // segment cut by a core reset, unless its fall already closed it
    if (core_reset_history[4] && !core_reset_history[5] && segment_index < segment_count &&
        last_cut_cycle < core_cycle - 5) begin
      if (segment_end[segment_index] == END_CUT) begin
        close_segment("cut by the core reset");
      end else if (segment_position > 0) begin
        report_error($sformatf("core reset cut segment %0d after %0d of %0d words, but expected.hex does not end it with fffffe",
                               segment_index, segment_position, segment_length[segment_index]));
        close_segment("cut by the core reset");
      end
    end

    // An empty cut segment stands for a search that delivered nothing.
    if (decoder_valid && !in_reset && segment_index < segment_count && segment_length[segment_index] == 0 &&
        segment_end[segment_index] == END_CUT)
      close_segment("was empty");

    if (decoder_valid && !in_reset) begin
      if (segment_index >= segment_count) begin
        report_error($sformatf("decoder word %06h beyond the expected stream", observed));
      end else if (segment_position >= segment_length[segment_index]) begin
        report_error($sformatf("decoder word %06h beyond the %0d words of segment %0d", observed,
                               segment_length[segment_index], segment_index));
      end else begin
        line = segment_first[segment_index] + segment_position;
        wanted = expected_memory[line][23:0];
        words_compared++;
        if (observed !== wanted) begin
          mismatch_count++;
          if (mismatch_count <= MISMATCH_PRINT_LIMIT)
            $display("MISMATCH core cycle %0d, expected.hex line %0d (segment %0d word %0d): expected %06h, got %06h",
                     core_cycle, line, segment_index, segment_position, wanted, observed);
          report_error($sformatf("decoder word differs from expected.hex line %0d", line));
        end
        segment_position++;
        if (segment_position == segment_length[segment_index]) begin
          if (segment_end[segment_index] == END_SEARCH) begin
            segment_index++;
            segment_position = 0;
            fall_due = 1'b1;
          end else if (segment_end[segment_index] == END_STIMULUS) begin
            segment_index++;
            segment_position = 0;
            stream_complete = 1'b1;
          end
        end
      end
    end else if (!decoder_valid && segment_index < segment_count && segment_position > 0) begin
      if (segment_end[segment_index] == END_CUT) begin
        close_segment("cut short");
        last_cut_cycle = core_cycle;
      end else begin
        report_error($sformatf("decoder_valid fell after %0d of %0d words of segment %0d",
                               segment_position, segment_length[segment_index], segment_index));
        close_segment("ended early");
      end
    end

    // stream done at the end of the stimulus
    if (stream_closing && !fall_due && segment_index >= segment_count) stream_complete = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (stream_checks_on && !stream_complete && !finished) check_decoder();
  end

  // THROUGHPUT WINDOW
  always @(posedge core_clk) begin
    if (stream_checks_on && !finished) begin
      if (marker_seen && !window_closed) begin
        if (traffic_full) begin
          window_cycles++;
          if (decoder_valid === 1'b1) window_valid_cycles++;
        end else begin
          window_closed = 1'b1;
        end
      end
      if (!marker_seen && decoder_valid === 1'b1 && decoder_marker === 1'b1) marker_seen = 1'b1;
    end
  end

  // PSEUDO-RANDOM READY DELAYS
  // At most two cfg cycles, so that an access of a case stays within its
  // time bound.
  function automatic int next_delay();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    if (random_state[2:0] >= 3'd6) return int'(random_state[3]) + 1;
    return 0;
  endfunction

  // AXI MASTER
  // Every task starts and ends just after a core_clk falling edge, so inputs
  // never change near a cfg_clk rising edge.
  task automatic axi_acquire();
    while (axi_busy) @(negedge core_clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  task automatic skip_cfg_cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      @(negedge core_clk);
    end
  endtask

  task automatic master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic send_write_address(input logic [11:0] address, output int accept_cycle, output int waited);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1) break;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("write address %03h not accepted in %0d cfg cycles", address, waited));
        break;
      end
    end
    accept_cycle = cfg_cycle;
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, output int accept_cycle,
                                 output int waited);
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_wready === 1'b1) break;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("write data %08h not accepted in %0d cfg cycles", data, waited));
        break;
      end
    end
    accept_cycle = cfg_cycle;
    @(negedge core_clk);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic send_read_address(input logic [11:0] address, output int accept_cycle, output int waited);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1) break;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("read address %03h not accepted in %0d cfg cycles", address, waited));
        break;
      end
    end
    accept_cycle = cfg_cycle;
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic take_write_response(input int delay, output logic [1:0] response);
    int waited;
    int held;
    waited = 0;
    held = 0;
    response = 2'bxx;
    s_axi_bready = (delay == 0);
    forever begin
      @(posedge cfg_clk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid === 1'b1) held++;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("no write response in %0d cfg cycles", waited));
        break;
      end
      @(negedge core_clk);
      s_axi_bready = (held >= delay);
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic take_read_response(input int delay, output logic [1:0] response, output logic [31:0] data);
    int waited;
    int held;
    waited = 0;
    held = 0;
    response = 2'bxx;
    data = 'x;
    s_axi_rready = (delay == 0);
    forever begin
      @(posedge cfg_clk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (s_axi_rvalid === 1'b1) held++;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("no read response in %0d cfg cycles", waited));
        break;
      end
      @(negedge core_clk);
      s_axi_rready = (held >= delay);
    end
    @(negedge core_clk);
    s_axi_rready = 1'b0;
  endtask

  // Order 0 presents address and data together, 1 the address two cfg
  // cycles ahead, 2 the data two cfg cycles ahead.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int delay, output logic [1:0] response);
    int address_cycle;
    int data_cycle;
    int address_waited;
    int data_waited;
    fork
      begin
        if (order == 2) skip_cfg_cycles(2);
        send_write_address(address, address_cycle, address_waited);
      end
      begin
        if (order == 1) skip_cfg_cycles(2);
        send_write_data(data, strobe, data_cycle, data_waited);
      end
    join
    last_address_wait = address_waited;
    take_write_response(delay, response);
  endtask

  task automatic axi_read(input logic [11:0] address, input int delay, output logic [1:0] response,
                          output logic [31:0] data);
    int accept_cycle;
    int waited;
    send_read_address(address, accept_cycle, waited);
    last_address_wait = waited;
    take_read_response(delay, response, data);
  endtask

  function automatic logic [1:0] expected_response(input logic [11:0] address);
    return (address[11:9] >= 3'd6) ? DECERR : OKAY;
  endfunction

  function automatic void check_access_time(input int start, input logic [11:0] address);
    if (timed_accesses && core_cycle - start > ACCESS_CYCLES)
      report_error($sformatf("access to %03h took %0d core cycles, more than the %0d the cases allow", address,
                             core_cycle - start, ACCESS_CYCLES));
  endfunction

  task automatic check_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    int start;
    start = core_cycle;
    axi_write(address, data, 4'hF, write_order, next_delay(), response);
    check_access_time(start, address);
    write_order = (write_order + 1) % 3;
    if (response !== expected_response(address))
      report_error($sformatf("write %08h to %03h ended with response %b, expected %b", data, address, response,
                             expected_response(address)));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [1:0] response;
    logic [31:0] data;
    int start;
    start = core_cycle;
    axi_read(address, next_delay(), response, data);
    check_access_time(start, address);
    if (response !== expected_response(address))
      report_error($sformatf("read of %s (%03h) ended with response %b, expected %b", name, address, response,
                             expected_response(address)));
    else if (data !== expected)
      report_error($sformatf("read of %s (%03h) returned %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, response, data);
    if (response !== OKAY)
      report_error($sformatf("read of %03h ended with response %b", address, response));
  endtask

  function automatic logic [11:0] lane_address(input int lane, input int word);
    return 12'(('h200 * (lane + 1)) + 4 * word);
  endfunction

  function automatic logic [11:0] crosstalk_address(input int word);
    return 12'('hA00 + 4 * word);
  endfunction

  // CASE LOADING
  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {case_directory, "/", test_name, "/"};

    if (!file_present({folder, "meta.hex"})) begin
      report_error($sformatf("case file %smeta.hex is missing", folder));
      return;
    end
    foreach (meta_memory[i]) meta_memory[i] = {1'b1, 32'h0};
    $readmemh({folder, "meta.hex"}, meta_memory);
    if (meta_memory[7][32]) begin
      report_error($sformatf("%smeta.hex holds fewer than eight words", folder));
      return;
    end
    stimulus_count = int'(meta_memory[0][31:0]);
    config_count = int'(meta_memory[1][31:0]);
    expected_count = int'(meta_memory[2][31:0]);
    taps_count = int'(meta_memory[3][31:0]);
    marker_period = int'(meta_memory[4][31:0]);
    case_ffe_taps = int'(meta_memory[5][31:0]);
    $display("case %s: %0d stimulus lines, %0d config words, %0d expected words, %0d taps, marker period %0d",
             test_name, stimulus_count, config_count, expected_count, taps_count, marker_period);

    if (stimulus_count < 1 || stimulus_count > STIMULUS_DEPTH)
      report_error($sformatf("stimulus count %0d outside 1 to %0d", stimulus_count, STIMULUS_DEPTH));
    if (config_count < 1 || config_count > CONFIG_DEPTH)
      report_error($sformatf("config count %0d outside 1 to %0d", config_count, CONFIG_DEPTH));
    if (expected_count < 1 || expected_count > EXPECTED_DEPTH)
      report_error($sformatf("expected count %0d outside 1 to %0d", expected_count, EXPECTED_DEPTH));
    if (taps_count < 0 || taps_count > TAPS_DEPTH)
      report_error($sformatf("taps count %0d outside 0 to %0d", taps_count, TAPS_DEPTH));
    if (error_count > 0) return;

    foreach (stimulus_memory[i]) stimulus_memory[i] = {1'b1, 80'h0};
    foreach (config_memory[i]) config_memory[i] = {1'b1, 44'h0};
    foreach (expected_memory[i]) expected_memory[i] = {1'b1, 24'h0};
    foreach (taps_memory[i]) taps_memory[i] = {1'b1, 48'h0};

    if (!file_present({folder, "stimulus.hex"})) report_error({folder, "stimulus.hex is missing"});
    else $readmemh({folder, "stimulus.hex"}, stimulus_memory);
    if (!file_present({folder, "config.hex"})) report_error({folder, "config.hex is missing"});
    else $readmemh({folder, "config.hex"}, config_memory);
    if (!file_present({folder, "expected.hex"})) report_error({folder, "expected.hex is missing"});
    else $readmemh({folder, "expected.hex"}, expected_memory);
    if (taps_count > 0) begin
      if (!file_present({folder, "taps.hex"})) report_error({folder, "taps.hex is missing"});
      else $readmemh({folder, "taps.hex"}, taps_memory);
    end
    if (error_count > 0) return;

    if (stimulus_memory[stimulus_count - 1][80] || (stimulus_count < STIMULUS_DEPTH && !stimulus_memory[stimulus_count][80]))
      report_error("stimulus.hex does not hold the line count of meta.hex");
    if (config_memory[config_count - 1][44] || (config_count < CONFIG_DEPTH && !config_memory[config_count][44]))
      report_error("config.hex does not hold the line count of meta.hex");
    if (expected_memory[expected_count - 1][24] || (expected_count < EXPECTED_DEPTH && !expected_memory[expected_count][24]))
      report_error("expected.hex does not hold the line count of meta.hex");
    if (taps_count > 0 && (taps_memory[taps_count - 1][48] || (taps_count < TAPS_DEPTH && !taps_memory[taps_count][48])))
      report_error("taps.hex does not hold the line count of meta.hex");
    if (error_count > 0) return;

    // split the expected stream into segments
    segment_count = 0;
    segment_first[0] = 0;
    for (int line = 0; line < expected_count; line++) begin
      if (expected_memory[line][23:0] >= 24'hfffffd) begin
        if (segment_count >= SEGMENT_DEPTH) begin
          report_error("expected.hex holds too many segments");
          return;
        end
        segment_length[segment_count] = line - segment_first[segment_count];
        case (expected_memory[line][1:0])
          2'b11: segment_end[segment_count] = END_SEARCH;
          2'b10: segment_end[segment_count] = END_CUT;
          default: segment_end[segment_count] = END_STIMULUS;
        endcase
        segment_count++;
        if (segment_count < SEGMENT_DEPTH) segment_first[segment_count] = line + 1;
      end else if (expected_memory[line][23:21] != 3'b000) begin
        report_error($sformatf("expected.hex line %0d holds %06h, which is not a decoder word", line,
                               expected_memory[line][23:0]));
      end
    end
    if (segment_count == 0 || segment_first[segment_count] != expected_count)
      report_error("expected.hex does not end with a segment terminator");
    for (int segment = 0; segment < segment_count - 1; segment++)
      if (segment_end[segment] == END_STIMULUS)
        report_error($sformatf("segment %0d ends with fffffd but is not the last", segment));
    $display("expected stream: %0d segments", segment_count);
  endtask

  // RESETS
  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    axi_checks_on = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The pulse starts just after a cfg_clk rising edge and is sampled low by
  // exactly the given number of cfg_clk edges.
  task automatic cfg_reset_pulse(input int cycles);
    master_idle();
    cfg_rst_n = 1'b0;
    skip_cfg_cycles(cycles);
    cfg_rst_n = 1'b1;
  endtask

  // STARTUP CHECKS
  // The waits for a ready seen here are the reference for the accesses made
  // just after a core reset. Nothing is written, because a case may read
  // RESET_STATUS itself.
  task automatic check_startup();
    logic [31:0] length;
    check_read(TOP_ID, ID_VALUE, "ID");
    read_value(lane_address(0, LANE_FFE_LENGTH), length);
    idle_read_wait = last_address_wait;
    ffe_taps = int'(length);
    if (ffe_taps < 12 || ffe_taps > 20 || ffe_taps % 2 != 0)
      report_error($sformatf("FFE_LENGTH reads %0d, not an even value from 12 to 20", ffe_taps));
    if (case_ffe_taps != 0 && ffe_taps != case_ffe_taps)
      report_error($sformatf("FFE_LENGTH reads %0d, but the case was made for %0d taps", ffe_taps, case_ffe_taps));
    for (int lane = 1; lane < 4; lane++)
      check_read(lane_address(lane, LANE_FFE_LENGTH), length, $sformatf("lane %0d FFE_LENGTH", lane));
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after both resets");
  endtask

  task automatic measure_idle_write();
    logic [1:0] response;
    axi_write(TOP_RESET_STATUS, 32'h1, 4'hF, 0, 0, response);
    idle_write_wait = last_address_wait;
    if (response !== OKAY) report_error($sformatf("write to RESET_STATUS ended with response %b", response));
    check_read(TOP_RESET_STATUS, 32'h0, "RESET_STATUS after clearing");
  endtask

  // ACTIONS
  task automatic apply_config_block(input int first_line);
    int line;
    logic [43:0] word;
    line = first_line;
    forever begin
      if (line >= config_count) begin
        report_error($sformatf("config block at line %0d has no end word", first_line));
        break;
      end
      word = config_memory[line][43:0];
      if (word == 44'hfff_ffffffff) break;
      check_write(word[43:32], word[31:0]);
      line++;
    end
  endtask

  task automatic config_action(input int first_line);
    axi_acquire();
    timed_accesses = 1'b1;
    apply_config_block(first_line);
    timed_accesses = 1'b0;
    axi_release();
    action_busy = 1'b0;
  endtask

  task automatic read_taps_group(input int group);
    int found;
    logic [47:0] entry;
    found = 0;
    for (int line = 0; line < taps_count; line++) begin
      entry = taps_memory[line][47:0];
      if (int'(entry[47:44]) == group) begin
        found++;
        taps_compared++;
        check_read(entry[43:32], entry[31:0], $sformatf("taps.hex line %0d", line));
      end
    end
    if (found == 0) report_error($sformatf("taps.hex holds no entry of group %0d", group));
  endtask

  task automatic taps_action(input int group);
    axi_acquire();
    timed_accesses = 1'b1;
    read_taps_group(group);
    timed_accesses = 1'b0;
    axi_release();
    action_busy = 1'b0;
  endtask

  // The pin is already low when this starts. The access after the release is
  // issued at the end of the specification's allowance and must be accepted
  // as fast as one on an idle bus.
  task automatic core_reset_action(input int cycles);
    int accept_cycle;
    int waited;
    logic [1:0] response;
    logic [31:0] data;
    axi_acquire();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    send_read_address(lane_address(3, LANE_FFE_LENGTH), accept_cycle, waited);
    if (waited > idle_read_wait)
      report_error($sformatf("read issued %0d core cycles after a core reset waited %0d cfg cycles for s_axi_arready, against %0d when idle",
                             RELEASE_CYCLES, waited, idle_read_wait));
    take_read_response(0, response, data);
    if (response !== OKAY || data !== 32'(ffe_taps))
      report_error($sformatf("first read after a core reset returned %08h with response %b, expected %08h OKAY",
                             data, response, ffe_taps));
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after a core reset");
    axi_release();
  endtask

  // A lane read is left outstanding across the cfg reset. The read issued in
  // the first cycle after it must return the other register's value.
  task automatic check_cfg_reset_during_read(input int cycles, input logic [11:0] stale_address,
                                             input logic [11:0] fresh_address, input logic [31:0] fresh_value);
    int accept_cycle;
    int waited;
    logic [1:0] response;
    logic [31:0] data;
    send_read_address(stale_address, accept_cycle, waited);
    cfg_reset_pulse(cycles);
    skip_cfg_cycles(1);
    axi_read(fresh_address, 0, response, data);
    if (response !== OKAY || data !== fresh_value)
      report_error($sformatf("read of %03h after a cfg reset returned %08h with response %b, expected %08h OKAY",
                             fresh_address, data, response, fresh_value));
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after a cfg reset");
  endtask

  task automatic cfg_reset_action(input int cycles);
    logic [31:0] fresh_value;
    logic [11:0] fresh_address;
    axi_acquire();
    fresh_address = lane_address(0, LANE_CONTROL);
    read_value(fresh_address, fresh_value);
    if (fresh_value == 32'(ffe_taps)) begin
      fresh_address = lane_address(0, LANE_MONITOR_HIGH);
      read_value(fresh_address, fresh_value);
    end
    check_cfg_reset_during_read(cycles, lane_address(0, LANE_FFE_LENGTH), fresh_address, fresh_value);
    axi_release();
  endtask

  // STIMULUS
  task automatic drive_line(input logic [79:0] word);
    adc0_data = word[15:0];
    adc1_data = word[31:16];
    adc2_data = word[47:32];
    adc3_data = word[63:48];
    adc0_valid = word[64];
    adc1_valid = word[65];
    adc2_valid = word[66];
    adc3_valid = word[67];
    upstream0_symbol = word[69:68];
    upstream1_symbol = word[71:70];
    upstream2_symbol = word[73:72];
    upstream3_symbol = word[75:74];
    traffic_full = &word[67:64];
  endtask

  task automatic drive_idle();
    drive_line(80'h0);
  endtask

  // The accesses of an action must finish before the next action, except
  // for the end, which waits for them. Action 6 also holds the stimulus,
  // with idle words, until its block is written.
  task automatic drive_stimulus();
    logic [79:0] word;
    int action;
    int operand;
    bit ended;
    bit hold;
    ended = 1'b0;
    for (int line = 0; line < stimulus_count && !ended; line++) begin
      word = stimulus_memory[line][79:0];
      stimulus_line = line;
      action = int'(word[79:76]);
      operand = int'(word[15:0]);
      hold = 1'b0;
      drive_line(word);
      if (action != 0) begin
        if (word[67:64] != 4'h0) report_error("an action line carries ADC valid high");
        if (action_busy && action != 5)
          report_error($sformatf("action %0d starts while the action of line %0d is still running", action,
                                 action_line));
        if ((action == 2 || action == 3) && axi_busy)
          report_error($sformatf("reset action %0d starts while an AXI access is still running", action));
        case (action)
          1, 6: begin
            action_busy = 1'b1;
            action_line = line;
            hold = (action == 6);
            fork
              config_action(operand);
            join_none
          end
          2: begin
            core_rst_n = 1'b0;
            fork
              core_reset_action(operand);
            join_none
          end
          3: begin
            fork
              cfg_reset_action(operand);
            join_none
          end
          4: begin
            action_busy = 1'b1;
            action_line = line;
            fork
              taps_action(operand);
            join_none
          end
          5: ended = 1'b1;
          default: report_error($sformatf("unknown action code %0d", action));
        endcase
      end
      @(negedge core_clk);
      if (hold) begin
        drive_idle();
        while (action_busy) @(negedge core_clk);
      end
    end
    if (!ended) report_error("stimulus.hex ends without the end action");
    drive_idle();
  endtask

  task automatic drain();
    int cycles;
    stream_closing = 1'b1;
    cycles = 0;
    while ((action_busy || axi_busy) && cycles < DRAIN_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (action_busy || axi_busy) report_error("the accesses of the last action did not finish");
    repeat (TAIL_CYCLES) @(negedge core_clk);
    if (!stream_complete) begin
      if (segment_index < segment_count)
        report_error($sformatf("expected stream incomplete: segment %0d of %0d, %0d of %0d words seen",
                               segment_index, segment_count, segment_position, segment_length[segment_index]));
      else
        report_error("expected stream incomplete");
    end
    stream_checks_on = 1'b0;
  endtask

  task automatic report_throughput();
    real ratio;
    if (!marker_seen) begin
      report_error("no decoder_marker, so the throughput window never opened");
      return;
    end
    ratio = (window_cycles > 0) ? real'(window_valid_cycles) / real'(window_cycles) : 0.0;
    $display("throughput window: %0d decoder_valid cycles in %0d cycles after the first decoder_marker",
             window_valid_cycles, window_cycles);
    $display("FIGURE symbols_per_pair_per_cycle %0.6f", ratio);
    if (window_cycles < WINDOW_MINIMUM)
      report_error($sformatf("throughput window of %0d cycles is shorter than %0d", window_cycles, WINDOW_MINIMUM));
  endtask

  task automatic run_case();
    load_case();
    if (error_count > 0) return;
    watchdog_limit = 2 * (stimulus_count + TAIL_CYCLES + 40 * (config_count + taps_count) + 2000);
    reset_all();
    stream_checks_on = 1'b1;
    check_startup();
    axi_acquire();
    timed_accesses = 1'b1;
    apply_config_block(0);
    timed_accesses = 1'b0;
    axi_release();
    drive_stimulus();
    drain();
    $display("compared %0d decoder words in %0d of %0d segments and %0d of %0d taps.hex reads", words_compared,
             segment_index, segment_count, taps_compared, taps_count);
    if (taps_compared != taps_count)
      report_error($sformatf("only %0d of the %0d taps.hex entries were read back", taps_compared, taps_count));
    if (test_name == "workload") report_throughput();
  endtask

  // AXI RUN
  task automatic check_reset_values();
    logic [31:0] ffe_mask;
    logic [31:0] echo_enable;
    check_read(TOP_ALIGN_STATUS, 32'h0001_0003, "ALIGN_STATUS in the first search");
    check_read(TOP_CONTROL, 32'h2, "top CONTROL");
    check_read(TOP_MARKER_PERIOD, 32'd1024, "MARKER_PERIOD");
    check_read(TOP_MISSED_LIMIT, 32'd3, "MISSED_LIMIT");
    check_read(TOP_LEADS, 32'h0, "LEADS");
    check_read(TOP_FIFO_EVENTS, 32'h0, "FIFO_EVENTS");
    ffe_mask = (32'h1 << ffe_taps) - 1;
    for (int lane = 0; lane < 4; lane++) begin
      check_read(lane_address(lane, LANE_CONTROL), 32'h8880, $sformatf("lane %0d CONTROL", lane));
      check_read(lane_address(lane, LANE_FFE_ENABLE), ffe_mask, $sformatf("lane %0d FFE_ENABLE", lane));
      check_read(lane_address(lane, LANE_DFE_ENABLE), 32'hF, $sformatf("lane %0d DFE_ENABLE", lane));
      check_read(lane_address(lane, LANE_ERASE_THRESHOLD), 32'd32, $sformatf("lane %0d ERASE_THRESHOLD", lane));
      check_read(lane_address(lane, LANE_MONITOR_WINDOW), 32'd8, $sformatf("lane %0d MONITOR_WINDOW", lane));
      check_read(lane_address(lane, LANE_MONITOR_LOW), 32'h0, $sformatf("lane %0d MONITOR_LOW", lane));
      check_read(lane_address(lane, LANE_MONITOR_HIGH), 32'hFF_FFFF, $sformatf("lane %0d MONITOR_HIGH", lane));
      check_read(lane_address(lane, LANE_STATUS), 32'h0, $sformatf("lane %0d STATUS", lane));
      check_read(lane_address(lane, LANE_MONITOR_SUM), 32'h0, $sformatf("lane %0d MONITOR_SUM", lane));
      check_read(lane_address(lane, 'h0B), 32'h0, $sformatf("lane %0d unlisted word 0x0B", lane));
      check_read(lane_address(lane, 'h7F), 32'h0, $sformatf("lane %0d unlisted word 0x7F", lane));
      for (int tap = 0; tap < 24; tap++)
        check_read(lane_address(lane, LANE_FFE_TAP + tap), 32'h0, $sformatf("lane %0d FFE_TAP[%0d]", lane, tap));
      for (int tap = 0; tap < 4; tap++)
        check_read(lane_address(lane, LANE_DFE_TAP + tap), 32'h0, $sformatf("lane %0d DFE_TAP[%0d]", lane, tap + 1));
    end
    // The base revision has no echo canceller. Its enables read zero, and all
    // ones in the final revision.
    read_value(lane_address(0, LANE_ECHO_ENABLE), echo_enable);
    echo_present = (echo_enable == 32'hFF_FFFF);
    if (echo_enable != 32'h0 && !echo_present)
      report_error($sformatf("lane 0 ECHO_ENABLE reads %08h after reset", echo_enable));
    for (int lane = 0; lane < 4; lane++) begin
      check_read(lane_address(lane, LANE_ECHO_ENABLE), echo_enable, $sformatf("lane %0d ECHO_ENABLE", lane));
      check_read(lane_address(lane, LANE_ECHO_TAP), 32'h0, $sformatf("lane %0d ECHO_TAP[0]", lane));
      check_read(lane_address(lane, LANE_ECHO_TAP + 23), 32'h0, $sformatf("lane %0d ECHO_TAP[23]", lane));
    end

    check_read(crosstalk_address(CROSSTALK_CONTROL), 32'h80, "crosstalk CONTROL");
    check_read(crosstalk_address(CROSSTALK_FILTER_ENABLE), 32'hFFF, "FILTER_ENABLE");
    for (int filter = 0; filter < 12; filter++) begin
      check_read(crosstalk_address(CROSSTALK_OFFSET + filter), 32'd3, $sformatf("OFFSET[%0d]", filter));
      for (int tap = 0; tap < 4; tap++)
        check_read(crosstalk_address(CROSSTALK_TAP + 4 * filter + tap), 32'h0,
                   $sformatf("crosstalk TAP[%0d][%0d]", filter, tap));
    end
  endtask

  task automatic check_write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                                  input string name);
    check_write(address, data);
    check_read(address, expected, name);
  endtask

  task automatic check_register_fields();
    logic [31:0] ffe_mask;
    ffe_mask = (32'h1 << ffe_taps) - 1;

    // top
    check_write_read(TOP_ID, 32'h0, ID_VALUE, "ID after a write");
    check_read(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    check_write_read(TOP_MARKER_PERIOD, 32'd100, 32'd512, "MARKER_PERIOD below 512");
    check_write_read(TOP_MARKER_PERIOD, 32'h0000_1234, 32'h0000_1234, "MARKER_PERIOD");
    check_write_read(TOP_MARKER_PERIOD, 32'd1024, 32'd1024, "MARKER_PERIOD");
    check_write_read(TOP_MISSED_LIMIT, 32'h0000_0027, 32'h7, "MISSED_LIMIT");
    check_write_read(TOP_MISSED_LIMIT, 32'h0, 32'h1, "MISSED_LIMIT written with 0");
    check_write_read(TOP_MISSED_LIMIT, 32'd3, 32'd3, "MISSED_LIMIT");
    check_write_read(TOP_CONTROL, 32'h7, 32'h3, "top CONTROL with the restart bit");
    check_write_read(TOP_CONTROL, 32'h2, 32'h2, "top CONTROL");
    check_write_read(TOP_FIFO_EVENTS, 32'hFF, 32'h0, "FIFO_EVENTS after a clear");

    // lanes
    for (int lane = 0; lane < 4; lane++) begin
      check_write_read(lane_address(lane, LANE_CONTROL), 32'hFFFF_FFFF, 32'hFFF1, $sformatf("lane %0d CONTROL", lane));
      check_write_read(lane_address(lane, LANE_CONTROL), 32'h0000_7650, 32'h7650, $sformatf("lane %0d CONTROL", lane));
      check_write_read(lane_address(lane, LANE_FFE_ENABLE), 32'h5555_5555, 32'h5555_5555 & ffe_mask,
                       $sformatf("lane %0d FFE_ENABLE", lane));
      check_write_read(lane_address(lane, LANE_DFE_ENABLE), 32'hFFFF_FFF5, 32'h5, $sformatf("lane %0d DFE_ENABLE", lane));
      check_write_read(lane_address(lane, LANE_ERASE_THRESHOLD), 32'h45, 32'h05,
                       $sformatf("lane %0d ERASE_THRESHOLD above 63", lane));
      check_write_read(lane_address(lane, LANE_ERASE_THRESHOLD), 32'd40, 32'd40,
                       $sformatf("lane %0d ERASE_THRESHOLD", lane));
      check_write_read(lane_address(lane, LANE_MONITOR_WINDOW), 32'h13, 32'h3,
                       $sformatf("lane %0d MONITOR_WINDOW above 15", lane));
      check_write_read(lane_address(lane, LANE_MONITOR_LOW), 32'hFFAB_CDEF, 32'hAB_CDEF,
                       $sformatf("lane %0d MONITOR_LOW", lane));
      check_write_read(lane_address(lane, LANE_MONITOR_HIGH), 32'h0012_3456, 32'h12_3456,
                       $sformatf("lane %0d MONITOR_HIGH", lane));
      check_write_read(lane_address(lane, LANE_STATUS), 32'hF, 32'h0, $sformatf("lane %0d STATUS", lane));
      check_write_read(lane_address(lane, LANE_MONITOR_SUM), 32'h1234, 32'h0, $sformatf("lane %0d MONITOR_SUM", lane));
      check_write_read(lane_address(lane, LANE_FFE_LENGTH), 32'h0, 32'(ffe_taps), $sformatf("lane %0d FFE_LENGTH", lane));
      check_write_read(lane_address(lane, 'h0C), 32'hFFFF_FFFF, 32'h0, $sformatf("lane %0d unlisted word 0x0C", lane));
      check_write_read(lane_address(lane, LANE_FFE_TAP), 32'h0008_0001, 32'hFFF8_0001,
                       $sformatf("lane %0d FFE_TAP[0]", lane));
      check_write_read(lane_address(lane, LANE_FFE_TAP + ffe_taps - 1), 32'hFFF7_FFFF, 32'h0007_FFFF,
                       $sformatf("lane %0d FFE_TAP[%0d]", lane, ffe_taps - 1));
      check_write_read(lane_address(lane, LANE_DFE_TAP), 32'h000F_FFFF, 32'hFFFF_FFFF,
                       $sformatf("lane %0d DFE_TAP[1]", lane));
      check_write_read(lane_address(lane, LANE_DFE_TAP + 3), 32'h0001_2345, 32'h0001_2345,
                       $sformatf("lane %0d DFE_TAP[4]", lane));
      check_write_read(lane_address(lane, LANE_FFE_TAP + ffe_taps), 32'h0001_2345, 32'h0,
                       $sformatf("lane %0d FFE_TAP[%0d] beyond FFE_TAPS", lane, ffe_taps));
      if (echo_present) begin
        check_write_read(lane_address(lane, LANE_ECHO_ENABLE), 32'hFF0A_5A5A, 32'h000A_5A5A,
                         $sformatf("lane %0d ECHO_ENABLE", lane));
        check_write_read(lane_address(lane, LANE_ECHO_TAP + 5), 32'h0008_0001, 32'hFFF8_0001,
                         $sformatf("lane %0d ECHO_TAP[5]", lane));
      end else begin
        check_write_read(lane_address(lane, LANE_ECHO_ENABLE), 32'hFFFF_FFFF, 32'h0,
                         $sformatf("lane %0d ECHO_ENABLE of the base revision", lane));
        check_write_read(lane_address(lane, LANE_ECHO_TAP + 5), 32'h0008_0001, 32'h0,
                         $sformatf("lane %0d ECHO_TAP[5] of the base revision", lane));
      end
    end

    // crosstalk
    check_write_read(crosstalk_address(CROSSTALK_CONTROL), 32'hFFFF_FFFF, 32'hF1, "crosstalk CONTROL");
    check_write_read(crosstalk_address(CROSSTALK_CONTROL), 32'h80, 32'h80, "crosstalk CONTROL");
    check_write_read(crosstalk_address(CROSSTALK_FILTER_ENABLE), 32'hFFFF_F0F0, 32'h0F0, "FILTER_ENABLE");
    check_write_read(crosstalk_address(CROSSTALK_OFFSET + 5), 32'd7, 32'd6, "OFFSET[5] written with 7");
    check_write_read(crosstalk_address(CROSSTALK_OFFSET + 5), 32'd2, 32'd2, "OFFSET[5]");
    check_write_read(crosstalk_address(CROSSTALK_OFFSET + 11), 32'hF, 32'd6, "OFFSET[11] written with 15");
    check_write_read(crosstalk_address(CROSSTALK_TAP + 47), 32'h0008_0000, 32'hFFF8_0000, "crosstalk TAP[11][3]");
    check_write_read(crosstalk_address(CROSSTALK_TAP), 32'h0007_FFFF, 32'h0007_FFFF, "crosstalk TAP[0][0]");
  endtask

  // With align_enable clear nothing pops the FIFOs, so every lane overflows.
  // A restart write has no effect then.
  task automatic check_align_disable();
    logic [31:0] status;
    logic [15:0] searches;
    read_value(TOP_ALIGN_STATUS, status);
    searches = status[31:16];
    check_write(TOP_CONTROL, 32'h0);
    repeat (OVERFLOW_WAIT) @(negedge core_clk);
    check_read(TOP_ALIGN_STATUS, {searches, 16'h0000}, "ALIGN_STATUS with align_enable clear");
    check_read(TOP_FIFO_EVENTS, 32'h0F, "FIFO_EVENTS after overflow");
    for (int lane = 0; lane < 4; lane++)
      check_read(lane_address(lane, LANE_STATUS), 32'h4, $sformatf("lane %0d STATUS after overflow", lane));
    check_write(TOP_CONTROL, 32'h4);
    repeat (40) @(negedge core_clk);
    check_read(TOP_ALIGN_STATUS, {searches, 16'h0000}, "ALIGN_STATUS after a restart with align_enable clear");
    check_read(TOP_CONTROL, 32'h0, "top CONTROL after a restart write");

    check_write(TOP_CONTROL, 32'h2);
    repeat (60) @(negedge core_clk);
    check_read(TOP_ALIGN_STATUS, {searches + 16'h1, 16'h0003}, "ALIGN_STATUS after align_enable is set again");
    check_write_read(TOP_FIFO_EVENTS, 32'h1, 32'h0E, "FIFO_EVENTS after clearing lane 0");
    check_write_read(TOP_FIFO_EVENTS, 32'hFF, 32'h0, "FIFO_EVENTS after clearing");
    for (int lane = 0; lane < 4; lane++)
      check_write_read(lane_address(lane, LANE_STATUS), 32'h4, 32'h0, $sformatf("lane %0d STATUS after clearing", lane));
  endtask

  task automatic check_response_codes();
    logic [1:0] response;
    logic [31:0] data;
    logic [11:0] unmapped [4];
    unmapped[0] = 12'hC00;
    unmapped[1] = 12'hD04;
    unmapped[2] = 12'hE10;
    unmapped[3] = 12'hFFC;

    // partial strobes
    check_write(lane_address(1, LANE_MONITOR_HIGH), 32'h00AA_AAAA);
    axi_write(lane_address(1, LANE_MONITOR_HIGH), 32'h0055_5555, 4'b0111, 0, 0, response);
    if (response !== SLVERR) report_error($sformatf("write with strobe 0111 ended with %b, expected SLVERR", response));
    axi_write(lane_address(1, LANE_MONITOR_HIGH), 32'h0055_5555, 4'b0000, 1, 0, response);
    if (response !== SLVERR) report_error($sformatf("write with strobe 0000 ended with %b, expected SLVERR", response));
    check_read(lane_address(1, LANE_MONITOR_HIGH), 32'h00AA_AAAA, "lane 1 MONITOR_HIGH after partial writes");
    axi_write(TOP_MARKER_PERIOD, 32'd2048, 4'b1000, 2, 0, response);
    if (response !== SLVERR) report_error($sformatf("write with strobe 1000 ended with %b, expected SLVERR", response));
    check_read(TOP_MARKER_PERIOD, 32'd1024, "MARKER_PERIOD after a partial write");
    axi_write(TOP_RESET_STATUS, 32'h1, 4'b0001, 0, 0, response);
    if (response !== SLVERR) report_error($sformatf("write with strobe 0001 ended with %b, expected SLVERR", response));

    // unmapped windows
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], i, response, data);
      if (response !== DECERR || data !== 32'h0)
        report_error($sformatf("read of unmapped %03h returned %08h with %b, expected 0 DECERR", unmapped[i], data,
                               response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, i, response);
      if (response !== DECERR)
        report_error($sformatf("write to unmapped %03h ended with %b, expected DECERR", unmapped[i], response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'b0110, 0, 0, response);
      if (response !== DECERR)
        report_error($sformatf("partial write to unmapped %03h ended with %b, expected DECERR", unmapped[i], response));
    end
    check_read(TOP_ID, ID_VALUE, "ID after unmapped accesses");
  endtask

  task automatic check_write_orders();
    logic [1:0] response;
    logic [11:0] address;
    address = lane_address(2, LANE_MONITOR_LOW);
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 6; delay += 5) begin
        axi_write(address, 32'h0011_1111 * (order + 1) + delay, 4'hF, order, delay, response);
        if (response !== OKAY) report_error($sformatf("write in order %0d ended with %b", order, response));
        check_read(address, 32'h0011_1111 * (order + 1) + delay, $sformatf("lane 2 MONITOR_LOW after order %0d", order));
      end
    end
  endtask

  // Read and complete write wait in the same cycle: the read goes first and
  // returns the old value.
  task automatic check_read_before_write(input logic [11:0] address, input logic [31:0] old_value,
                                         input logic [31:0] new_value, input string name);
    int read_cycle;
    int address_cycle;
    int data_cycle;
    int waited_read;
    int waited_address;
    int waited_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [31:0] read_data;
    check_write(address, old_value);
    fork
      begin
        send_read_address(address, read_cycle, waited_read);
        take_read_response(0, read_response, read_data);
      end
      begin
        fork
          send_write_address(address, address_cycle, waited_address);
          send_write_data(new_value, 4'hF, data_cycle, waited_data);
        join
        take_write_response(0, write_response);
      end
    join
    if (read_cycle >= address_cycle || read_cycle >= data_cycle)
      report_error($sformatf("%s: write accepted at cfg cycles %0d and %0d, read at %0d, the read must go first", name,
                             address_cycle, data_cycle, read_cycle));
    if (read_response !== OKAY || read_data !== old_value)
      report_error($sformatf("%s: read beside a write returned %08h with %b, expected %08h OKAY", name, read_data,
                             read_response, old_value));
    if (write_response !== OKAY)
      report_error($sformatf("%s: write beside a read ended with %b", name, write_response));
    check_read(address, new_value, $sformatf("%s after the write", name));
  endtask

  // An access issued at the end of the allowance after a core reset must be
  // accepted as fast as one on an idle bus.
  task automatic check_first_access_after_core_reset(input int cycles, input bit write_access);
    int accept_cycle;
    int waited;
    int data_cycle;
    int data_waited;
    logic [1:0] response;
    logic [31:0] data;
    core_reset_pulse(cycles);
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    if (write_access) begin
      fork
        send_write_address(lane_address(1, LANE_MONITOR_LOW), accept_cycle, waited);
        send_write_data(32'h0000_0042, 4'hF, data_cycle, data_waited);
      join
      take_write_response(0, response);
      if (waited > idle_write_wait || response !== OKAY)
        report_error($sformatf("write after a %0d-cycle core reset waited %0d cfg cycles (%0d when idle) and ended with %b",
                               cycles, waited, idle_write_wait, response));
      check_read(lane_address(1, LANE_MONITOR_LOW), 32'h42, "MONITOR_LOW written just after a core reset");
    end else begin
      send_read_address(lane_address(3, LANE_MONITOR_HIGH), accept_cycle, waited);
      take_read_response(0, response, data);
      if (waited > idle_read_wait || response !== OKAY || data !== 32'hFF_FFFF)
        report_error($sformatf("read after a %0d-cycle core reset waited %0d cfg cycles (%0d when idle) and returned %08h with %b",
                               cycles, waited, idle_read_wait, data, response));
    end
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after a core reset");
    check_write(TOP_RESET_STATUS, 32'h1);
  endtask

  task automatic check_core_reset_accesses();
    int accept_cycle;
    int waited;
    int data_cycle;
    int data_waited;
    int pulse_start;
    int accept_core;
    logic [1:0] response;
    logic [31:0] data;

    // access held off by a long core reset
    check_write(TOP_MARKER_PERIOD, 32'd2048);
    fork
      core_reset_pulse(12);
      begin
        repeat (4) @(negedge core_clk);
        axi_read(TOP_MARKER_PERIOD, 0, response, data);
      end
    join
    if (response !== OKAY || data !== 32'd1024)
      report_error($sformatf("read waiting through a core reset returned %08h with %b, expected 00000400 OKAY", data,
                             response));
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after a core reset");
    check_write(TOP_RESET_STATUS, 32'h1);

    // RESET_STATUS asked for during a core reset, answered in it or after it
    pulse_start = core_cycle;
    fork
      core_reset_pulse(16);
      begin
        repeat (6) @(negedge core_clk);
        send_read_address(TOP_RESET_STATUS, accept_cycle, waited);
        accept_core = core_cycle;
        take_read_response(0, response, data);
      end
    join
    if (response !== OKAY || (data !== 32'h1 && data !== 32'h3) ||
        (accept_core <= pulse_start + 16 && data !== 32'h3) || (accept_core >= pulse_start + 20 && data !== 32'h1))
      report_error($sformatf("RESET_STATUS read during a core reset, accepted %0d core cycles after the pulse started, returned %08h with %b",
                             accept_core - pulse_start, data, response));
    else
      $display("NOTE RESET_STATUS read during a 16-cycle core reset was accepted after %0d core cycles and returned %08h",
               accept_core - pulse_start, data);
    check_write(TOP_RESET_STATUS, 32'h1);

    // read in the core cut by a one-cycle pulse
    check_write(lane_address(0, LANE_MONITOR_HIGH), 32'h00AB_CDEF);
    send_read_address(lane_address(0, LANE_MONITOR_HIGH), accept_cycle, waited);
    @(negedge core_clk);
    core_reset_pulse(1);
    take_read_response(0, response, data);
    if (response !== SLVERR || data !== 32'h0)
      report_error($sformatf("read cut by a one-cycle core reset returned %08h with %b, expected 0 SLVERR", data,
                             response));
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    check_read(lane_address(0, LANE_MONITOR_HIGH), 32'hFF_FFFF, "lane 0 MONITOR_HIGH after a core reset");

    // write in the core cut by a one-cycle pulse
    fork
      send_write_address(lane_address(0, LANE_MONITOR_LOW), accept_cycle, waited);
      send_write_data(32'h0013_5790, 4'hF, data_cycle, data_waited);
    join
    @(negedge core_clk);
    core_reset_pulse(1);
    take_write_response(0, response);
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    if (response !== SLVERR)
      report_error($sformatf("write cut by a one-cycle core reset ended with %b, expected SLVERR", response));
    check_read(lane_address(0, LANE_MONITOR_LOW), 32'h0, "MONITOR_LOW after a write cut by a core reset");
    check_write(TOP_RESET_STATUS, 32'h1);

    // first accesses after the allowance
    check_first_access_after_core_reset(1, 1'b0);
    check_first_access_after_core_reset(2, 1'b1);
    check_first_access_after_core_reset(5, 1'b0);
    check_first_access_after_core_reset(20, 1'b1);
  endtask

  task automatic check_cfg_reset_accesses();
    logic [1:0] response;
    logic [31:0] data;
    int accept_cycle;
    int waited;
    int data_cycle;
    int data_waited;

    // configuration survives
    check_write(TOP_MARKER_PERIOD, 32'd1536);
    check_write(lane_address(0, LANE_MONITOR_LOW), 32'h005A_5A5A);
    check_write(lane_address(3, LANE_CONTROL), 32'h0000_4321);

    // outstanding reads
    check_cfg_reset_during_read(1, lane_address(0, LANE_FFE_LENGTH), lane_address(0, LANE_MONITOR_LOW), 32'h5A_5A5A);
    check_cfg_reset_during_read(3, lane_address(3, LANE_CONTROL), lane_address(0, LANE_MONITOR_LOW), 32'h5A_5A5A);
    check_cfg_reset_during_read(2, TOP_MARKER_PERIOD, lane_address(3, LANE_CONTROL), 32'h4321);
    check_cfg_reset_during_read(1, crosstalk_address(CROSSTALK_FILTER_ENABLE), TOP_MARKER_PERIOD, 32'd1536);

    // outstanding write
    fork
      send_write_address(lane_address(2, LANE_MONITOR_HIGH), accept_cycle, waited);
      send_write_data(32'h0002_4680, 4'hF, data_cycle, data_waited);
    join
    cfg_reset_pulse(1);
    skip_cfg_cycles(1);
    axi_read(lane_address(2, LANE_MONITOR_HIGH), 0, response, data);
    if (response !== OKAY || (data !== 32'hFF_FFFF && data !== 32'h02_4680))
      report_error($sformatf("read after a write cut by a cfg reset returned %08h with %b", data, response));

    // idle reset
    cfg_reset_pulse(2);
    skip_cfg_cycles(1);
    check_read(TOP_ID, ID_VALUE, "ID just after a cfg reset");
    check_read(TOP_RESET_STATUS, 32'h1, "RESET_STATUS after a cfg reset");
    check_write(TOP_RESET_STATUS, 32'h1);

    check_read(TOP_MARKER_PERIOD, 32'd1536, "MARKER_PERIOD after cfg resets");
    check_read(lane_address(0, LANE_MONITOR_LOW), 32'h5A_5A5A, "lane 0 MONITOR_LOW after cfg resets");
    check_read(lane_address(3, LANE_CONTROL), 32'h4321, "lane 3 CONTROL after cfg resets");
  endtask

  task automatic run_axi();
    watchdog_limit = AXI_RUN_CYCLES;
    segment_count = 0;
    reset_all();
    stream_checks_on = 1'b1;
    check_startup();
    axi_acquire();
    measure_idle_write();
    check_reset_values();
    check_align_disable();
    check_register_fields();
    check_response_codes();
    check_write_orders();
    check_read_before_write(lane_address(1, LANE_MONITOR_LOW), 32'h0033_3333, 32'h0044_4444, "lane 1 MONITOR_LOW");
    check_read_before_write(TOP_MARKER_PERIOD, 32'd1024, 32'd2048, "MARKER_PERIOD");
    check_read_before_write(crosstalk_address(CROSSTALK_TAP + 9), 32'h0000_0123, 32'hFFFF_FEDC, "crosstalk TAP[2][1]");
    check_core_reset_accesses();
    check_cfg_reset_accesses();
    axi_release();
    repeat (16) @(negedge core_clk);
    stream_checks_on = 1'b0;
  endtask

  // MAIN
  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
    error_count = 0;
    finished = 1'b0;
    watchdog_limit = 200000;
    stimulus_line = -1;
    ffe_taps = 0;
    echo_present = 1'b0;
    axi_busy = 1'b0;
    action_busy = 1'b0;
    action_line = -1;
    random_state = 16'hACE1;
    write_order = 0;
    last_address_wait = 0;
    idle_read_wait = 0;
    idle_write_wait = 0;
    core_reset_history = '1;
    cfg_reset_history = '1;
    axi_checks_on = 1'b0;
    axi_state = AXI_IDLE;
    write_response_held = 1'b0;
    read_response_held = 1'b0;
    address_write_seen = 1'b0;
    data_write_seen = 1'b0;
    address_read_seen = 1'b0;
    held_bresp = 2'b00;
    held_rresp = 2'b00;
    held_rdata = 32'h0;
    segment_count = 0;
    segment_index = 0;
    segment_position = 0;
    fall_due = 1'b0;
    stream_checks_on = 1'b0;
    stream_closing = 1'b0;
    stream_complete = 1'b0;
    mismatch_count = 0;
    words_compared = 0;
    taps_compared = 0;
    idle_output_count = 0;
    last_cut_cycle = -1;
    traffic_full = 1'b0;
    marker_seen = 1'b0;
    window_closed = 1'b0;
    window_cycles = 0;
    window_valid_cycles = 0;
    stimulus_count = 0;
    config_count = 0;
    expected_count = 0;
    taps_count = 0;
    marker_period = 0;
    case_ffe_taps = 0;
    timed_accesses = 1'b0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    drive_idle();
    master_idle();
    s_axi_awaddr = 12'h0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_araddr = 12'h0;
    scan_en = 1'b0;
    scan_in = 22'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";

    @(negedge core_clk);
    $display("run %s, core period %0.6f ns", test_name, period_ns);
    if (test_name == "") report_error("no +test=NAME given");
    else if (test_name == "axi") run_axi();
    else run_case();
    finish_run();
  end

endmodule
