module saca_recursion
  import saca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // reduced strings from the lanes
  input  logic [LANES-1:0]                   reduce_valid,
  output logic [LANES-1:0]                   reduce_ready,
  input  logic [LANES*18-1:0]                reduce_data,
  input  logic [LANES-1:0]                   reduce_last,

  // sorted orders to the lanes
  output logic [LANES-1:0]                   order_valid,
  input  logic [LANES-1:0]                   order_ready,
  output logic [LANES*NAME_BITS-1:0]         order_data,
  output logic [LANES-1:0]                   order_last,

  // scan
  input  logic                               scan_en,
  input  logic [RECURSION_SCAN_CHAINS-1:0]   scan_in,
  output logic [RECURSION_SCAN_CHAINS-1:0]   scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset registered at the boundary
  logic reset;

  always_ff @(posedge clk)
    reset <= rst;

  // port registers
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0] request_take;
  logic [18:0]      request_data [LANES];
  logic [LANES-1:0] answer_valid;
  logic [LANES-1:0] answer_ready;
  logic [9:0]       answer_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [NAME_BITS:0] order_word;

    saca_recursion_slice #(
      .WIDTH (19)
    ) u_reduce (
      .clk       (clk),
      .rst       (reset),
      .in_valid  (reduce_valid[l]),
      .in_ready  (reduce_ready[l]),
      .in_data   ({reduce_last[l], reduce_data[18*l +: 18]}),
      .out_valid (request_valid[l]),
      .out_ready (request_take[l]),
      .out_data  (request_data[l])
    );

    saca_recursion_slice #(
      .WIDTH (NAME_BITS + 1)
    ) u_order (
      .clk       (clk),
      .rst       (reset),
      .in_valid  (answer_valid[l]),
      .in_ready  (answer_ready[l]),
      .in_data   (answer_data[l]),
      .out_valid (order_valid[l]),
      .out_ready (order_ready[l]),
      .out_data  (order_word)
    );

    assign order_data[NAME_BITS*l +: NAME_BITS] = order_word[NAME_BITS-1:0];
    assign order_last[l] = order_word[NAME_BITS];
  end

  // engines and the lane each one serves
  logic [RECURSION_ENGINES-1:0] engine_free;
  logic [RECURSION_ENGINES-1:0] engine_assigned;
  logic [LANE_BITS-1:0]         engine_lane [RECURSION_ENGINES];
  logic [RECURSION_ENGINES-1:0] engine_in_valid;
  logic [RECURSION_ENGINES-1:0] engine_in_ready;
  logic [RECURSION_ENGINES-1:0] engine_out_valid;
  logic [RECURSION_ENGINES-1:0] engine_out_ready;
  logic [NAME_BITS-1:0]         engine_out_index [RECURSION_ENGINES];
  logic [RECURSION_ENGINES-1:0] engine_out_last;
  logic [LANES-1:0]             lane_busy;

  logic                         grant;
  logic [LANE_BITS-1:0]         grant_lane;
  logic [RECURSION_ENGINES-1:0] grant_engine;

  saca_recursion_arbiter u_arbiter (
    .clk          (clk),
    .rst          (reset),
    .request      (request_valid & ~lane_busy),
    .engine_free  (engine_free),
    .grant        (grant),
    .grant_lane   (grant_lane),
    .grant_engine (grant_engine)
  );

  // a lane is busy from its grant until its last index has left the engine
  always_ff @(posedge clk) begin
    for (int e = 0; e < RECURSION_ENGINES; e++) begin
      if (reset)
        engine_assigned[e] <= 1'b0;
      else if (grant && grant_engine[e])
        engine_assigned[e] <= 1'b1;
      else if (engine_out_valid[e] && engine_out_ready[e] && engine_out_last[e])
        engine_assigned[e] <= 1'b0;
      if (grant && grant_engine[e])
        engine_lane[e] <= grant_lane;
    end
  end

  always_comb begin
    lane_busy = '0;
    for (int e = 0; e < RECURSION_ENGINES; e++)
      if (engine_assigned[e])
        lane_busy[engine_lane[e]] = 1'b1;
  end

  for (genvar e = 0; e < RECURSION_ENGINES; e++) begin : g_engine
    logic [18:0] request_word;

    assign request_word = request_data[engine_lane[e]];
    assign engine_in_valid[e] = engine_assigned[e] && request_valid[engine_lane[e]];
    assign engine_out_ready[e] = engine_assigned[e] && answer_ready[engine_lane[e]];

    saca_engine u_engine (
      .clk       (clk),
      .rst       (reset),
      .scan_en   (scan_en),
      .grant     (grant && grant_engine[e]),
      .free      (engine_free[e]),
      .in_valid  (engine_in_valid[e]),
      .in_ready  (engine_in_ready[e]),
      .in_index  (request_word[17:9]),
      .in_name   (request_word[8:0]),
      .in_last   (request_word[18]),
      .out_valid (engine_out_valid[e]),
      .out_ready (engine_out_ready[e]),
      .out_index (engine_out_index[e]),
      .out_last  (engine_out_last[e])
    );
  end

  // each lane's ports connect to the engine that serves it
  always_comb begin
    request_take = '0;
    answer_valid = '0;
    for (int l = 0; l < LANES; l++)
      answer_data[l] = '0;
    for (int e = 0; e < RECURSION_ENGINES; e++)
      if (engine_assigned[e]) begin
        request_take[engine_lane[e]] = engine_in_ready[e];
        answer_valid[engine_lane[e]] = engine_out_valid[e];
        answer_data[engine_lane[e]] = {engine_out_last[e], engine_out_index[e]};
      end
  end

endmodule
