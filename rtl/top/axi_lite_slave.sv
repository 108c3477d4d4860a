// AXI4-Lite slave of the register space, with the identity and reset status registers.
module axi_lite_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_reset,
  input  logic        master_busy,
  input  logic        master_complete,
  input  logic [31:0] master_read_data,
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_window,
  output logic [6:0]  request_address,
  output logic [31:0] request_data
);

  localparam logic [1:0] OKAY = 2'b00;  // SLVERR 2'b10, DECERR 2'b11
  localparam logic [31:0] IDENTITY = 32'h4344_4645;

  // HANDSHAKE STATE
  logic read_ready;
  logic write_ready;  // address and data together
  logic read_valid;
  logic write_valid;
  logic idle;
  logic read_accept;
  logic write_accept;
  logic accept;

  assign s_axi_arready = read_ready;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_rvalid = read_valid;
  assign s_axi_bvalid = write_valid;

  assign idle = ~(read_ready | write_ready | request | read_valid | write_valid);
  assign read_accept = read_ready & s_axi_arvalid;
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign accept = read_accept | write_accept;

  // ACCESS DECODE
  logic [11:2] address;
  logic [2:0]  window;
  logic        unmapped;
  logic        local_register;
  logic        partial;
  logic        forward;

  assign address = write_ready ? s_axi_awaddr : s_axi_araddr;
  assign window = address[11:9];
  assign unmapped = window[2] & window[1];
  assign local_register = address[11:3] == 9'd0;
  assign partial = write_accept & (s_axi_wstrb != 4'hF);
  assign forward = ~partial & ~unmapped & ~local_register & ~core_reset;

  // READIES
  // A ready rises for one cycle only once its request waits, so a read and a
  // write are never taken at the same edge and a waiting read goes first.
  // During a core reset only ID and RESET_STATUS are taken. The master must
  // also be idle, which holds the port after a cfg_rst_n until an access
  // that was already in the core has finished. The valids are checked again
  // at the handshake because a host reset can drop them.
  logic open;
  logic read_local;
  logic write_local;

  assign open = idle & ~master_busy;
  assign read_local = s_axi_araddr[11:3] == 9'd0;
  assign write_local = s_axi_awaddr[11:3] == 9'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready <= open & s_axi_arvalid & (read_local | ~core_reset);
      write_ready <= open & ~s_axi_arvalid & s_axi_awvalid & s_axi_wvalid & (write_local | ~core_reset);
    end
  end

  // REQUEST TO THE CORE
  // The request is a level that falls once the completion or a core reset is
  // seen, and the master drops its completion only after that.
  logic finish;

  assign finish = request & (master_complete | core_reset);

  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b0;
    end else if (accept & forward) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= write_accept;
    request_window <= window;
    request_address <= address[8:2];
    request_data <= s_axi_wdata;
  end

  // RESET STATUS
  logic core_reset_seen;
  logic clear_seen;

  assign clear_seen = write_accept & local_register & address[2] & ~partial & s_axi_wdata[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_reset | (core_reset_seen & ~clear_seen);
    end
  end

  // RESPONSE
  // An unmapped address takes precedence over partial strobes. A mapped
  // access refused at the handshake that is neither partial nor local has
  // met a core reset.
  logic        read_done;
  logic        write_done;
  logic        decode_error;
  logic        slave_error;
  logic [1:0]  response;
  logic [1:0]  response_code;
  logic [31:0] read_value;

  assign read_done = (read_accept & ~forward) | (finish & ~request_write);
  assign write_done = (write_accept & ~forward) | (finish & request_write);
  assign decode_error = ~finish & unmapped;
  assign slave_error = finish ? core_reset : (~unmapped & (partial | ~local_register));
  assign response = {decode_error | slave_error, decode_error};

  always_comb begin
    if (finish) begin
      read_value = core_reset ? 32'd0 : master_read_data;
    end else if (local_register) begin
      read_value = address[2] ? {30'd0, core_reset, core_reset_seen} : IDENTITY;
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      response_code <= OKAY;
    end else begin
      if (read_done) begin
        read_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_valid <= 1'b0;
      end

      if (write_done) begin
        write_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_valid <= 1'b0;
      end

      if (read_done | write_done) begin
        response_code <= response;
      end
    end
  end

  assign s_axi_rresp = response_code;
  assign s_axi_bresp = response_code;

  logic read_data_clock;

  clock_gate u_read_data_gate (
    .clock       (clock),
    .enable      (reset | read_done),
    .test_enable (scan_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (reset) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
