module saca_drain_channel (
  input  logic        clk,
  input  logic        reset,

  // block start from the egress
  input  logic        start,
  input  logic        start_lane,

  // lanes 0 and 1
  input  logic [1:0]  drain_valid,
  output logic [1:0]  drain_ready,
  input  logic [63:0] drain_data_0,
  input  logic [63:0] drain_data_1,
  input  logic [1:0]  drain_last,

  // merged beats to the egress
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,

  // relays
  input  logic        block_out_in,
  input  logic        egress_block_in,
  input  logic [3:0]  lane_busy_in,
  output logic        block_out_out,
  output logic        egress_block_out,
  output logic [3:0]  lane_busy_out
);

  logic        active;
  logic        lane;
  logic        active_next;
  logic        source_valid;
  logic        source_ready;
  logic [63:0] source_data;
  logic        source_last;
  logic        last_taken;

  // source lane
  assign source_valid = lane ? drain_valid[1] : drain_valid[0];
  assign source_data = lane ? drain_data_1 : drain_data_0;
  assign source_last = lane ? drain_last[1] : drain_last[0];
  assign last_taken = source_valid && source_ready && source_last;
  assign active_next = start || (active && !last_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      lane <= 1'b0;
    end else begin
      active <= active_next;
      if (start)
        lane <= start_lane;
    end
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen && start)
      assert (!active) else $error("west merge started while a block was open");
  end

  saca_skid_buffer #(
    .WIDTH (65)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .allow     (active_next),
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_data   ({source_last, source_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  assign drain_ready[0] = source_ready && !lane;
  assign drain_ready[1] = source_ready && lane;

  // relays
  always_ff @(posedge clk) begin
    if (reset) begin
      block_out_out <= 1'b0;
      egress_block_out <= 1'b0;
      lane_busy_out <= 4'd0;
    end else begin
      block_out_out <= block_out_in;
      egress_block_out <= egress_block_in;
      lane_busy_out <= lane_busy_in;
    end
  end

endmodule
