module saca_register_core
  import saca_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             reg_rst_n,

  // crossing from the front end
  input  logic             request,
  input  logic             request_write,
  input  logic [7:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             answer,
  output logic [31:0]      answer_data,

  // ingest events
  input  logic [3:0]       symbols_taken,
  input  logic             block_taken,
  input  logic             truncated_taken,
  input  logic             empty_taken,
  input  logic             ingest_block,
  input  logic             beat_taken,

  // egress events
  input  logic             block_out,
  input  logic             egress_block,

  // lanes
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_error,
  input  logic [LANES-1:0] lane_holding,
  output logic [LANES-1:0] lane_enable
);

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONFIG_ADDRESS = 8'h01;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] BLOCKS_IN_ADDRESS = 8'h04;
  localparam logic [7:0] BLOCKS_OUT_ADDRESS = 8'h05;
  localparam logic [7:0] SYMBOLS_IN_ADDRESS = 8'h06;
  localparam logic [7:0] TRUNCATED_ADDRESS = 8'h07;
  localparam logic [7:0] EMPTY_ADDRESS = 8'h08;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h09;
  localparam logic [7:0] CLEAR_ADDRESS = 8'h0A;

  // the low byte counts metal revisions of one base: 0x00 for release 1.3's layers, 0x01 for
  // release 1.4's metal-only change
  localparam logic [31:0] ID_VALUE = 32'h5ACA_0101;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(RECURSION_ENGINES), 4'(LANES)};

  logic             request_seen;
  logic             front_running;
  logic             access;
  logic             write_access;
  logic             clear;
  logic [31:0]      read_value;
  logic [31:0]      status;
  logic             idle;
  logic [31:0]      scratch;
  logic [31:0]      blocks_in;
  logic [31:0]      blocks_out;
  logic [31:0]      symbols_in;
  logic [31:0]      truncated;
  logic [31:0]      empty;
  logic [3:0]       waiting;
  logic [LANES-1:0] error_seen;
  logic [LANES-1:0] holding_seen;

  saca_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // the front end's registers may not be reset yet while reg_rst_n is low, as after power-up, so
  // its request is taken only once the core has seen the pin high through a synchronizer of its own
  saca_sync #(
    .WIDTH (1)
  ) u_front_reset_sync (
    .clk      (clk),
    .async_in (reg_rst_n),
    .sync_out (front_running)
  );

  // access: the held request fields are stable while request_seen is high, and no access is made
  // at an edge where the registers are being reset
  assign access = request_seen && front_running && !answer && !reset;
  assign write_access = access && request_write;
  assign clear = write_access && request_address == CLEAR_ADDRESS;

  // the answer falls only with the request and has no reset, so an access made before a core
  // reset is still answered with its own data
  always_ff @(posedge clk) begin
    answer <= request_seen && (answer || access);
  end

  always_ff @(posedge clk) begin
    if (access)
      answer_data <= read_value;
  end

  // idle: no block between the acceptance of any of its beats and its out_last beat. The terms
  // cover that span without a gap: the beat just accepted (beat_taken, one edge), a block still
  // being received (ingest_block), the last beat's count event (block_taken, the next edge), the
  // blocks waiting for egress from the edge after that until two edges after their out_last beat
  // (waiting, whose decrement comes through the relayed block_out), and the relayed egress and
  // lane state. It is made only of registers, so a read that samples at least three edges after
  // the last out_last beat, with no beat accepted since, reads it high.
  assign idle = !(ingest_block || beat_taken || block_taken || (|waiting) || egress_block || (|lane_busy));

  // read
  assign status = {7'd0, idle, holding_seen, waiting, 6'd0, egress_block, ingest_block, error_seen, lane_busy};

  always_comb begin
    case (request_address)
      ID_ADDRESS:         read_value = ID_VALUE;
      CONFIG_ADDRESS:     read_value = CONFIG_VALUE;
      CONTROL_ADDRESS:    read_value = {28'd0, lane_enable};
      STATUS_ADDRESS:     read_value = status;
      BLOCKS_IN_ADDRESS:  read_value = blocks_in;
      BLOCKS_OUT_ADDRESS: read_value = blocks_out;
      SYMBOLS_IN_ADDRESS: read_value = symbols_in;
      TRUNCATED_ADDRESS:  read_value = truncated;
      EMPTY_ADDRESS:      read_value = empty;
      SCRATCH_ADDRESS:    read_value = scratch;
      default:            read_value = 32'd0;
    endcase
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '1;
      scratch <= 32'd0;
    end else if (write_access) begin
      if (request_address == CONTROL_ADDRESS)
        lane_enable <= request_data[LANES-1:0];
      if (request_address == SCRATCH_ADDRESS)
        scratch <= request_data;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      blocks_in <= 32'd0;
      blocks_out <= 32'd0;
      symbols_in <= 32'd0;
      truncated <= 32'd0;
      empty <= 32'd0;
    end else begin
      blocks_in <= blocks_in + 32'(block_taken);
      blocks_out <= blocks_out + 32'(block_out);
      symbols_in <= symbols_in + 32'(symbols_taken);
      truncated <= truncated + 32'(truncated_taken);
      empty <= empty + 32'(empty_taken);
    end
  end

  // blocks whose last beat was taken in and whose out_last beat has not left
  always_ff @(posedge clk) begin
    if (reset)
      waiting <= 4'd0;
    else
      waiting <= waiting + 4'(block_taken) - 4'(block_out);
  end

  // the lanes leave reset one edge after the core and lanes 2 and 3 come through a relay, so these
  // are cleared with the core to keep their old state from the first access after the release
  always_ff @(posedge clk) begin
    if (reset) begin
      error_seen <= '0;
      holding_seen <= '0;
    end else begin
      error_seen <= lane_error;
      holding_seen <= lane_holding;
    end
  end

endmodule
