// Core-side master of the register bus, one transaction at a time.
module register_bus_master (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             request,
  input  logic             request_write,
  input  logic [2:0]       request_window,
  input  logic [6:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             busy,
  output logic             complete,
  output logic [31:0]      read_data,

  output logic [5:0]       select,  // window order: top registers, lanes 0 to 3, crosstalk
  output logic             write,
  output logic [6:0]       address,
  output logic [31:0]      write_data,
  input  logic             registers_ack,
  input  logic [31:0]      registers_read_data,
  input  logic [4:0]       partition_ack,
  input  logic [4:0][31:0] partition_read_data
);

  // TRANSACTION STATE
  // The request comes from the cfg_clk domain as a level. The master answers
  // with busy and complete, which it holds until it sees the request fall,
  // so a cfg_clk edge always sees them. After a core reset the first request
  // can arrive no earlier than the fifth core cycle, since the slave raises a
  // ready only once it has seen the release, so the partitions, which leave
  // reset two edges after the top, are never selected too early.
  logic [5:0] window_select;
  logic [5:0] target;
  logic [5:0] acks;
  logic       start;
  logic       waiting;
  logic       hit;
  logic       release_request;

  assign window_select = 6'd1 << request_window;
  assign start = request & ~busy;
  assign waiting = busy & ~complete;
  assign hit = waiting & ((acks & target) != 6'd0);
  assign release_request = complete & ~request;

  always_ff @(posedge clock) begin
    if (reset) begin
      select <= 6'd0;
      busy <= 1'b0;
      complete <= 1'b0;
    end else begin
      select <= start ? window_select : 6'd0;

      if (start) begin
        busy <= 1'b1;
      end else if (release_request) begin
        busy <= 1'b0;
      end

      if (hit) begin
        complete <= 1'b1;
      end else if (release_request) begin
        complete <= 1'b0;
      end
    end
  end

  // SHARED BUS
  logic bus_clock;

  clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    target <= window_select;
    write <= request_write;
    address <= request_address;
    write_data <= request_data;
  end

  // PARTITION PORT REGISTERS
  // The read data registers are clocked only while a transaction waits. One
  // that a core reset cut short can leave data behind, but the first edge of
  // the next transaction clears it, well before any acknowledge.
  logic [4:0]       partition_ack_port;
  logic [4:0][31:0] partition_read_data_port;
  logic             port_clock;

  always_ff @(posedge clock) begin
    partition_ack_port <= partition_ack;
  end

  clock_gate u_port_gate (
    .clock       (clock),
    .enable      (waiting),
    .test_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    partition_read_data_port <= partition_read_data;
  end

  assign acks = {partition_ack_port, registers_ack};

  // READ DATA
  // Every target keeps its read data at zero outside its acknowledge cycle.
  logic [31:0] selected_read_data;
  logic        read_data_clock;

  always_comb begin
    selected_read_data = registers_read_data;
    for (int partition = 0; partition < 5; partition++) begin
      selected_read_data = selected_read_data | partition_read_data_port[partition];
    end
  end

  clock_gate u_read_data_gate (
    .clock       (clock),
    .enable      (hit),
    .test_enable (scan_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= selected_read_data;
  end

endmodule
