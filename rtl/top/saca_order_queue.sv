module saca_order_queue
  import saca_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [1:0]       push_lane,

  output logic             pending,
  output logic [1:0]       head_lane,
  input  logic             start,

  input  logic             retire,

  output logic [LANES-1:0] lane_busy
);

  localparam int DEPTH = 2 * LANES;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [1:0]             lanes [DEPTH];
  logic [DEPTH-1:0]       held;
  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   start_pointer;
  logic [INDEX_WIDTH-1:0] retire_pointer;
  logic [INDEX_WIDTH-1:0] write_index;

  assign write_index = write_pointer[INDEX_WIDTH-1:0];

  // entries
  always_ff @(posedge clk) begin
    if (push)
      lanes[write_index] <= push_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      if (retire)
        held[retire_pointer] <= 1'b0;
      if (push)
        held[write_index] <= 1'b1;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      start_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (start)
        start_pointer <= start_pointer + 1'b1;
      if (retire)
        retire_pointer <= retire_pointer + 1'b1;
    end
  end

  assign pending = start_pointer != write_pointer;
  assign head_lane = lanes[start_pointer[INDEX_WIDTH-1:0]];

  // busy lanes
  always_comb begin
    lane_busy = '0;
    for (int i = 0; i < DEPTH; i++)
      if (held[i])
        lane_busy[lanes[i]] = 1'b1;
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      assert (!(push && held[write_index] && !(retire && retire_pointer == write_index)))
        else $error("order queue overflow");
      assert (!(start && !pending)) else $error("order queue started with no entry");
      assert (!(retire && !held[retire_pointer])) else $error("order queue retired an empty entry");
    end
  end

endmodule
