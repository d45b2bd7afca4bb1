`timescale 1ns/1ps

module four_state_tile_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CORE_PERIOD / 2) clk = !clk;
  always #(REGISTER_PERIOD / 2) reg_clk = !reg_clk;

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [7:0]  in_keep = '0;
  logic        in_last = 1'b0;
  logic        out_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         in_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  saca_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // control outputs, checked from the release of each reset on
  logic core_checked = 1'b0;
  logic register_checked = 1'b0;
  four_state_watch #(.WIDTH(3)) core_watch (
    .clk     (clk),
    .enable  (core_checked),
    .signals ({in_ready, out_valid, out_last})
  );
  four_state_watch #(.WIDTH(1)) register_watch (
    .clk     (reg_clk),
    .enable  (register_checked),
    .signals (reg_ack)
  );

  // each reset held for its minimum length from the first edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_checked = 1'b1;
  end

  // one block of twelve symbols, ACGTACGTACGA
  int beats_sent = 0;
  initial begin
    wait (rst_n);
    repeat (16) @(negedge clk);
    for (int beat = 0; beat < 2; beat++) begin
      in_valid = 1'b1;
      in_data = beat == 0 ? 64'h5447_4341_5447_4341 : 64'h0000_0000_4147_4341;
      in_keep = beat == 0 ? 8'hff : 8'h0f;
      in_last = beat == 1;
      while (in_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      beats_sent++;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  end

  // one register read of the identification word
  int reads_done = 0;
  initial begin
    wait (reg_rst_n && rst_n);
    repeat (4) @(negedge reg_clk);
    reg_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 20 && reg_ack !== 1'b1; wait_cycles++)
      @(negedge reg_clk);
    reg_req = 1'b0;
    if (reg_ack === 1'b1) begin
      reads_done++;
      $display("register 0x00 reads 0x%08h", reg_rdata);
    end
  end

  initial begin
    int failures;
    repeat (RESET_CYCLES + CYCLES) @(posedge clk);
    failures = core_watch.report("clk", '{"in_ready", "out_valid", "out_last"});
    failures += register_watch.report("reg_clk", '{"reg_ack"});
    if (failures == 0)
      $display("FOUR STATE PASS saca_tile: no control output unknown over %0d clk and %0d reg_clk edges after a %0d-cycle reset (%0d beats in, %0d register read)",
        core_watch.edges, register_watch.edges, RESET_CYCLES, beats_sent, reads_done);
    else begin
      $display("FOUR STATE FAIL saca_tile: %0d control outputs unknown after a %0d-cycle reset (%0d beats in, %0d register read)",
        failures, RESET_CYCLES, beats_sent, reads_done);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
