module alignment_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 8;     // reset-release allowance of the specification
  localparam int IDLE_WORDS = 64;        // invalid words ahead of the stream
  localparam int SETTLE_WORDS = 400;     // stream words ahead of the marker that places the restart
  localparam int AXI_TIMEOUT = 200;      // cfg cycles
  localparam int ERROR_LIMIT = 400;      // error lines printed in a run
  localparam int CASE_ERROR_LIMIT = 8;   // and in one case
  localparam int SEARCH_CYCLES = 320;    // a search beyond one marker period and its 240-cycle window
  localparam int CHECKED_TAIL = 16;      // words checked after the first decoder_marker
  localparam int NEAR_READ = 48;         // widest gap between two reads that brackets a flush
  localparam int SAME_SEARCH = 200;      // flushes of these cases lie at least 240 cycles apart
  localparam int REFERENCE_GAP = 200;    // a flush lies at least this far after its reference
  localparam int FLUSH_TARGET = 6;
  localparam int FLUSH_MINIMUM = 4;      // flush reads without which a case cannot decide
  localparam int CASE_CYCLES = 60000;    // watchdog allowance of one case
  localparam int SEARCH_WINDOW = 240;

  // FIRST WORDS SEEN BY A NEW SEARCH
  // In ADC words after the eighth symbol of the first recorded marker of a
  // discarded search, and after that of the missed marker on the lane whose
  // lead is 0.
  localparam int FIRST_AFTER_DISCARD = 261;
  localparam int FIRST_AFTER_MISSED = 24;
  localparam int BOUNDARY_PERIOD = 1024;
  localparam int CAPTURED_WORDS = 16;    // aligned words checked after a boundary case's search

  // TOP REGISTERS
  localparam logic [11:0] TOP_CONTROL = 12'h010;
  localparam logic [11:0] TOP_MARKER_PERIOD = 12'h014;
  localparam logic [11:0] TOP_MISSED_LIMIT = 12'h018;
  localparam logic [11:0] TOP_ALIGN_STATUS = 12'h01C;
  localparam logic [11:0] TOP_LEADS = 12'h020;

  // LANE REGISTER (byte offset in the lane window)
  localparam int LANE_FFE_TAP = 'h080;

  // Coefficient 1.0 has 10 fractional bits in accumulator bits 19:8, so a
  // sample of 4 counts per level unit comes out at 32 per level unit.
  localparam logic [31:0] UNITY_TAP = 32'h0004_0000;

  // SEARCH STATES
  localparam int STATE_IDLE = 0;
  localparam int STATE_FLUSH = 1;
  localparam int STATE_FILL = 2;
  localparam int STATE_SEARCH = 3;
  localparam int STATE_HOLD = 4;
  localparam int STATE_ALIGNED = 5;

  // CASE KINDS
  localparam int KIND_RESTART = 0;       // restart, then alignment with the expected leads
  localparam int KIND_DISCARDS = 1;      // every search discarded, flush reads aimed from the markers sent
  localparam int KIND_MISSED = 2;        // markers left out while aligned, flush reads aimed from decoder_marker
  localparam int KIND_AFTER_DISCARD = 3;  // added markers at the first word seen after a discard
  localparam int KIND_AFTER_MISSED = 4;   // added markers at the first word seen after a missed marker

  typedef struct {
    string name;
    int kind;
    int period;
    int skew [4];
    int restart_offset;   // core cycles after the earliest marker has passed its ADC port
    int searches;         // searches from the restart to alignment, or 0 for up to three
    int placed;           // boundary cases: added markers start this many words after the first word seen
  } case_t;

  typedef struct {
    int pair;
    int first;            // ADC word of the first symbol
  } added_marker_t;

  // DUT PORTS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [15:0] adc_data [4];
  logic [3:0] adc_valid;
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
  logic [21:0] scan_out;

  chautauqua dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .adc0_data        (adc_data[0]),
    .adc0_valid       (adc_valid[0]),
    .adc1_data        (adc_data[1]),
    .adc1_valid       (adc_valid[1]),
    .adc2_data        (adc_data[2]),
    .adc2_valid       (adc_valid[2]),
    .adc3_data        (adc_data[3]),
    .adc3_valid       (adc_valid[3]),
    .upstream0_symbol (2'b00),
    .upstream1_symbol (2'b00),
    .upstream2_symbol (2'b00),
    .upstream3_symbol (2'b00),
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
    .scan_en          (1'b0),
    .scan_in          (22'h0),
    .scan_out         (scan_out)
  );

  // RUN STATE
  real period_ns;
  int core_cycle;        // number of the last core_clk rising edge
  int error_count;
  int case_errors;
  int total_flush_reads;
  int restart_cycle;
  int watchdog_limit;
  string case_name;
  case_t cases [$];

  // STIMULUS STATE
  int marker_period;
  int skew [4];
  int marker_gap;        // when above zero, every marker_gap-th period carries no marker
  added_marker_t added_markers [$];
  bit stream_on;
  int stream_word;       // next word to drive
  int stream_origin;     // core cycle whose rising edge registers word 0

  // DECODER MONITOR STATE
  localparam int BUFFER_DEPTH = 8192;
  bit monitor_on;
  bit falls_allowed;     // decoder_valid may fall after an expected marker that was not sent
  bit segment_open;
  bit index_known;
  int segment_words;
  int segment_index;     // symbol index of the last word once known
  int segments_started;
  int checked_words;
  int markers_seen;
  int last_marker_cycle;
  logic [20:0] word_buffer [BUFFER_DEPTH];
  int capture_segment;   // when above zero, this segment's first words are kept unchecked
  int captured_words;
  logic [20:0] captured [CAPTURED_WORDS];

  // BOUNDARY STATE
  int boundary_shift;    // moves both first words seen and the markers placed at them
  int recorded_end [4];  // ADC word of the eighth symbol that the search records

  // ALIGN_STATUS CHECK STATE
  bit status_seen;
  int last_status_cycle;
  int last_state;
  int last_count;
  int flush_reads;
  int flush_reads_after_aligned;
  int status_reads;

  // FLUSH AIMING STATE
  bit bracket_valid;
  int bracket_low;
  int bracket_high;
  int read_span;         // longest read seen, from the arvalid edge to the response
  int cfg_parity;        // core_cycle parity of the cfg_clk rising edges

  // CLOCKS
  // The cycle count moves before the rising edge, so every process woken by
  // the edge sees the number of that edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    core_cycle = 0;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b0;
      #(period_ns / 2.0);
      core_cycle++;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
    end
  end

  // REPORTING
  function automatic void report_error(input string message);
    error_count++;
    case_errors++;
    if (case_errors <= CASE_ERROR_LIMIT && error_count <= ERROR_LIMIT)
      $display("ERROR %s, core cycle %0d: %s", case_name, core_cycle, message);
  endfunction

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle == watchdog_limit) begin
      report_error($sformatf("watchdog expired after %0d core cycles", core_cycle));
      $error("ALIGNMENT FAIL");
      $finish;
    end
  end

  // SENT SYMBOLS
  // Data codes come from a hash of pair and index. A 0 is never followed by
  // a 15, so no run of data can complete a marker.
  function automatic int floor_divide(input int value, input int divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic logic [3:0] hash_code(input int pair, input int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E37_79B1 ^ 32'(pair + 1) * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[19:16];
  endfunction

  function automatic bit marker_sent(input int period_number);
    int phase;
    if (marker_gap <= 0) return 1'b1;
    phase = period_number - marker_gap * floor_divide(period_number, marker_gap);
    return phase != marker_gap - 1;
  endfunction

  function automatic int marker_position(input int index);
    return index - marker_period * floor_divide(index, marker_period);
  endfunction

  // position in a periodic or added marker, or -1
  function automatic int marker_offset(input int pair, input int index);
    int word;
    if (marker_sent(floor_divide(index, marker_period)) && marker_position(index) < 8) return marker_position(index);
    word = index + skew[pair];
    foreach (added_markers[i])
      if (added_markers[i].pair == pair && word >= added_markers[i].first && word < added_markers[i].first + 8)
        return word - added_markers[i].first;
    return -1;
  endfunction

  function automatic logic [3:0] sent_code(input int pair, input int index);
    logic [3:0] code;
    int offset;
    offset = marker_offset(pair, index);
    if (offset >= 0) return (offset % 2 == 0) ? 4'd0 : 4'd15;
    code = hash_code(pair, index);
    if (code == 4'd15 && marker_offset(pair, index - 1) < 0 && hash_code(pair, index - 1) == 4'd0) code = 4'd14;
    return code;
  endfunction

  // ADC time of the eighth marker symbol of a period on one pair
  function automatic int marker_cycle(input int pair, input int period_number);
    return stream_origin + period_number * marker_period + 7 + skew[pair];
  endfunction

  // STIMULUS
  // Both samples of a word are four times the level 2c - 15 of the sent
  // code c, so one FFE tap at 1.0 passes the code to the slicer.
  always @(negedge core_clk) begin
    logic [7:0] sample;
    for (int pair = 0; pair < 4; pair++) begin
      if (stream_on) begin
        sample = 8'(8 * int'(sent_code(pair, stream_word - skew[pair])) - 60);
        adc_data[pair] <= {sample, sample};
        adc_valid[pair] <= 1'b1;
      end else begin
        adc_data[pair] <= 16'h0;
        adc_valid[pair] <= 1'b0;
      end
    end
    if (stream_on) begin
      stream_origin = core_cycle + 1 - stream_word;
      stream_word++;
    end
  end

  // DECODER MONITOR
  // A segment's words are kept until its first decoder_marker places them
  // among the sent symbols. Its first word must follow the accepted marker.
  function automatic bit expected_marker(input int index);
    return marker_position(index) == 7 && marker_sent(floor_divide(index, marker_period));
  endfunction

  function automatic void check_word(input logic [20:0] word, input int index, input int position);
    logic [15:0] expected_symbols;
    for (int pair = 0; pair < 4; pair++) expected_symbols[4 * pair +: 4] = sent_code(pair, index);
    checked_words++;
    if (word[15:0] !== expected_symbols || word[19:16] !== 4'h0 || word[20] !== expected_marker(index))
      report_error($sformatf("segment %0d word %0d (symbol %0d): symbols %04h erasures %h marker %b, expected %04h 0 %b",
                             segments_started, position, index, word[15:0], word[19:16], word[20],
                             expected_symbols, expected_marker(index)));
  endfunction

  function automatic void place_segment();
    int first_index;
    int candidate;
    int matching;
    int best;
    logic [20:0] word;
    bit match;

    // the period whose symbols match most of the words kept
    best = 0;
    first_index = 0;
    for (int period_number = floor_divide(core_cycle - stream_origin, marker_period) - 3;
         period_number <= floor_divide(core_cycle - stream_origin, marker_period) + 1; period_number++) begin
      candidate = period_number * marker_period + 7 - (segment_words - 1);
      matching = 0;
      for (int position = 0; position < segment_words; position++) begin
        word = word_buffer[position];
        match = 1'b1;
        for (int pair = 0; pair < 4; pair++)
          if (word[4 * pair +: 4] !== sent_code(pair, candidate + position)) match = 1'b0;
        if (match) matching++;
      end
      if (matching > best) begin
        best = matching;
        first_index = candidate;
      end
    end
    if (2 * best <= segment_words) begin
      report_error($sformatf("segment %0d: at most %0d of the %0d words up to its first decoder_marker match a period of the sent symbols",
                             segments_started, best, segment_words));
      return;
    end

    if (marker_position(first_index) != 8)
      report_error($sformatf("segment %0d starts at symbol %0d, %0d after a marker's first symbol, not 8",
                             segments_started, first_index, marker_position(first_index)));
    for (int position = 0; position < segment_words; position++)
      check_word(word_buffer[position], first_index + position, position);
    segment_index = first_index + segment_words - 1;
    index_known = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    logic [20:0] word;
    if (monitor_on) begin
      word = {decoder_marker, decoder_erasures, decoder_symbols};
      if ($isunknown(decoder_valid)) begin
        report_error("decoder_valid unknown");
      end else if (!decoder_valid) begin
        if (word !== 21'h0) report_error($sformatf("decoder outputs %06h with decoder_valid low", word));
        if (segment_open && capture_segment > 0 && segments_started >= capture_segment) begin
          segment_open = 1'b0;
        end else if (segment_open) begin
          if (!falls_allowed)
            report_error($sformatf("decoder_valid fell after %0d words of segment %0d", segment_words, segments_started));
          else if (!index_known || marker_position(segment_index) != 7 ||
                   marker_sent(floor_divide(segment_index, marker_period)))
            report_error($sformatf("decoder_valid fell after segment %0d word %0d, which is not the eighth symbol of a marker left out",
                                   segments_started, segment_words - 1));
          segment_open = 1'b0;
        end
      end else begin
        if (!segment_open) begin
          segment_open = 1'b1;
          index_known = 1'b0;
          segment_words = 0;
          segments_started++;
        end
        if (decoder_marker === 1'b1) begin
          markers_seen++;
          last_marker_cycle = core_cycle;
        end
        if (capture_segment > 0 && segments_started >= capture_segment) begin
          if (segments_started == capture_segment && segment_words < CAPTURED_WORDS) begin
            captured[segment_words] = word;
            captured_words = segment_words + 1;
          end
          segment_words++;
        end else if (index_known) begin
          segment_index++;
          check_word(word, segment_index, segment_words);
          segment_words++;
        end else if (segment_words >= BUFFER_DEPTH) begin
          report_error($sformatf("segment %0d: no decoder_marker in %0d words", segments_started, segment_words));
          segment_open = 1'b0;
        end else begin
          word_buffer[segment_words] = word;
          segment_words++;
          if (decoder_marker === 1'b1) place_segment();
        end
      end
    end
  end

  // AXI MASTER
  // Tasks start and end just after a core_clk falling edge, so inputs never
  // change near a cfg_clk rising edge.
  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_araddr = 12'h0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) report_error($sformatf("write of %08h to %03h timed out", data, address));
    else if (s_axi_bresp !== 2'b00) report_error($sformatf("write of %08h to %03h ended with response %b", data, address, s_axi_bresp));
  endtask

  // The start is the cfg_clk edge that first sees arvalid.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int start);
    int waited;
    logic [1:0] response;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    start = -1;
    do begin
      @(posedge cfg_clk);
      if (start < 0) start = core_cycle;
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge core_clk);
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      report_error($sformatf("read of %03h timed out", address));
      data = 'x;
    end else if (response !== 2'b00) begin
      report_error($sformatf("read of %03h ended with response %b", address, response));
    end
    if (core_cycle - start > read_span) read_span = core_cycle - start;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input int cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  // ALIGN_STATUS CHECKS
  // Within one count of searches the state only moves forward, a read in the
  // flush cycle already counts its search, and the missed count is zero
  // outside the aligned state.
  function automatic void check_status(input logic [31:0] value, input int start);
    int state;
    int missed;
    int count;
    state = int'(value[2:0]);
    missed = int'(value[7:4]);
    count = int'(value[31:16]);
    status_reads++;
    if ($isunknown(value)) begin
      report_error("ALIGN_STATUS unknown");
      return;
    end
    if (state > STATE_ALIGNED) report_error($sformatf("ALIGN_STATUS %08h: state %0d", value, state));
    if (value[3] !== (state == STATE_ALIGNED)) report_error($sformatf("ALIGN_STATUS %08h: aligned bit against state %0d", value, state));
    if (value[15:8] !== 8'h0) report_error($sformatf("ALIGN_STATUS %08h: unused bits set", value));
    if (state != STATE_ALIGNED && missed != 0)
      report_error($sformatf("ALIGN_STATUS %08h: missed count %0d in state %0d", value, missed, state));
    if (state != STATE_IDLE && count == 0) report_error($sformatf("ALIGN_STATUS %08h: a search runs but none is counted", value));

    if (state == STATE_FLUSH) begin
      flush_reads++;
      if (status_seen && last_state == STATE_ALIGNED) flush_reads_after_aligned++;
      $display("NOTE %s: ALIGN_STATUS %08h in a flush cycle (read at core cycle %0d, previous read %08h state %0d)",
               case_name, value, start, {16'(last_count), 16'(last_state)}, last_state);
    end

    // a saturated count no longer tells searches apart
    if (status_seen && count != 16'hFFFF) begin
      if (count < last_count)
        report_error($sformatf("ALIGN_STATUS %08h: searches started fell from %0d", value, last_count));
      else if (count == last_count && state < last_state)
        report_error($sformatf("ALIGN_STATUS %08h: state %0d after state %0d within search %0d", value, state,
                               last_state, count));
      if (state == STATE_FLUSH && last_state >= STATE_SEARCH && start - last_status_cycle < SAME_SEARCH &&
          count != last_count + 1)
        report_error($sformatf("ALIGN_STATUS %08h in a flush cycle: searches started %0d, the search before it %0d",
                               value, count, last_count));
    end
    status_seen = 1'b1;
    last_status_cycle = start;
    last_state = state;
    last_count = count;
  endfunction

  // FLUSH AIMING
  // The offset from a reference cycle to the read start that samples a flush
  // is kept as a bracket. Reads before the flush (hold or aligned) raise its
  // low end, reads after it (fill or search) lower its high end. The
  // reference is the earliest pair's marker at its port while searches are
  // discarded, and the last decoder_marker while markers are left out.
  function automatic int reference_before(input int kind, input int cycle);
    int pair;
    if (kind == KIND_DISCARDS) begin
      pair = earliest_pair();
      return marker_cycle(pair, floor_divide(cycle - REFERENCE_GAP - stream_origin - 7 - skew[pair], marker_period));
    end
    return last_marker_cycle;
  endfunction

  function automatic void bracket_read(input int kind, input int start, input int state, input int previous_start,
                                       input int previous_state);
    int offset;
    offset = start - reference_before(kind, start);
    if (!bracket_valid) begin
      if ((previous_state == STATE_HOLD || previous_state == STATE_ALIGNED) && state >= STATE_FLUSH &&
          state <= STATE_SEARCH && start - previous_start <= NEAR_READ) begin
        bracket_valid = 1'b1;
        bracket_low = offset - (start - previous_start) + 1;
        bracket_high = offset;
        if (state == STATE_FLUSH) bracket_low = offset;
      end
      return;
    end
    if (offset < bracket_low - NEAR_READ || offset > bracket_high + NEAR_READ) return;
    if (state == STATE_FLUSH) begin
      bracket_low = offset;
      bracket_high = offset;
    end else if (state == STATE_HOLD || state == STATE_ALIGNED) begin
      if (offset + 1 > bracket_low) bracket_low = offset + 1;
    end else if (state == STATE_FILL || state == STATE_SEARCH) begin
      if (offset - 1 < bracket_high) bracket_high = offset - 1;
    end
    if (bracket_low > bracket_high) begin
      $display("NOTE %s: flush bracket emptied at read offset %0d, starting again", case_name, offset);
      bracket_valid = 1'b0;
    end
  endfunction

  task automatic read_status(input int kind, input bit aim);
    logic [31:0] value;
    int start;
    int previous_start;
    int previous_state;
    previous_start = last_status_cycle;
    previous_state = status_seen ? last_state : -1;
    axi_read(TOP_ALIGN_STATUS, value, start);
    check_status(value, start);
    if (aim) bracket_read(kind, start, int'(value[2:0]), previous_start, previous_state);
  endtask

  // Reads run back to back. Once a bracket is known, one read per reference
  // starts at an offset inside it, on a cfg_clk edge. An odd marker period
  // moves the flush to the other core phase in every other period.
  task automatic hunt_flushes(input int kind, input int reference_limit, input int reference_cycles);
    int target;
    int reference;
    int offset;
    int references;
    int last_reference;
    int deadline;
    references = 0;
    last_reference = reference_before(kind, core_cycle + REFERENCE_GAP);
    deadline = core_cycle + (reference_limit + 2) * reference_cycles;
    while (flush_reads < FLUSH_TARGET && references < reference_limit && core_cycle < deadline) begin
      target = -1;
      if (bracket_valid) begin
        reference = reference_before(kind, core_cycle);
        while (reference + bracket_low <= core_cycle + read_span + 4 && kind == KIND_DISCARDS)
          reference += marker_period;
        if (reference + bracket_low > core_cycle + read_span + 4) begin
          offset = (bracket_low + bracket_high) / 2;
          if ((reference + offset) % 2 != cfg_parity) offset = (offset + 1 <= bracket_high) ? offset + 1 : offset - 1;
          if (offset >= bracket_low && offset <= bracket_high && (reference + offset) % 2 == cfg_parity)
            target = reference + offset;
        end
      end
      if (target >= 0) begin
        while (core_cycle + 2 * read_span + 8 < target) read_status(kind, 1'b1);
        wait_until(target - 1);
        read_status(kind, 1'b1);
      end else begin
        read_status(kind, 1'b1);
      end
      reference = reference_before(kind, core_cycle);
      if (reference != last_reference) begin
        references++;
        last_reference = reference;
      end
    end
  endtask

  // CASE STEPS
  task automatic reset_chip();
    stream_on = 1'b0;
    monitor_on = 1'b0;
    axi_idle();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(RELEASE_CYCLES);
  endtask

  task automatic configure(input int period, input int missed_limit);
    logic [31:0] value;
    int start;
    for (int lane = 0; lane < 4; lane++) axi_write(12'('h200 * (lane + 1) + LANE_FFE_TAP), UNITY_TAP);
    axi_read(12'('h200 + LANE_FFE_TAP), value, start);
    if (value !== UNITY_TAP) report_error($sformatf("lane 0 FFE_TAP[0] reads %08h after a write of %08h", value, UNITY_TAP));
    axi_write(TOP_MARKER_PERIOD, 32'(period));
    if (missed_limit > 0) axi_write(TOP_MISSED_LIMIT, 32'(missed_limit));
  endtask

  task automatic start_stream(input int first_word);
    stream_word = first_word;
    stream_origin = core_cycle + 1 - first_word;
    stream_on = 1'b1;
    @(negedge core_clk);
  endtask

  function automatic int earliest_pair();
    int pair;
    pair = 0;
    for (int other = 1; other < 4; other++) if (skew[other] < skew[pair]) pair = other;
    return pair;
  endfunction

  function automatic int expected_leads();
    int latest;
    logic [31:0] leads;
    latest = 0;
    for (int pair = 0; pair < 4; pair++) if (skew[pair] > latest) latest = skew[pair];
    for (int pair = 0; pair < 4; pair++) leads[8 * pair +: 8] = 8'(latest - skew[pair]);
    return leads;
  endfunction

  task automatic begin_case(input case_t test, input int missed_limit, input int gap);
    int first_end;
    case_name = test.name;
    case_errors = 0;
    marker_period = test.period;
    marker_gap = gap;
    foreach (skew[pair]) skew[pair] = test.skew[pair];
    reset_chip();
    status_seen = 1'b0;
    flush_reads = 0;
    flush_reads_after_aligned = 0;
    status_reads = 0;
    bracket_valid = 1'b0;
    configure(test.period, missed_limit);
    wait_cycles(IDLE_WORDS);

    // period 1's earliest marker, or an earlier added one, reaches its port
    // SETTLE_WORDS after the stream starts
    first_end = marker_period + 7 + skew[earliest_pair()];
    foreach (added_markers[i]) if (added_markers[i].first + 7 < first_end) first_end = added_markers[i].first + 7;
    start_stream(first_end - SETTLE_WORDS);
  endtask

  task automatic restart_search(input case_t test, output int count);
    logic [31:0] value;
    int start;
    wait_until(marker_cycle(earliest_pair(), 1) + test.restart_offset);
    restart_cycle = core_cycle;
    axi_write(TOP_CONTROL, 32'h6);
    axi_read(TOP_ALIGN_STATUS, value, start);
    status_seen = 1'b0;
    check_status(value, start);
    count = int'(value[31:16]);
    if (int'(value[2:0]) < STATE_FLUSH || int'(value[2:0]) > STATE_SEARCH)
      report_error($sformatf("ALIGN_STATUS %08h just after the restart", value));

    // the stream of an earlier alignment has ended by now
    segment_open = 1'b0;
    monitor_on = 1'b1;
  endtask

  task automatic end_case();
    stream_on = 1'b0;
    monitor_on = 1'b0;
    added_markers.delete();
    capture_segment = 0;
    captured_words = 0;
    total_flush_reads += flush_reads;
    $display("CASE %s %s: %0d words checked, %0d decoder_marker, %0d ALIGN_STATUS reads, %0d in a flush cycle",
             case_name, (case_errors == 0) ? "pass" : "FAIL", checked_words, markers_seen, status_reads, flush_reads);
  endtask

  // RESTART CASES
  // The restart lands after the earliest marker has passed, so the new
  // search can only start between that marker and the later ones.
  task automatic run_restart(input case_t test);
    int first_count;
    int limit;
    int searches;
    logic [31:0] value;
    int start;

    begin_case(test, 0, 0);
    checked_words = 0;
    markers_seen = 0;
    segments_started = 0;
    falls_allowed = 1'b0;
    restart_search(test, first_count);

    // alignment within the searches allowed
    searches = (test.searches > 0) ? test.searches : 3;
    limit = core_cycle + searches * (marker_period + 240 + SEARCH_CYCLES);
    while (segments_started == 0 && core_cycle < limit) read_status(KIND_RESTART, 1'b0);
    if (segments_started == 0) begin
      report_error($sformatf("decoder_valid did not rise within %0d cycles of the restart", limit - restart_cycle));
    end else begin
      axi_read(TOP_ALIGN_STATUS, value, start);
      check_status(value, start);
      if (int'(value[2:0]) != STATE_ALIGNED)
        report_error($sformatf("ALIGN_STATUS %08h with decoder_valid high", value));
      if (test.searches > 0 && int'(value[31:16]) - first_count + 1 != test.searches)
        report_error($sformatf("%0d searches from the restart to alignment, expected %0d", int'(value[31:16]) - first_count + 1,
                               test.searches));
      if (int'(value[31:16]) - first_count + 1 > 3)
        report_error($sformatf("%0d searches from the restart to alignment, more than two discards",
                               int'(value[31:16]) - first_count + 1));
      axi_read(TOP_LEADS, value, start);
      if (value !== expected_leads())
        report_error($sformatf("LEADS %08h, expected %08h", value, expected_leads()));

      // the stream through its first decoder_marker
      limit = core_cycle + 2 * marker_period + CHECKED_TAIL;
      while (!(index_known && markers_seen > 0 && core_cycle > last_marker_cycle + CHECKED_TAIL) && core_cycle < limit)
        @(negedge core_clk);
      if (!index_known || markers_seen == 0) report_error("no decoder_marker in the aligned stream");
    end
    end_case();
  endtask

  // DISCARDED SEARCHES
  // The pair skews span more than 240 symbols, so every search is discarded
  // and decoder_valid never rises.
  task automatic run_discards(input case_t test);
    int first_count;
    begin_case(test, 0, 0);
    checked_words = 0;
    markers_seen = 0;
    segments_started = 0;
    falls_allowed = 1'b0;
    restart_search(test, first_count);
    hunt_flushes(KIND_DISCARDS, 40, marker_period);
    if (segments_started != 0) report_error("decoder_valid rose although no search can be accepted");
    if (flush_reads < FLUSH_MINIMUM)
      report_error($sformatf("only %0d ALIGN_STATUS reads landed in a flush cycle, %0d needed to decide", flush_reads,
                             FLUSH_MINIMUM));
    end_case();
  endtask

  // MISSED MARKERS
  // Every third period carries no marker and MISSED_LIMIT is 1, so each
  // alignment ends at the marker after its first decoder_marker.
  task automatic run_missed(input case_t test);
    int first_count;
    int limit;
    begin_case(test, 1, 3);
    checked_words = 0;
    markers_seen = 0;
    segments_started = 0;
    falls_allowed = 1'b1;
    restart_search(test, first_count);
    limit = core_cycle + 4 * marker_period;
    while (markers_seen == 0 && core_cycle < limit) read_status(KIND_MISSED, 1'b0);
    if (markers_seen == 0) report_error("no decoder_marker before the first marker left out");
    else hunt_flushes(KIND_MISSED, 20, 3 * marker_period);
    if (flush_reads_after_aligned < FLUSH_MINIMUM)
      report_error($sformatf("only %0d ALIGN_STATUS reads landed in the flush after the aligned state, %0d needed to decide",
                             flush_reads_after_aligned, FLUSH_MINIMUM));
    end_case();
  endtask

  // BOUNDARY CASES
  // The words that a new search sees begin with the entry that its flush
  // keeps. Markers are added on some lanes at the first of those words, or
  // one word earlier so that the flush takes their first code. LEADS and the
  // first aligned words then show which marker each lane recorded.
  function automatic void add_marker(input int pair, input int first);
    added_marker_t marker;
    marker.pair = pair;
    marker.first = first;
    added_markers.push_back(marker);
  endfunction

  // eighth symbol of the first whole marker on a pair from first_word on
  function automatic int marker_end_from(input int pair, input int first_word);
    int period_number;
    int marker_end;
    period_number = floor_divide(first_word - skew[pair] + marker_period - 1, marker_period);
    while (!marker_sent(period_number)) period_number++;
    marker_end = period_number * marker_period + skew[pair] + 7;
    foreach (added_markers[i])
      if (added_markers[i].pair == pair && added_markers[i].first >= first_word && added_markers[i].first + 7 < marker_end)
        marker_end = added_markers[i].first + 7;
    return marker_end;
  endfunction

  function automatic logic [31:0] boundary_leads(input int first_word);
    int earliest;
    int latest;
    logic [31:0] leads;
    for (int pair = 0; pair < 4; pair++) recorded_end[pair] = marker_end_from(pair, first_word);
    earliest = recorded_end[0];
    latest = recorded_end[0];
    for (int pair = 1; pair < 4; pair++) begin
      if (recorded_end[pair] < earliest) earliest = recorded_end[pair];
      if (recorded_end[pair] > latest) latest = recorded_end[pair];
    end
    if (latest - earliest > SEARCH_WINDOW)
      report_error($sformatf("the markers from word %0d span %0d words, so the case has no accepted search", first_word,
                             latest - earliest));
    for (int pair = 0; pair < 4; pair++) leads[8 * pair +: 8] = 8'(latest - recorded_end[pair]);
    return leads;
  endfunction

  // The search that sees the streams from first_word, distance words after
  // the reference, is the searches-th from the restart and is accepted. Each
  // lane's aligned stream starts after the marker that it recorded.
  task automatic check_boundary_search(input case_t test, input int reference, input int distance,
                                       input int first_count, input int searches);
    logic [31:0] leads;
    logic [31:0] value;
    logic [15:0] expected_symbols;
    int first_word;
    int start;
    int limit;
    first_word = reference + distance;
    leads = boundary_leads(first_word);
    limit = core_cycle + 2 * marker_period;
    while (captured_words < CAPTURED_WORDS && !(segments_started == capture_segment && !segment_open) &&
           core_cycle < limit)
      read_status(KIND_RESTART, 1'b0);
    if (captured_words < CAPTURED_WORDS) begin
      if (segments_started < capture_segment)
        report_error($sformatf("decoder_valid did not rise for the search that sees from word %0d", first_word));
      else
        report_error($sformatf("decoder_valid fell after %0d words", captured_words));
      return;
    end

    axi_read(TOP_ALIGN_STATUS, value, start);
    check_status(value, start);
    if (int'(value[2:0]) != STATE_ALIGNED)
      report_error($sformatf("ALIGN_STATUS %08h with decoder_valid high", value));
    if (int'(value[31:16]) - first_count + 1 != searches)
      report_error($sformatf("%0d searches from the restart to alignment, expected %0d", int'(value[31:16]) - first_count + 1,
                             searches));
    axi_read(TOP_LEADS, value, start);
    $display("NOTE %s: LEADS %08h, markers recorded from word %0d ending at words %0d %0d %0d %0d", case_name, value,
             first_word, recorded_end[0], recorded_end[1], recorded_end[2], recorded_end[3]);
    if (value !== leads)
      report_error($sformatf("LEADS %08h, expected %08h if the search sees from word %0d, %0d after word %0d, and the added markers start at word %0d",
                             value, leads, first_word, distance, reference, first_word + test.placed));

    for (int position = 0; position < CAPTURED_WORDS; position++) begin
      for (int pair = 0; pair < 4; pair++)
        expected_symbols[4 * pair +: 4] = sent_code(pair, recorded_end[pair] + 1 + position - skew[pair]);
      checked_words++;
      if (captured[position] !== {5'h0, expected_symbols})
        report_error($sformatf("aligned word %0d: symbols %04h erasures %h marker %b, expected %04h 0 0 after the markers ending at words %0d %0d %0d %0d",
                               position, captured[position][15:0], captured[position][19:16], captured[position][20],
                               expected_symbols, recorded_end[0], recorded_end[1], recorded_end[2], recorded_end[3]));
    end
  endtask

  // The restart's search records lane 0's added marker first and lane 2's
  // 100 cycles later, and none on lanes 1 and 3 within the window, so it is
  // discarded. Lanes 0, 1 and 2 then get markers at the first word seen.
  task automatic run_discard_boundary(input case_t test);
    int first_end;
    int first_word;
    int first_count;
    first_end = test.period + 7 + test.skew[0] - 300;
    add_marker(0, first_end - 7);
    add_marker(2, first_end + 100 - 7);
    first_word = first_end + FIRST_AFTER_DISCARD + boundary_shift;
    for (int pair = 0; pair < 3; pair++) add_marker(pair, first_word + test.placed);
    begin_case(test, 0, 0);
    checked_words = 0;
    markers_seen = 0;
    segments_started = 0;
    falls_allowed = 1'b0;
    capture_segment = 1;
    restart_search(test, first_count);
    check_boundary_search(test, first_end, FIRST_AFTER_DISCARD + boundary_shift, first_count, 2);
    end_case();
  endtask

  // Period 3 carries no marker and MISSED_LIMIT is 1, so the alignment of
  // period 1 ends at the eighth symbol of period 3 on lane 1, whose lead is
  // 0. Lanes 0 (lead 120) and 1 get markers at the first word seen and later
  // ones, lanes 2 and 3 one in between.
  task automatic run_missed_boundary(input case_t test);
    int missed_end;
    int first_word;
    int first_count;
    int limit;
    logic [31:0] value;
    int start;
    missed_end = 3 * test.period + 7 + test.skew[1];
    first_word = missed_end + FIRST_AFTER_MISSED + boundary_shift;
    add_marker(0, first_word + test.placed);
    add_marker(1, first_word + test.placed);
    add_marker(2, first_word + 40);
    add_marker(3, first_word + 80);
    add_marker(0, first_word + 120);
    add_marker(1, first_word + 160);
    begin_case(test, 1, 4);
    checked_words = 0;
    markers_seen = 0;
    segments_started = 0;
    falls_allowed = 1'b1;
    capture_segment = 2;
    restart_search(test, first_count);

    limit = core_cycle + 2 * marker_period;
    while (markers_seen == 0 && core_cycle < limit) read_status(KIND_MISSED, 1'b0);
    if (markers_seen == 0) report_error("no decoder_marker before the marker left out");
    axi_read(TOP_LEADS, value, start);
    if (value !== expected_leads()) report_error($sformatf("LEADS %08h, expected %08h", value, expected_leads()));
    check_boundary_search(test, missed_end, FIRST_AFTER_MISSED + boundary_shift, first_count, 2);
    end_case();
  endtask

  // CASE LISTS
  function automatic case_t make_case(input string name, input int kind, input int period, input int skew0,
                                      input int skew1, input int skew2, input int skew3, input int restart_offset,
                                      input int searches);
    case_t test;
    test.name = name;
    test.kind = kind;
    test.period = period;
    test.skew[0] = skew0;
    test.skew[1] = skew1;
    test.skew[2] = skew2;
    test.skew[3] = skew3;
    test.restart_offset = restart_offset;
    test.searches = searches;
    test.placed = 0;
    return test;
  endfunction

  // Both boundaries on pair skews 0, 120, 40 and 80. The restart lands 100
  // words ahead of the first marker that the case wants recorded.
  function automatic case_t make_boundary_case(input int kind, input int placed);
    case_t test;
    string name;
    int distance;
    if (kind == KIND_AFTER_DISCARD) begin
      name = "after_discard";
      distance = FIRST_AFTER_DISCARD;
    end else begin
      name = "after_missed";
      distance = FIRST_AFTER_MISSED;
    end
    name = $sformatf("%s_%s_%0d", name, (placed == 0) ? "seen" : "flushed", distance + boundary_shift + placed);
    test = make_case(name, kind, BOUNDARY_PERIOD, 0, 120, 40, 80, (kind == KIND_AFTER_DISCARD) ? -400 : -100, 2);
    test.placed = placed;
    return test;
  endfunction

  // Pairs 0 and 3 late by the lead, or pairs 1 and 2.
  function automatic void add_lead_pair(input int period, input int lead, input int restart_offset, input int searches);
    cases.push_back(make_case($sformatf("late03_p%0d_lead%0d_r%0d", period, lead, restart_offset), KIND_RESTART, period,
                              lead, 0, 0, lead, restart_offset, searches));
    cases.push_back(make_case($sformatf("late12_p%0d_lead%0d_r%0d", period, lead, restart_offset), KIND_RESTART, period,
                              0, lead, lead, 0, restart_offset, searches));
  endfunction

  function automatic void ci_cases();
    add_lead_pair(512, 240, 100, 2);
    add_lead_pair(512, 239, 100, 2);
    add_lead_pair(512, 238, 100, 2);
    add_lead_pair(512, 237, 100, 2);
    add_lead_pair(513, 240, 100, 2);
    add_lead_pair(515, 240, 100, 2);
    add_lead_pair(512, 236, 100, 2);
    cases.push_back(make_case("late03_p1024_lead240_r100", KIND_RESTART, 1024, 240, 0, 0, 240, 100, 2));
    cases.push_back(make_case("skew_p512_0_13_101_117", KIND_RESTART, 512, 0, 13, 101, 117, 60, 0));
    cases.push_back(make_case("skew_p1024_0_240_120_60", KIND_RESTART, 1024, 0, 240, 120, 60, 300, 0));
    cases.push_back(make_case("discards_p513_0_250_100_10", KIND_DISCARDS, 513, 0, 250, 100, 10, 100, 0));
    cases.push_back(make_case("discards_p1025_241_0_0_241", KIND_DISCARDS, 1025, 241, 0, 0, 241, 100, 0));
    cases.push_back(make_case("missed_p513_0_40_80_120", KIND_MISSED, 513, 0, 40, 80, 120, 100, 0));
    cases.push_back(make_boundary_case(KIND_AFTER_DISCARD, 0));
    cases.push_back(make_boundary_case(KIND_AFTER_DISCARD, -1));
    cases.push_back(make_boundary_case(KIND_AFTER_MISSED, 0));
    cases.push_back(make_boundary_case(KIND_AFTER_MISSED, -1));
  endfunction

  // Every lead from four restart points at each period, then restart points
  // across the whole period for a few leads.
  function automatic void sweep_cases();
    int periods [6] = '{512, 513, 514, 515, 516, 1024};
    int offsets [4] = '{40, 100, 200, 360};
    int leads [4] = '{0, 120, 236, 240};
    foreach (periods[i])
      for (int lead = 0; lead <= 240; lead++)
        foreach (offsets[j]) add_lead_pair(periods[i], lead, offsets[j], 0);
    foreach (leads[i]) begin
      for (int offset = 0; offset < 512; offset += 7) add_lead_pair(512, leads[i], offset, 0);
      for (int offset = 0; offset < 1024; offset += 13) add_lead_pair(1024, leads[i], offset, 0);
    end
  endfunction

  // RUN
  initial begin
    string suite;
    string only;
    int shard;
    int shards;
    int index;
    int selected;

    error_count = 0;
    watchdog_limit = CASE_CYCLES;
    total_flush_reads = 0;
    read_span = 0;
    stream_on = 1'b0;
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axi_idle();
    foreach (adc_data[pair]) adc_data[pair] = 16'h0;
    adc_valid = 4'h0;
    last_marker_cycle = 0;
    @(negedge core_clk);
    cfg_parity = cfg_clk ? (core_cycle + 2) % 2 : (core_cycle + 1) % 2;

    if (!$value$plusargs("suite=%s", suite)) suite = "ci";
    if (!$value$plusargs("shard=%d", shard)) shard = 0;
    if (!$value$plusargs("shards=%d", shards)) shards = 1;
    if (!$value$plusargs("case=%s", only)) only = "";
    if (!$value$plusargs("boundary_shift=%d", boundary_shift)) boundary_shift = 0;
    if (suite == "ci") ci_cases();
    else if (suite == "sweep") sweep_cases();
    else report_error($sformatf("unknown suite %s", suite));

    index = 0;
    selected = 0;
    foreach (cases[i]) begin
      if (only != "" && cases[i].name != only) continue;
      if (index++ % shards != shard) continue;
      selected++;
      watchdog_limit = core_cycle + CASE_CYCLES;
      case (cases[i].kind)
        KIND_RESTART: run_restart(cases[i]);
        KIND_DISCARDS: run_discards(cases[i]);
        KIND_MISSED: run_missed(cases[i]);
        KIND_AFTER_DISCARD: run_discard_boundary(cases[i]);
        KIND_AFTER_MISSED: run_missed_boundary(cases[i]);
      endcase
    end
    if (selected == 0) report_error("no case selected");

    $display("RESULT %0d cases, %0d errors, %0d ALIGN_STATUS reads in a flush cycle, core cycle %0d, longest read %0d core cycles",
             selected, error_count, total_flush_reads, core_cycle, read_span);
    if (error_count == 0) $display("ALIGNMENT PASS");
    else $error("ALIGNMENT FAIL");
    $finish;
  end

endmodule
