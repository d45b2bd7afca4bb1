module four_state_watch #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] signals
);

  int edges = 0;
  int unknown [WIDTH];
  int first_unknown [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // sampled half a period before each rising edge, which sees the same
  // value; entry i is the i-th signal from the left of the concatenation
  always @(negedge clk) begin
    if (enable) begin
      edges++;
      for (int i = 0; i < WIDTH; i++) begin
        if ($isunknown(signals[WIDTH - 1 - i])) begin
          unknown[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = edges;
        end
      end
    end
  end

  function automatic int report(input string clock, input string names [WIDTH]);
    int failures = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (unknown[i] > 0) begin
        failures++;
        $display("%0s: unknown at %0d of %0d %0s edges after reset, first at edge %0d",
          names[i], unknown[i], edges, clock, first_unknown[i]);
      end
      else
        $display("%0s: known at all %0d %0s edges after reset", names[i], edges, clock);
    end
    if (edges == 0) begin
      failures++;
      $display("no %0s edge was checked", clock);
    end
    return failures;
  endfunction

endmodule
