module saca_recursion_arbiter
  import saca_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [LANES-1:0]               request,
  input  logic [RECURSION_ENGINES-1:0]   engine_free,
  output logic                           grant,
  output logic [$clog2(LANES)-1:0]       grant_lane,
  output logic [RECURSION_ENGINES-1:0]   grant_engine
);

  logic [$clog2(LANES)-1:0] last_served;
  logic                     lane_found;

  // lanes in order, starting after the lane served last
  always_comb begin
    lane_found = 1'b0;
    grant_lane = '0;
    for (int step = 1; step <= LANES; step++) begin
      logic [$clog2(LANES)-1:0] lane;
      lane = last_served + ($clog2(LANES))'(step);
      if (request[lane] && !lane_found) begin
        lane_found = 1'b1;
        grant_lane = lane;
      end
    end
  end

  // lowest-numbered free engine
  always_comb begin
    grant_engine = '0;
    for (int e = RECURSION_ENGINES - 1; e >= 0; e--)
      if (engine_free[e])
        grant_engine = RECURSION_ENGINES'(1) << e;
  end

  assign grant = lane_found && (engine_free != '0);

  always_ff @(posedge clk) begin
    if (rst)
      last_served <= ($clog2(LANES))'(LANES - 1);
    else if (grant)
      last_served <= grant_lane;
  end

endmodule
