`timescale 1ns/1ps

module four_state_recursion_tb;

  localparam real PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 600;
  localparam int LANES = 4;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  logic                 rst = 1'b1;
  logic [LANES-1:0]     reduce_valid = '0;
  logic [LANES*18-1:0]  reduce_data = '0;
  logic [LANES-1:0]     reduce_last = '0;
  logic [LANES-1:0]     order_ready = '1;
  wire  [LANES-1:0]     reduce_ready;
  wire  [LANES-1:0]     order_valid;
  wire  [LANES*9-1:0]   order_data;
  wire  [LANES-1:0]     order_last;

  saca_recursion dut (
    .clk          (clk),
    .rst          (rst),
    .reduce_valid (reduce_valid),
    .reduce_ready (reduce_ready),
    .reduce_data  (reduce_data),
    .reduce_last  (reduce_last),
    .order_valid  (order_valid),
    .order_ready  (order_ready),
    .order_data   (order_data),
    .order_last   (order_last),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // control outputs, checked from the release of the reset on
  logic checked = 1'b0;
  four_state_watch #(.WIDTH(3 * LANES)) watch (
    .clk     (clk),
    .enable  (checked),
    .signals ({reduce_ready, order_valid, order_last})
  );

  // reset held for its minimum length from the first edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    checked = 1'b1;
  end

  // lane 1 sends the reduced string 1 1 0, as index and name pairs
  int names_sent = 0;
  int ranks_received = 0;
  initial begin
    static int names [3] = '{1, 1, 0};
    wait (!rst);
    repeat (4) @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      reduce_valid[1] = 1'b1;
      reduce_data[18 +: 18] = {9'(k), 9'(names[k])};
      reduce_last[1] = k == 2;
      while (reduce_ready[1] !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      names_sent++;
    end
    reduce_valid[1] = 1'b0;
    reduce_last[1] = 1'b0;
  end

  always @(negedge clk)
    if (order_valid[1] === 1'b1 && order_ready[1] === 1'b1) begin
      ranks_received++;
      $display("rank %0d: %0d%0s", ranks_received, order_data[9 +: 9], order_last[1] ? ", last" : "");
    end

  initial begin
    int failures;
    string names [3 * LANES];
    for (int l = 0; l < LANES; l++) begin
      names[l] = $sformatf("reduce_ready[%0d]", LANES - 1 - l);
      names[LANES + l] = $sformatf("order_valid[%0d]", LANES - 1 - l);
      names[2 * LANES + l] = $sformatf("order_last[%0d]", LANES - 1 - l);
    end
    repeat (RESET_CYCLES + CYCLES) @(posedge clk);
    failures = watch.report("clk", names);
    if (failures == 0)
      $display("FOUR STATE PASS saca_recursion: no control output unknown over %0d clk edges after a %0d-cycle reset (%0d names in, %0d ranks out)",
        watch.edges, RESET_CYCLES, names_sent, ranks_received);
    else begin
      $display("FOUR STATE FAIL saca_recursion: %0d control outputs unknown after a %0d-cycle reset (%0d names in, %0d ranks out)",
        failures, RESET_CYCLES, names_sent, ranks_received);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
