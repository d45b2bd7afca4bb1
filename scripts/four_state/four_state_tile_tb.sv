`timescale 1ns/1ps

module four_state_tile_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int ACCESS_CYCLES = 24;
  localparam int BLOCK_CYCLES = 1500;
  localparam int AFTER_RESET_CYCLES = 100;
  localparam real WATCHDOG_TIME = 20000.0;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h02;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h09;
  localparam logic [7:0] LAST_ADDRESS = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h5ACA_0101;
  localparam logic [31:0] SCRATCH_VALUE = 32'h0123_4567;
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_0007;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;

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

  // outputs, checked from the release of each power-up reset to the end, through the later
  // reset of one domain alone; egress data counts only while out_valid is high
  logic core_checked = 1'b0;
  logic register_checked = 1'b0;
  four_state_watch #(.WIDTH(4)) core_watch (
    .clk     (clk),
    .enable  (core_checked),
    .signals ({in_ready, out_valid, out_last, out_valid && ^out_data})
  );
  four_state_watch #(.WIDTH(2)) register_watch (
    .clk     (reg_clk),
    .enable  (register_checked),
    .signals ({reg_ack, ^reg_rdata})
  );

  // reset case: both resets at power-up only (both), or power-up followed by a reset of the
  // core (core) or of the register port (register) alone while the other domain runs
  string reset_case = "both";
  int failures = 0;
  initial begin
    void'($value$plusargs("reset=%s", reset_case));
    if (reset_case != "both" && reset_case != "core" && reset_case != "register") begin
      $display("FOUR STATE FAIL saca_tile: unknown reset case %0s", reset_case);
      $finish;
    end
  end

  // egress, always ready
  int beats_out = 0;
  int blocks_out = 0;
  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      beats_out++;
      if (out_last === 1'b1)
        blocks_out++;
    end
  end

  // ingest of one block of twelve symbols, ACGTACGTACGA, starting in the current cycle
  int beats_in = 0;
  task automatic send_block();
    for (int beat = 0; beat < 2; beat++) begin
      in_valid = 1'b1;
      in_data = beat == 0 ? 64'h5447_4341_5447_4341 : 64'h0000_0000_4147_4341;
      in_keep = beat == 0 ? 8'hff : 8'h0f;
      in_last = beat == 1;
      @(posedge clk);
      for (int cycle = 0; cycle < BLOCK_CYCLES && in_ready !== 1'b1; cycle++)
        @(posedge clk);
      @(negedge clk);
      if (in_ready !== 1'b1) begin
        failures++;
        $display("ingest: beat %0d not taken within %0d clk cycles", beat, BLOCK_CYCLES);
        break;
      end
      beats_in++;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // register access, raised in the current reg_clk cycle; an unanswered or unknown access fails
  int accesses = 0;
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int wait_cycles;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge reg_clk);
    for (wait_cycles = 0; wait_cycles < ACCESS_CYCLES && reg_ack !== 1'b1; wait_cycles++)
      @(posedge reg_clk);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (wait_cycles == ACCESS_CYCLES) begin
      failures++;
      $display("register 0x%02h: no acknowledge within %0d reg_clk cycles", address, ACCESS_CYCLES);
      return;
    end
    accesses++;
    if ($isunknown(value)) begin
      failures++;
      $display("register 0x%02h: read data unknown (%b)", address, value);
    end
    for (wait_cycles = 0; wait_cycles < ACCESS_CYCLES && reg_ack !== 1'b0; wait_cycles++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      failures++;
      $display("register 0x%02h: acknowledge not low within %0d reg_clk cycles", address, ACCESS_CYCLES);
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      failures++;
      $display("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected);
    end
  endtask

  task automatic read_map();
    logic [31:0] value;
    for (int address = 0; address <= LAST_ADDRESS; address++) begin
      access(1'b0, 8'(address), 32'd0, value);
      $display("register 0x%02h reads 0x%08h", address, value);
    end
  endtask

  // a wait that never ends fails the run
  initial begin
    #(WATCHDOG_TIME);
    $display("FOUR STATE FAIL saca_tile %0s: the run did not end within %0.0f ns", reset_case, WATCHDOG_TIME);
    $error("run did not end");
    $finish;
  end

  // power-up: each reset held for its minimum length from the first edge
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

  // traffic in both domains, then the reset of one domain alone in mid-traffic
  int blocks_before = 0;
  initial begin
    logic [31:0] value;
    wait (rst_n && reg_rst_n);
    fork
      begin
        repeat (16) @(negedge clk);
        send_block();
      end
      begin
        @(negedge reg_clk);
        access(1'b1, SCRATCH_ADDRESS, SCRATCH_VALUE, value);
        access(1'b1, CONTROL_ADDRESS, CONTROL_VALUE, value);
        expect_register(ID_ADDRESS, ID_VALUE);
      end
    join

    case (reset_case)
      // rst_n falls at the reg_clk edge at which the front end takes the read, so the core sees
      // the request and its reset at the same clk edge and must hold the access until the
      // release; ingest restarts in the first cycle after the release
      "core": begin
        fork
          begin
            repeat (3) @(negedge reg_clk);
            @(posedge reg_clk);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            blocks_before = blocks_out;
            send_block();
          end
          begin
            repeat (3) @(negedge reg_clk);
            expect_register(SCRATCH_ADDRESS, 32'd0);
          end
        join
        expect_register(CONTROL_ADDRESS, CONTROL_RESET);
      end

      // reset raised during a read and a block load; the read is made again in the first
      // cycle after the release and finds the core's registers kept
      "register": begin
        fork
          begin
            @(negedge reg_clk);
            reg_addr = SCRATCH_ADDRESS;
            reg_write = 1'b0;
            reg_req = 1'b1;
            repeat (2) @(negedge reg_clk);
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            repeat (RESET_CYCLES) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
            blocks_before = blocks_out;
            expect_register(SCRATCH_ADDRESS, SCRATCH_VALUE);
            expect_register(CONTROL_ADDRESS, CONTROL_VALUE);
          end
          begin
            @(negedge clk);
            send_block();
          end
        join
      end

      default: begin
        blocks_before = blocks_out;
      end
    endcase
    read_map();

    // the last block leaves the tile
    for (int cycle = 0; cycle < BLOCK_CYCLES && blocks_out == blocks_before; cycle++)
      @(posedge clk);
    repeat (AFTER_RESET_CYCLES) @(posedge clk);
    if (blocks_out == blocks_before) begin
      failures++;
      $display("no block left the tile within %0d clk cycles", BLOCK_CYCLES);
    end

    failures += core_watch.report("clk", '{"in_ready", "out_valid", "out_last", "out_data"});
    failures += register_watch.report("reg_clk", '{"reg_ack", "reg_rdata"});
    if (failures == 0)
      $display("FOUR STATE PASS saca_tile %0s: no output or register unknown over %0d clk and %0d reg_clk edges after %0d-cycle resets (%0d beats in, %0d blocks out, %0d register accesses)",
        reset_case, core_watch.edges, register_watch.edges, RESET_CYCLES, beats_in, blocks_out, accesses);
    else begin
      $display("FOUR STATE FAIL saca_tile %0s: %0d failures after %0d-cycle resets (%0d beats in, %0d blocks out, %0d register accesses)",
        reset_case, failures, RESET_CYCLES, beats_in, blocks_out, accesses);
      $error("output or register unknown or wrong after reset");
    end
    $finish;
  end

endmodule
