`timescale 1ns/1ps

module four_state_lane_tb;

  localparam real PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 600;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  logic        rst = 1'b1;
  logic        load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic [7:0]  load_keep = '0;
  logic        load_last = 1'b0;
  logic        drain_ready = 1'b1;
  logic        reduce_ready = 1'b1;
  logic        order_valid = 1'b0;
  logic [8:0]  order_data = '0;
  logic        order_last = 1'b0;
  wire         load_ready;
  wire         drain_valid;
  wire  [63:0] drain_data;
  wire         drain_last;
  wire         reduce_valid;
  wire  [17:0] reduce_data;
  wire         reduce_last;
  wire         order_ready;
  wire         status_busy;
  wire         status_error;

  saca_lane dut (
    .clk          (clk),
    .rst          (rst),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_keep    (load_keep),
    .load_last    (load_last),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .reduce_valid (reduce_valid),
    .reduce_ready (reduce_ready),
    .reduce_data  (reduce_data),
    .reduce_last  (reduce_last),
    .order_valid  (order_valid),
    .order_ready  (order_ready),
    .order_data   (order_data),
    .order_last   (order_last),
    .status_busy  (status_busy),
    .status_error (status_error),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // control outputs, checked from the release of the reset on
  logic checked = 1'b0;
  four_state_watch #(.WIDTH(8)) watch (
    .clk     (clk),
    .enable  (checked),
    .signals ({load_ready, drain_valid, drain_last, reduce_valid, reduce_last, order_ready, status_busy, status_error})
  );

  // reset held for its minimum length from the first edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    checked = 1'b1;
  end

  // one block of twelve symbols, ACGTACGTACGA
  int beats_sent = 0;
  initial begin
    wait (!rst);
    repeat (4) @(negedge clk);
    for (int beat = 0; beat < 2; beat++) begin
      load_valid = 1'b1;
      load_data = beat == 0 ? 64'h5447_4341_5447_4341 : 64'h0000_0000_4147_4341;
      load_keep = beat == 0 ? 8'hff : 8'h0f;
      load_last = beat == 1;
      while (load_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      beats_sent++;
    end
    load_valid = 1'b0;
    load_last = 1'b0;
  end

  initial begin
    int failures;
    repeat (RESET_CYCLES + CYCLES) @(posedge clk);
    failures = watch.report("clk", '{"load_ready", "drain_valid", "drain_last", "reduce_valid", "reduce_last",
      "order_ready", "status_busy", "status_error"});
    if (failures == 0)
      $display("FOUR STATE PASS saca_lane: no control output unknown over %0d clk edges after a %0d-cycle reset (%0d beats in)",
        watch.edges, RESET_CYCLES, beats_sent);
    else begin
      $display("FOUR STATE FAIL saca_lane: %0d control outputs unknown after a %0d-cycle reset (%0d beats in)",
        failures, RESET_CYCLES, beats_sent);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
