module saca_dispatch_channel (
  input  logic        clk,
  input  logic        reset,

  // dispatch bus from the west
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_lane,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,

  // lanes 2 and 3
  output logic [1:0]  load_valid,
  input  logic [1:0]  load_ready,
  output logic [63:0] load_data,
  output logic [7:0]  load_keep,
  output logic        load_last,

  // back to the dispatch
  output logic [1:0]  load_ready_seen,
  output logic [1:0]  delivered,

  // relays
  input  logic        order_push_in,
  input  logic [1:0]  order_lane_in,
  output logic        order_push_out,
  output logic [1:0]  order_lane_out,
  input  logic [1:0]  lane_error_in,
  output logic [1:0]  lane_error_out,
  input  logic [1:0]  lane_holding_in,
  output logic [1:0]  lane_holding_out
);

  localparam int BEAT_WIDTH = 1 + 1 + 8 + 64;

  logic                  head_valid;
  logic                  head_ready;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_lane;

  saca_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .allow     (1'b1),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_lane, beat_last, beat_keep, beat_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // lanes 2 and 3
  assign head_lane = head[BEAT_WIDTH-1];
  assign load_last = head[72];
  assign load_keep = head[71:64];
  assign load_data = head[63:0];
  assign load_valid[0] = head_valid && !head_lane;
  assign load_valid[1] = head_valid && head_lane;
  assign head_ready = head_lane ? load_ready[1] : load_ready[0];

  // delivery of a last beat and the lanes' ready, one cycle later, so that the dispatch sees
  // load_ready from after the last beat when it reopens the lane
  always_ff @(posedge clk) begin
    if (reset) begin
      delivered <= 2'b00;
      load_ready_seen <= 2'b00;
    end else begin
      delivered[0] <= head_valid && head_ready && load_last && !head_lane;
      delivered[1] <= head_valid && head_ready && load_last && head_lane;
      load_ready_seen <= load_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      order_push_out <= 1'b0;
    else
      order_push_out <= order_push_in;
  end

  always_ff @(posedge clk) begin
    order_lane_out <= order_lane_in;
  end

  // the lanes' state is cleared with the core, so that no access after a core reset reads a value
  // from before it
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_error_out <= 2'b00;
      lane_holding_out <= 2'b00;
    end else begin
      lane_error_out <= lane_error_in;
      lane_holding_out <= lane_holding_in;
    end
  end

endmodule
