`timescale 1ns/1ps

module saca_tile_tb;

  import saca_pkg::LANES;
  import saca_pkg::RECURSION_ENGINES;
  import saca_pkg::SCAN_CHAINS;
  import saca_tile_tb_pkg::*;

  // register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONFIG = 8'h01;
  localparam bit [7:0] ADDR_CONTROL = 8'h02;
  localparam bit [7:0] ADDR_STATUS = 8'h03;
  localparam bit [7:0] ADDR_BLOCKS_IN = 8'h04;
  localparam bit [7:0] ADDR_BLOCKS_OUT = 8'h05;
  localparam bit [7:0] ADDR_SYMBOLS_IN = 8'h06;
  localparam bit [7:0] ADDR_TRUNCATED = 8'h07;
  localparam bit [7:0] ADDR_EMPTY = 8'h08;
  localparam bit [7:0] ADDR_SCRATCH = 8'h09;
  localparam bit [7:0] ADDR_CLEAR = 8'h0A;
  localparam bit [31:0] ID_VALUE = 32'h5ACA0101;
  localparam bit [31:0] CONFIG_VALUE = 32'(LANES) | (32'(RECURSION_ENGINES) << 4);
  localparam bit [31:0] CONTROL_RESET = 32'h0000000F;
  localparam bit [31:0] STATUS_IDLE = 32'h01000000;

  // counters, in register order from BLOCKS_IN
  localparam int COUNT_BLOCKS_IN = 0;
  localparam int COUNT_BLOCKS_OUT = 1;
  localparam int COUNT_SYMBOLS_IN = 2;
  localparam int COUNT_TRUNCATED = 3;
  localparam int COUNT_EMPTY = 4;
  localparam int COUNTERS = 5;

  // a counter may lag its event by this many clk cycles
  localparam int COUNTER_LAG = 8;
  localparam real REG_PERIOD = 10.0;
  localparam int REG_ACCESS_LIMIT = 12;
  localparam int STALL_LIMIT = 60000;
  localparam int ERROR_LIMIT = 20;
  localparam int HELD_LIMIT = 8;
  localparam int EDGE_HISTORY = 4096;
  localparam real EDGE_MARGIN = 0.02;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic out_last;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  saca_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real reg_offset;
  longint cycle_limit;
  int errors;
  bit trace;
  bit finished;
  Rng rng_scenario;
  Rng rng_ingest;
  Rng rng_egress;
  Rng rng_register;

  // core-side state
  longint cycle;
  int low_run;
  int high_run;
  bit reset_seen;
  bit powered;
  int core_epoch;
  longint last_release_cycle;
  longint last_handshake_cycle;
  longint handshakes;
  real edge_time[EDGE_HISTORY];
  PortEvents port_events;

  // ingest driver
  Block send_queue[$];
  Block drive_block;
  bit driving;
  int drive_beat;
  bit offering;
  bit restart_now;
  bit in_hold;
  int in_gap_percent;

  // ingest monitor
  bit parse_inside;
  int parse_length;
  int parse_serial;
  byte unsigned parse_text[$];
  int serial;
  longint accept_cycle[$];
  int accept_length[$];
  longint blocks_accepted;
  longint blocks_reduced;

  // egress monitor
  Expect expect_queue[$];
  int egress_position;
  bit [31:0] egress_entries[$];
  longint blocks_delivered;
  longint blocks_discarded;
  longint beats_out;
  longint deliver_cycle[int];
  logic [64:0] case_beats[$];

  // egress ready driver: 0 always, 1 random, 2 low, 3 alternate
  int ready_mode;
  int ready_percent;
  int ready_boost;

  // counters as the bench sees the ports
  longint total[COUNTERS];
  longint base_low[COUNTERS];
  longint base_high[COUNTERS];
  longint history[16][COUNTERS];

  // register shadows: every value a register may hold
  bit [31:0] scratch_values[$];
  bit [31:0] control_values[$];
  bit [31:0] scratch_pending[$];
  bit [31:0] control_pending[$];
  longint abandon_reg_cycle;

  // register-side state
  longint reg_cycle;
  int reg_low_run;
  int reg_high_run;
  bit reg_reset_seen;
  bit ack_before;
  bit req_before;
  logic [31:0] rdata_before;
  bit reg_checks_on;
  int reg_latency_max;
  bit core_low_seen;
  int ack_low_edges;

  // watchdog
  int stall_cycles;
  bit watch_paused;

  // messages

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic note(string text);
    $display("%t %s", $realtime, text);
  endtask

  task automatic finish_run();
    finished = 1;
    $display("run %s seed %0d: %0d blocks accepted (%0d with repeated LMS names), %0d delivered, %0d discarded by reset",
             test_name, seed, blocks_accepted, blocks_reduced, blocks_delivered, blocks_discarded);
    $display("%0d beats out, %0d cycles", beats_out, cycle);
    if (reg_completed > 0)
      $display("%0d register accesses, %0d raised before reg_ack fell, the longest %0d reg_clk cycles", reg_completed,
               reg_early_count, reg_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // clocks

  task automatic run_clk();
    real high;
    high = $floor(clk_period * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk();
    reg_clk = 1'b0;
    #(reg_offset);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // symbols of a last beat: the contiguous set keep bits from bit 0
  function automatic int keep_count(logic [7:0] keep);
    int count;
    count = 0;
    while (count < 8 && keep[count] === 1'b1)
      count++;
    return count;
  endfunction

  // blocks from their first beat until their out_last beat is taken
  function automatic int held();
    return expect_queue.size() + (parse_inside ? 1 : 0);
  endfunction

  function automatic bit outstanding();
    return send_queue.size() != 0 || driving || expect_queue.size() != 0 || parse_inside;
  endfunction

  // ingest side

  task automatic ingest_accept();
    int count;
    Expect block;
    logic [7:0] symbol;

    if (!parse_inside) begin
      parse_inside = 1;
      parse_length = 0;
      parse_text.delete();
      parse_serial = serial;
      serial++;
      accept_cycle.push_back(cycle);
      accept_length.push_back(0);
    end
    count = in_last ? keep_count(in_keep) : 8;
    for (int k = 0; k < count; k++) begin
      symbol = in_data[8*k +: 8];
      if (parse_length < MAX_SYMBOLS)
        parse_text.push_back(symbol);
      parse_length++;
    end
    total[COUNT_SYMBOLS_IN] += count;

    if (!driving || !offering) begin
      fail("ingest beat accepted that the bench did not offer");
    end else begin
      drive_beat++;
      offering = 0;
    end

    if (in_last) begin
      block = new();
      block.serial = parse_serial;
      block.length = parse_length;
      block.n = parse_length > MAX_SYMBOLS ? MAX_SYMBOLS : parse_length;
      block.truncated = parse_length > MAX_SYMBOLS;
      block.text = new[block.n];
      foreach (block.text[k])
        block.text[k] = parse_text[k];
      reference(block);
      if (block.reduced)
        blocks_reduced++;
      expect_queue.push_back(block);
      accept_length[parse_serial] = parse_length;
      blocks_accepted++;
      total[COUNT_BLOCKS_IN]++;
      if (block.truncated)
        total[COUNT_TRUNCATED]++;
      if (parse_length == 0)
        total[COUNT_EMPTY]++;
      parse_inside = 0;

      if (driving) begin
        block.kind = drive_block.kind;
        if (drive_beat != drive_block.beats)
          fail($sformatf("block %0d ended on beat %0d of %0d sent", parse_serial, drive_beat, drive_block.beats));
        if (drive_block.text.size() != parse_length)
          fail($sformatf("block %0d: %0d symbols accepted, %0d sent", parse_serial, parse_length, drive_block.text.size()));
        for (int k = 0; k < block.n && k < drive_block.text.size(); k++)
          if (drive_block.text[k] != block.text[k]) begin
            fail($sformatf("block %0d: symbol %0d accepted as 0x%02x, sent 0x%02x", parse_serial, k, block.text[k],
                           drive_block.text[k]));
            break;
          end
        driving = 0;
      end
    end
  endtask

  task automatic egress_take();
    Expect block;
    bit [31:0] low_entry;
    bit [31:0] high_entry;
    bit [31:0] want_low;
    bit [31:0] want_high;
    bit want_last;
    string problem;

    beats_out++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("egress beat 0x%016x with no block outstanding", out_data));
      return;
    end
    block = expect_queue[0];
    low_entry = out_data[31:0];
    high_entry = out_data[63:32];
    if (block.n == 0) begin
      want_low = '0;
      want_high = '0;
      want_last = 1'b1;
    end else begin
      want_low = block.entries[egress_position];
      want_high = (egress_position + 1 < block.n) ? block.entries[egress_position + 1] : '0;
      want_last = egress_position + 2 >= block.n;
    end
    if (case_beats.size() != 0) begin
      if ({out_last, out_data} !== case_beats[0])
        fail($sformatf("block %0d beat %0d: got %b %016x, the case file has %b %016x", block.serial, egress_position / 2,
                       out_last, out_data, case_beats[0][64], case_beats[0][63:0]));
      void'(case_beats.pop_front());
    end
    if (low_entry !== want_low || high_entry !== want_high || out_last !== want_last)
      fail($sformatf("block %0d (%s, %0d symbols) beat %0d: got %08x %08x last %b, expected %08x %08x last %b",
                     block.serial, block.kind, block.length, egress_position / 2, high_entry, low_entry, out_last,
                     want_high, want_low, want_last));
    if (block.n > 0) begin
      egress_entries.push_back(low_entry);
      if (egress_position + 1 < block.n)
        egress_entries.push_back(high_entry);
    end
    egress_position += 2;

    if (out_last || want_last) begin
      if (block.n > 0) begin
        bit [31:0] received[];
        received = new[egress_entries.size()];
        foreach (received[k])
          received[k] = egress_entries[k];
        problem = invert_bwt(received, block.text);
        if (problem != "")
          fail($sformatf("block %0d transform: %s", block.serial, problem));
      end
      void'(expect_queue.pop_front());
      deliver_cycle[block.serial] = cycle;
      blocks_delivered++;
      egress_position = 0;
      egress_entries.delete();
      if (out_last)
        total[COUNT_BLOCKS_OUT]++;
    end
  endtask

  // a core reset takes effect: every block that has not fully left is gone
  task automatic core_flush();
    if (trace)
      $display("%t core reset takes effect", $realtime);
    blocks_discarded += expect_queue.size();
    expect_queue.delete();
    port_events.core_reset(cycle);
    egress_position = 0;
    egress_entries.delete();
    parse_inside = 0;
    parse_text.delete();
    if (driving) begin
      drive_beat = 0;
      offering = 0;
      restart_now = 1;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      base_low[c] = total[c];
      base_high[c] = total[c];
    end
    scratch_values = '{32'h0};
    control_values = '{CONTROL_RESET};
    foreach (scratch_pending[k])
      scratch_values.push_back(scratch_pending[k]);
    foreach (control_pending[k])
      control_values.push_back(control_pending[k]);
    core_epoch++;
  endtask

  task automatic ingest_drive();
    int beat;
    logic [63:0] data;

    if (offering)
      return;
    if (!driving && !in_hold && send_queue.size() != 0) begin
      drive_block = send_queue.pop_front();
      driving = 1;
      drive_beat = 0;
    end
    if (driving && drive_block.pause_after == drive_beat && drive_beat > 0) begin
      drive_block.pause_after = -1;
      in_hold = 1;
    end
    if (driving && !in_hold && (restart_now || !rng_ingest.chance(in_gap_percent))) begin
      beat = drive_beat;
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = drive_block.wire_bytes[8*beat + k];
      in_valid <= 1'b1;
      in_data <= data;
      in_keep <= drive_block.beat_keep[beat];
      in_last <= beat == drive_block.beats - 1;
      offering = 1;
      restart_now = 0;
    end else begin
      in_valid <= 1'b0;
      in_data <= {rng_ingest.next(), rng_ingest.next()};
      in_keep <= 8'(rng_ingest.next());
      in_last <= rng_ingest.chance(50);
    end
  endtask

  task automatic ready_drive();
    logic ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = rng_egress.chance(ready_percent);
      2: ready = 1'b0;
      default: ready = !out_ready;
    endcase
    if (ready_boost > 0) begin
      ready = 1'b1;
      ready_boost--;
    end
    out_ready <= ready;
  endtask

  // every clk edge: reset phases, handshakes, checks, then the next drive
  task automatic core_step();
    bit in_handshake;
    bit out_handshake;

    cycle++;
    edge_time[cycle % EDGE_HISTORY] = $realtime;
    if (rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
      reset_seen = 1;
      core_low_seen = 1;
      if (low_run >= 3)
        powered = 1;
    end else begin
      if (low_run > 0)
        last_release_cycle = cycle;
      low_run = 0;
      high_run++;
    end
    in_handshake = in_valid === 1'b1 && in_ready === 1'b1;
    out_handshake = out_valid === 1'b1 && out_ready === 1'b1;

    if (low_run >= 3) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b at the edge %0d after rst_n fell", in_ready, low_run));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b at the edge %0d after rst_n fell", out_valid, low_run));
    end else if (reset_seen && high_run >= 1 && high_run <= 9) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b at the edge %0d after rst_n rose", in_ready, high_run - 1));
      if (out_handshake)
        fail("egress transfer within 8 cycles of the core reset's release");
    end else if (!powered) begin
      // outputs before the power-on reset has acted are not judged
    end else begin
      if (high_run > 9) begin
        if ($isunknown(in_ready) || $isunknown(out_valid))
          fail($sformatf("in_ready %b out_valid %b unknown out of reset", in_ready, out_valid));
        if (out_valid === 1'b1 && ($isunknown(out_data) || $isunknown(out_last)))
          fail("out_data or out_last unknown while out_valid is high");
      end
      if (in_handshake) begin
        port_events.beat(cycle, in_last === 1'b1);
        ingest_accept();
      end
      if (out_handshake) begin
        if (out_last === 1'b1)
          port_events.block_out(cycle);
        egress_take();
      end
      if (in_handshake || out_handshake) begin
        handshakes++;
        last_handshake_cycle = cycle;
      end
    end
    if (low_run == 2)
      core_flush();

    for (int c = 0; c < COUNTERS; c++)
      history[cycle % 16][c] = total[c];
    if (held() > HELD_LIMIT)
      fail($sformatf("%0d blocks held in the tile", held()));

    if (outstanding() && !in_handshake && !out_handshake && !watch_paused && ready_mode != 2 && !in_hold
        && rst_n === 1'b1)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles == STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d blocks outstanding", STALL_LIMIT,
                     expect_queue.size() + send_queue.size()));
    if (cycle == cycle_limit)
      fail($sformatf("watchdog: the run reached %0d cycles", cycle_limit));
    if ((errors >= ERROR_LIMIT || cycle >= cycle_limit || stall_cycles >= STALL_LIMIT) && !finished)
      finish_run();

    ingest_drive();
    ready_drive();
  endtask

  always @(posedge clk)
    if (!finished)
      core_step();

  // register port

  // what the bench knows about one access
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit exact;
    bit [31:0] want;
    bit eager;
    bit done;
    bit clean;
    bit core_overlap;
    bit quiet;
    bit was_quiet;
    bit still;
    bit was_still;
    int waiting;
    bit ingest_inside;
    bit egress_inside;
    int start_epoch;
    longint start_handshakes;
    longint start_reg_cycle;
    longint ack_reg_cycle;
    int ack_low;
    bit reg_settled;
    real request_time;
    longint request_cycle;
    longint sample_first;
    longint sample_last;
    longint low_total[COUNTERS];
    longint high_total[COUNTERS];
    longint base_low_start[COUNTERS];
    bit [31:0] scratch_start[$];
    bit [31:0] control_start[$];
  } access_t;

  function automatic bit member(bit [31:0] value, bit [31:0] values[$]);
    foreach (values[k])
      if (values[k] == value)
        return 1;
    return 0;
  endfunction

  function automatic string list_of(bit [31:0] values[$]);
    string text;
    text = "";
    foreach (values[k])
      text = {text, $sformatf(" %08x", values[k])};
    return text;
  endfunction

  // requester: 0 idle, 1 waiting for reg_ack, 2 waiting for reg_ack to fall
  access_t reg_queue[$];
  access_t reg_results[int];
  access_t reg_current;
  int reg_state;
  bit reg_early;
  bit reg_ack_old;
  longint reg_drop_cycle;
  int reg_early_count;
  int reg_issued;
  int reg_completed;
  real reg_raise_time;

  task automatic reg_complete();
    if (trace)
      $display("%t %s 0x%02x %08x: %s %08x overlap %b epoch %0d/%0d", $realtime, reg_current.write ? "write" : "read", reg_current.address,
               reg_current.wdata, reg_current.done ? "done" : "abandoned", reg_current.rdata, reg_current.core_overlap, reg_current.start_epoch, core_epoch);
    reg_account(reg_current);
    reg_results[reg_completed] = reg_current;
    reg_completed++;
  endtask

  // The requester samples at the edge and drives with nonblocking assignments from this
  // always block, like the core side, so that both simulators order it as a register.
  task automatic reg_request_step();
    int latency;

    // an eager request waits for the previous access's reg_ack to fall
    if (reg_state == 1 && reg_ack_old && reg_ack !== 1'b1)
      reg_ack_old = 0;

    // the first edge that sees reg_req high
    if (reg_state == 1 && reg_cycle == reg_current.start_reg_cycle + 1) begin
      reg_current.request_time = $realtime;
      reg_current.request_cycle = cycle;
      reg_current.sample_first = cycle + 2;
    end

    if (reg_state == 1) begin
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        reg_current.done = 0;
        reg_complete();
        reg_state = 0;
      end else if (reg_ack === 1'b1 && !reg_ack_old) begin
        reg_current.rdata = reg_rdata;
        reg_current.done = 1;
        reg_current.ack_reg_cycle = reg_cycle;
        reg_current.sample_last = cycle;
        reg_req <= 1'b0;
        reg_write <= rng_register.chance(50);
        reg_addr <= 8'(rng_register.next());
        reg_wdata <= rng_register.next();
        latency = int'(reg_cycle - reg_current.start_reg_cycle) - 1;
        for (int c = 0; c < COUNTERS; c++)
          reg_current.high_total[c] = total[c];
        reg_current.core_overlap = core_epoch != reg_current.start_epoch || core_low_seen || rst_n !== 1'b1
                                   || cycle - last_release_cycle <= 16;
        reg_current.quiet = reg_current.was_quiet && !outstanding() && handshakes == reg_current.start_handshakes
                            && !reg_current.core_overlap;
        reg_current.still = reg_current.was_still && handshakes == reg_current.start_handshakes
                            && !reg_current.core_overlap;
        reg_current.waiting = expect_queue.size();
        reg_current.ingest_inside = parse_inside;
        reg_current.egress_inside = egress_position > 0;
        if (reg_current.clean && !reg_current.core_overlap) begin
          if (latency > REG_ACCESS_LIMIT)
            fail($sformatf("register access to 0x%02x took %0d reg_clk cycles", reg_current.address, latency));
          if (latency > reg_latency_max)
            reg_latency_max = latency;
        end
        reg_complete();
        reg_drop_cycle = reg_cycle;
        reg_state = 2;
      end else if (reg_cycle - reg_current.start_reg_cycle > 4000) begin
        fail($sformatf("register access to 0x%02x not acknowledged after 4000 reg_clk cycles", reg_current.address));
        reg_req <= 1'b0;
        reg_current.done = 0;
        reg_complete();
        reg_state = 0;
      end
    end else if (reg_state == 2) begin
      if (reg_ack !== 1'b1 || reg_rst_n !== 1'b1)
        reg_state = 0;
    end

    // a new request at the first edge that sees reg_ack low, or earlier when eager
    reg_early = reg_state == 2 && reg_cycle > reg_drop_cycle && reg_queue.size() != 0 && reg_queue[0].eager
                && reg_rst_n === 1'b1;
    if ((reg_state == 0 && reg_queue.size() != 0 && reg_rst_n === 1'b1 && reg_ack === 1'b0) || reg_early) begin
      reg_current = reg_queue.pop_front();
      reg_current.start_reg_cycle = reg_cycle;
      reg_current.start_epoch = core_epoch;
      reg_current.start_handshakes = handshakes;
      reg_current.was_quiet = !outstanding() && cycle - last_handshake_cycle > 64 && cycle - last_release_cycle > 64
                              && rst_n === 1'b1;
      reg_current.was_still = cycle - last_handshake_cycle > 64 && cycle - last_release_cycle > 64 && rst_n === 1'b1;
      reg_current.clean = rst_n === 1'b1 && cycle - last_release_cycle > 16 && reg_high_run >= 4 && !reg_early;
      reg_current.ack_low = ack_low_edges;
      reg_current.reg_settled = reg_high_run >= 16;
      reg_current.request_time = -1.0;
      reg_current.request_cycle = cycle;
      reg_current.sample_first = cycle;
      reg_current.sample_last = cycle;
      reg_ack_old = reg_early;
      if (reg_early)
        reg_early_count++;
      core_low_seen = rst_n !== 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        reg_current.low_total[c] = history[(cycle - COUNTER_LAG) % 16][c];
        reg_current.base_low_start[c] = base_low[c];
      end
      reg_current.scratch_start = scratch_values;
      reg_current.control_start = control_values;
      reg_write <= reg_current.write;
      reg_addr <= reg_current.address;
      reg_wdata <= reg_current.wdata;
      reg_req <= 1'b1;
      reg_raise_time = $realtime;
      reg_state = 1;
    end
  endtask

  // every reg_clk edge: reset phases, the handshake rules, then the requester
  task automatic reg_step();
    reg_cycle++;
    if (reg_rst_n !== 1'b1) begin
      reg_low_run++;
      reg_high_run = 0;
      reg_reset_seen = 1;
    end else begin
      reg_low_run = 0;
      reg_high_run++;
    end

    if (reg_low_run >= 3 || (reg_reset_seen && reg_high_run == 1)) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b at the edge %0d after reg_rst_n fell", reg_ack, reg_low_run));
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %08x at the edge %0d after reg_rst_n fell", reg_rdata, reg_low_run));
    end
    if (reg_checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown out of reset");
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %08x while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !ack_before && reg_low_run == 0 && (reg_req !== 1'b1 || !req_before))
        fail("reg_ack rose with no request pending");
      if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack was high", rdata_before, reg_rdata));
      if (reg_ack === 1'b0 && ack_before && req_before && reg_low_run == 0 && !core_low_seen && !reg_ack_old)
        fail("reg_ack fell while reg_req was still high");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
    rdata_before = reg_rdata;
    ack_low_edges = reg_ack === 1'b0 ? ack_low_edges + 1 : 0;

    reg_request_step();
  endtask

  always @(posedge reg_clk)
    if (!finished)
      reg_step();

  function automatic bit [31:0] masked_write(bit [7:0] address, bit [31:0] value);
    return address == ADDR_CONTROL ? (value & 32'hF) : value;
  endfunction

  // The third clk edge after the reg_clk edge R that first sees reg_req high, or -1 when R
  // lies within EDGE_MARGIN of a clk edge.
  function automatic longint request_sample(access_t access);
    longint first;
    if (access.request_time < 0.0)
      return -1;
    first = access.request_cycle + 1;
    if (first < 2 || cycle - first >= EDGE_HISTORY - 1)
      return -1;
    if (edge_time[first % EDGE_HISTORY] - access.request_time < EDGE_MARGIN
        || access.request_time - edge_time[(first - 1) % EDGE_HISTORY] < EDGE_MARGIN)
      return -1;
    return first + 2;
  endfunction

  // The read's sampling edge S, or -1 where S is open: a request raised less than three
  // reg_clk cycles after reg_ack fell, an access near a reset, or R close to a clk edge.
  function automatic longint sampling_edge(access_t access);
    if (!access.done || !access.clean || access.core_overlap || !access.reg_settled || access.ack_low < 3)
      return -1;
    return request_sample(access);
  endfunction

  // the bench's register model after an access, and the check of a read
  task automatic reg_account(access_t access);
    longint low;
    longint high;
    int c;
    bit [31:0] value;
    bit [31:0] reset_value;
    longint sample;
    longint first;
    longint last;
    int idle;

    // an abandoned write may still land until a later access has been answered
    if (access.done && access.start_reg_cycle > abandon_reg_cycle) begin
      scratch_pending.delete();
      control_pending.delete();
    end

    if (access.write) begin
      value = masked_write(access.address, access.wdata);
      if (access.address == ADDR_SCRATCH || access.address == ADDR_CONTROL) begin
        reset_value = access.address == ADDR_SCRATCH ? 32'h0 : CONTROL_RESET;
        if (!access.done) begin
          if (access.address == ADDR_SCRATCH) begin
            scratch_values.push_back(value);
            scratch_pending.push_back(value);
          end else begin
            control_values.push_back(value);
            control_pending.push_back(value);
          end
          abandon_reg_cycle = access.start_reg_cycle;
        end else if (access.core_overlap) begin
          if (access.address == ADDR_SCRATCH)
            scratch_values = '{value, reset_value};
          else
            control_values = '{value, reset_value};
        end else begin
          if (access.address == ADDR_SCRATCH)
            scratch_values = '{value};
          else
            control_values = '{value};
        end
      end
      if (access.address == ADDR_CLEAR && access.done) begin
        for (c = 0; c < COUNTERS; c++) begin
          base_low[c] = access.low_total[c];
          base_high[c] = access.high_total[c];
        end
      end
      return;
    end
    if (!access.done)
      return;

    value = access.rdata;
    if (access.exact && value !== access.want)
      fail($sformatf("read of 0x%02x gave %08x, expected %08x", access.address, value, access.want));
    case (access.address)
      ADDR_ID:
        if (value !== ID_VALUE)
          fail($sformatf("ID read %08x", value));
      ADDR_CONFIG:
        if (value !== CONFIG_VALUE)
          fail($sformatf("CONFIG read %08x, expected %08x", value, CONFIG_VALUE));
      ADDR_CONTROL, ADDR_SCRATCH: begin
        bit [31:0] allowed[$];
        allowed = access.address == ADDR_SCRATCH ? scratch_values : control_values;
        if (access.core_overlap) begin
          allowed = access.address == ADDR_SCRATCH ? access.scratch_start : access.control_start;
          foreach (scratch_values[k])
            if (access.address == ADDR_SCRATCH)
              allowed.push_back(scratch_values[k]);
          foreach (control_values[k])
            if (access.address == ADDR_CONTROL)
              allowed.push_back(control_values[k]);
          allowed.push_back(access.address == ADDR_SCRATCH ? 32'h0 : CONTROL_RESET);
        end
        if (!member(value, allowed))
          fail($sformatf("%s read %08x, expected one of%s", access.address == ADDR_SCRATCH ? "SCRATCH" : "CONTROL",
                         value, list_of(allowed)));
        if (access.address == ADDR_SCRATCH)
          scratch_values = access.core_overlap ? '{value, 32'h0} : '{value};
        else
          control_values = access.core_overlap ? '{value, CONTROL_RESET} : '{value};
      end
      ADDR_STATUS: begin
        if (value[7:4] !== 4'h0)
          fail($sformatf("STATUS %08x reports a lane error", value));
        if (value[15:10] !== 6'h0 || value[31:25] !== 7'h0)
          fail($sformatf("STATUS %08x has reserved bits set", value));
        if (value[19:16] > 4'd8)
          fail($sformatf("STATUS %08x has more blocks waiting than four lanes hold", value));
        if (access.quiet && value !== STATUS_IDLE)
          fail($sformatf("STATUS %08x with the tile idle", value));

        // IDLE at S where the read defines it, else wherever the access may have sampled it
        sample = sampling_edge(access);
        first = sample >= 0 ? sample : access.sample_first;
        last = sample >= 0 ? sample : access.sample_last;
        idle = port_events.idle_over(first, last);
        if (idle != 2 && value[24] !== idle[0])
          fail($sformatf("STATUS %08x: IDLE read %b, expected %b at %s;%s", value, value[24], idle[0],
                         sample >= 0 ? $sformatf("S = %0d", sample)
                                     : $sformatf("every edge from %0d to %0d", first, last),
                         port_events.describe(last)));
        // a lane leaves its last block before the block's out_last beat is taken
        if (access.still && (value[23:20] & ~value[3:0]) !== 4'h0)
          fail($sformatf("STATUS %08x: a lane holds a block but is not busy", value));
        if (access.still && (value[19:16] !== 4'(access.waiting) || value[8] !== access.ingest_inside
                             || value[9] !== access.egress_inside))
          fail($sformatf("STATUS %08x with no transfer for 64 cycles: %0d blocks waiting, ingest %0s, egress %0s",
                         value, access.waiting, access.ingest_inside ? "inside a block" : "between blocks",
                         access.egress_inside ? "inside a block" : "between blocks"));
      end
      ADDR_BLOCKS_IN, ADDR_BLOCKS_OUT, ADDR_SYMBOLS_IN, ADDR_TRUNCATED, ADDR_EMPTY: begin
        c = int'(access.address) - int'(ADDR_BLOCKS_IN);
        if (access.core_overlap) begin
          low = 0;
          high = access.high_total[c] - (access.base_low_start[c] < base_low[c] ? access.base_low_start[c] : base_low[c]);
        end else begin
          low = access.low_total[c] - base_high[c];
          if (low < 0)
            low = 0;
          high = access.high_total[c] - base_low[c];
        end
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("counter 0x%02x read %0d, expected %0d to %0d", access.address, value, low, high));
      end
      default:
        if (value !== 32'h0)
          fail($sformatf("read of 0x%02x gave %08x, expected zero", access.address, value));
    endcase
  endtask

  task automatic reg_push(bit write, bit [7:0] address, bit [31:0] wdata, output int number, input bit exact = 0,
                          input bit [31:0] want = 0, input bit eager = 0);
    access_t request;
    request.eager = eager;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.exact = exact;
    request.want = want;
    number = reg_issued;
    reg_issued++;
    reg_queue.push_back(request);
  endtask

  task automatic reg_wait(int number, output access_t access);
    while (!reg_results.exists(number))
      @(posedge reg_clk);
    access = reg_results[number];
    reg_results.delete(number);
  endtask

  task automatic reg_op(bit write, bit [7:0] address, bit [31:0] wdata, output access_t access, input bit exact = 0,
                        input bit [31:0] want = 0);
    int number;
    reg_push(write, address, wdata, number, exact, want);
    reg_wait(number, access);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value, output bit done);
    access_t access;
    reg_op(0, address, rng_register.next(), access);
    value = access.rdata;
    done = access.done;
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] want);
    access_t access;
    reg_op(0, address, rng_register.next(), access, 1, want);
    if (!access.done)
      fail($sformatf("read of 0x%02x abandoned", address));
  endtask

  task automatic reg_write_value(bit [7:0] address, bit [31:0] value);
    access_t access;
    reg_op(1, address, value, access);
  endtask

  // background register traffic
  bit reg_traffic_on;
  bit reg_traffic_running;
  bit reg_allow_clear;
  bit reg_allow_control;

  task automatic reg_traffic();
    bit [7:0] address;
    bit [31:0] value;
    int number;
    access_t access;
    reg_traffic_running = 1;
    while (reg_traffic_on && !finished) begin

      // one to three requests back to back, some raised before reg_ack falls
      repeat (rng_register.range(1, 3)) begin
        case (rng_register.range(0, 9))
          0, 1, 2: reg_push(0, 8'(rng_register.range(0, 10)), 0, number);
          3: reg_push(0, 8'(rng_register.range(11, 255)), 0, number);
          4, 5: reg_push(1, ADDR_SCRATCH, rng_register.next(), number);
          6: begin
            address = rng_register.chance(50) ? 8'(rng_register.range(0, 8)) : 8'(rng_register.range(11, 255));
            if (address == ADDR_CONTROL)
              address = ADDR_ID;
            reg_push(1, address, rng_register.next(), number);
          end
          7: if (reg_allow_control) begin
               value = rng_register.chance(50) ? 32'hFFFFFFFF : (rng_register.next() | 32'h1);
               reg_push(1, ADDR_CONTROL, value, number);
             end else begin
               reg_push(0, ADDR_CONTROL, 0, number);
             end
          8: if (reg_allow_clear)
               reg_push(1, ADDR_CLEAR, rng_register.next(), number);
             else
               reg_push(0, ADDR_SCRATCH, 0, number);
          default: reg_push(0, ADDR_STATUS, 0, number);
        endcase
        reg_queue[reg_queue.size() - 1].eager = rng_register.chance(20);
      end
      reg_wait(number, access);
      repeat (rng_register.range(0, 3))
        @(posedge reg_clk);
    end
    reg_traffic_running = 0;
  endtask

  task automatic reg_traffic_stop();
    reg_traffic_on = 0;
    while (reg_traffic_running)
      @(posedge reg_clk);
  endtask

  // scenario helpers

  task automatic send(Block block);
    send_queue.push_back(block);
  endtask

  task automatic send_text(byte unsigned text[], string kind, int style = -1);
    if (style < 0)
      style = rng_scenario.range(0, 2);
    send(make_block(text, style, rng_scenario, kind));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    while (outstanding() && !finished)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_accepted(longint count);
    while (blocks_accepted < count && !finished)
      @(posedge clk);
  endtask

  // Each reset ends with a beat offered, out_ready high and a register request
  // pending, so that every port sees an access in the first cycle after it.
  task automatic first_accesses();
    byte unsigned text[];
    int number;
    if (!driving && send_queue.size() == 0) begin
      random_bytes(text, rng_scenario.range(1, 40), 4, rng_scenario);
      send_text(text, "after reset");
    end
    ready_boost = 3;
    if (reg_state == 0 && reg_queue.size() == 0)
      reg_push(0, rng_scenario.chance(50) ? ADDR_ID : ADDR_SCRATCH, 0, number);
  endtask

  task automatic hold_rst_n(int cycles);
    rst_n = 1'b0;
    #(cycles * clk_period);
    first_accesses();
    rst_n = 1'b1;
  endtask

  task automatic hold_reg_rst_n(int cycles);
    reg_rst_n = 1'b0;
    #(cycles * REG_PERIOD);
    first_accesses();
    reg_rst_n = 1'b1;
  endtask

  // a reset at a random phase within a cycle of its own clock
  task automatic pulse_rst_n(int cycles);
    @(posedge clk);
    #(rng_scenario.fraction(0.05, 0.95) * clk_period);
    hold_rst_n(cycles);
  endtask

  task automatic pulse_reg_rst_n(int cycles);
    @(posedge reg_clk);
    #(rng_scenario.fraction(0.05, 0.95) * REG_PERIOD);
    hold_reg_rst_n(cycles);
  endtask

  // Cycle figures of seed 1, measured on the RTL, each with 5% added. A run of that seed fails
  // above them, so a slower lane, engine or dispatch shows even where every result is right.
  function automatic longint cycle_limit_of(string figure);
    case (figure)
      "workload_window_cycles": return 35747 * 105 / 100;
      "typical_block_cycles": return 7992 * 105 / 100;
      "homopolymer_cycles": return 6951 * 105 / 100;
      "repetitive_window_cycles": return 43064 * 105 / 100;
      default: return 0;
    endcase
  endfunction

  task automatic cycle_figure(string figure, longint cycles);
    longint limit;
    $display("FIGURE %s %0d", figure, cycles);
    limit = cycle_limit_of(figure);
    if (seed == 1 && limit > 0 && cycles > limit)
      fail($sformatf("%s is %0d, above the limit of %0d", figure, cycles, limit));
  endtask

  // runs

  // Steady-state rate of a sustained stream, from the first beat of the fifth block, when every
  // lane is busy, to the first beat of the last block. It fails below 400 symbols a kilocycle.
  task automatic throughput_window(int blocks, string prefix);
    int first;
    int last;
    longint symbols;
    longint cycles;
    first = 4;
    last = blocks - 1;
    if (accept_cycle.size() < blocks) begin
      fail($sformatf("%0d of %0d blocks accepted, no throughput window", accept_cycle.size(), blocks));
      return;
    end
    symbols = 0;
    for (int b = first; b < last; b++)
      symbols += accept_length[b];
    cycles = accept_cycle[last] - accept_cycle[first];
    $display("steady state: %0d symbols in %0d cycles", symbols, cycles);
    $display("FIGURE %ssymbols_per_kilocycle %0d", prefix, cycles > 0 ? (symbols * 1000) / cycles : 0);
    if (symbols * 1000 < 400 * cycles)
      fail("the tile takes fewer than 400 symbols a kilocycle");
    cycle_figure({prefix == "" ? "workload_" : prefix, "window_cycles"}, cycles);
  endtask

  task automatic run_workload();
    int blocks;
    blocks = 24;
    in_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 95;
    for (int b = 0; b < blocks; b++)
      send(genomic_block(MAX_SYMBOLS, (b % 3 == 2) ? 1 : 0, rng_scenario));
    wait_idle();
    throughput_window(blocks, "");
  endtask

  task automatic run_archive();
    in_gap_percent = 20;
    ready_mode = 1;
    ready_percent = 80;
    for (int b = 0; b < 14; b++)
      send(archive_block(b < 10 ? MAX_SYMBOLS : rng_scenario.range(100, 1023), rng_scenario));
    wait_idle();
  endtask

  // one block alone on an idle tile, its latency from first beat to last egress beat
  task automatic send_alone(byte unsigned text[], string kind, string figure = "");
    int number;
    wait_idle();
    number = serial;
    send_text(text, kind, 0);
    wait_idle();
    if (figure != "" && deliver_cycle.exists(number))
      cycle_figure(figure, deliver_cycle[number] - accept_cycle[number]);
  endtask

  // Blocks sent with egress stopped fill the lanes in order, two each, so four copies of a
  // case in a group of eight reach four different lanes.
  task automatic send_spread(Block blocks[$]);
    int position;
    int group;
    int limit;
    int mode;
    longint count;
    bit [31:0] value;
    bit done;
    position = 0;
    while (position < blocks.size() && !finished) begin
      mode = ready_mode;
      ready_mode = 2;
      count = blocks_accepted;
      group = 0;
      while (group < 8 && position < blocks.size()) begin
        send(blocks[position]);
        position++;
        group++;
      end
      limit = 40000;
      while (blocks_accepted < count + group && limit > 0 && !finished) begin
        @(posedge clk);
        limit--;
      end

      // eight blocks held means two in every lane
      if (group == 8) begin
        wait_cycles(80);
        reg_read(ADDR_STATUS, value, done);
        if (value !== 32'h00F8_000F)
          fail($sformatf("STATUS %08x with eight blocks held", value));
      end
      ready_mode = mode;
      wait_idle();
    end
  endtask

  // copies of a text, framed in turn cleanly, with junk, and with an extra empty beat
  task automatic add_copies(ref Block blocks[$], input byte unsigned text[], input string kind, input int copies = 4);
    for (int copy = 0; copy < copies; copy++)
      blocks.push_back(make_block(text, copy % 3, rng_scenario, kind));
  endtask

  // a block of count symbols from low to low + letters - 1
  function automatic void letters_from(ref byte unsigned text[], input int count, input int low, input int letters);
    text = new[count];
    foreach (text[k])
      text[k] = byte'(low + rng_scenario.range(0, letters - 1));
  endfunction

  task automatic run_edge();
    byte unsigned text[];
    Block blocks[$];
    Block block;
    in_gap_percent = 5;
    ready_mode = 1;
    ready_percent = 90;

    genomic_typical(text, MAX_SYMBOLS, rng_scenario);
    send_alone(text, "genomic", "typical_block_cycles");
    repeat_text(text, MAX_SYMBOLS, "A");
    send_alone(text, "homopolymer", "homopolymer_cycles");

    // lengths
    from_string(text, "Q");
    add_copies(blocks, text, "one symbol");
    from_string(text, "QA");
    add_copies(blocks, text, "two symbols");
    from_string(text, "AQ");
    add_copies(blocks, text, "two symbols");
    from_string(text, "bb");
    add_copies(blocks, text, "two equal symbols");
    from_string(text, "BAB");
    add_copies(blocks, text, "three symbols");
    random_bytes(text, 7, 3, rng_scenario);
    add_copies(blocks, text, "seven symbols");
    random_bytes(text, 9, 3, rng_scenario);
    add_copies(blocks, text, "nine symbols");
    random_bytes(text, 1023, 4, rng_scenario);
    add_copies(blocks, text, "1023 symbols", 1);
    genomic_typical(text, MAX_SYMBOLS, rng_scenario);
    add_copies(blocks, text, "1024 symbols", 1);

    // one symbol throughout
    fill_text(text, MAX_SYMBOLS, 8'h00);
    add_copies(blocks, text, "zeros", 1);
    fill_text(text, 1023, 8'hFF);
    add_copies(blocks, text, "ones", 1);
    repeat_text(text, 37, "G");
    add_copies(blocks, text, "short homopolymer");

    // periodic, some with long LMS substrings that repeat
    repeat_text(text, MAX_SYMBOLS, "ab");
    add_copies(blocks, text, "period 2", 1);
    repeat_text(text, 1000, "abc");
    add_copies(blocks, text, "period 3", 1);
    repeat_text(text, 999, "abaabab");
    add_copies(blocks, text, "period 7", 1);
    repeat_text(text, MAX_SYMBOLS, "ACGTACGTACGA");
    add_copies(blocks, text, "period 12", 1);
    repeat_text(text, 440, "AAAAAAAAAAB");
    add_copies(blocks, text, "runs of 10");
    repeat_text(text, 640, "CAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAT");
    add_copies(blocks, text, "runs of 63");

    // nested periods: runs of one name in the reduced string, so the engines recurse again
    for (int run = 8; run <= 40; run += 32) begin
      string unit;
      unit = "";
      for (int k = 0; k < run; k++)
        unit = {unit, "AB"};
      unit = {unit, "AAB"};
      repeat_text(text, MAX_SYMBOLS, unit);
      add_copies(blocks, text, "nested period");
    end
    for (int copy = 0; copy < 2; copy++) begin
      nested_units(text, MAX_SYMBOLS - 8 * copy, rng_scenario);
      add_copies(blocks, text, "nested units", 1);
    end

    // alternating low and high symbols: an LMS position at every other symbol, so the
    // reduced string has about 511 names, of up to 8 or 512 different values
    for (int letters = 2; letters <= 8; letters *= 4) begin
      text = new[MAX_SYMBOLS - (letters == 8 ? 1 : 0)];
      foreach (text[k])
        text[k] = (k % 2 == 0) ? byte'(8'h10 + rng_scenario.range(0, letters - 1))
                               : byte'(8'h80 + rng_scenario.range(0, letters - 1));
      add_copies(blocks, text, "alternating");
    end

    // with copied stretches: the deeper levels' bucket starts, or their text, do not fit beside
    // the engine's level 0 and are read from the suffix-array space
    for (int copy = 0; copy < 2; copy++) begin
      alternating_copies(text, MAX_SYMBOLS, copy == 0 ? 4 : 20, rng_scenario);
      add_copies(blocks, text, "alternating with copies", 1);
    end

    // symbol ranges with each parity of their ends
    letters_from(text, 300, 8'h41, 2);
    add_copies(blocks, text, "range 41 to 42");
    letters_from(text, 300, 8'h42, 2);
    add_copies(blocks, text, "range 42 to 43");
    letters_from(text, 300, 8'h00, 3);
    add_copies(blocks, text, "range 00 to 02");
    letters_from(text, 300, 8'hFD, 3);
    add_copies(blocks, text, "range fd to ff");
    letters_from(text, 400, 8'h00, 256);
    add_copies(blocks, text, "all bytes");

    // empty blocks between others
    text = new[0];
    add_copies(blocks, text, "empty");
    random_bytes(text, 5, 4, rng_scenario);
    add_copies(blocks, text, "five symbols");

    // over-long, and the 1,024-symbol boundary with a last beat that adds nothing
    genomic_typical(text, 1100, rng_scenario);
    add_copies(blocks, text, "1100 symbols", 1);
    random_bytes(text, 1025, 256, rng_scenario);
    add_copies(blocks, text, "1025 symbols");
    random_bytes(text, 1031, 4, rng_scenario);
    add_copies(blocks, text, "1031 symbols", 1);
    random_bytes(text, 1033, 4, rng_scenario);
    add_copies(blocks, text, "1033 symbols");
    repeat_text(text, 2050, "A");
    add_copies(blocks, text, "2050 symbols of one", 1);
    archive_text(text, 1500, 600, rng_scenario);
    add_copies(blocks, text, "1500 symbols with zero tail", 1);
    genomic_typical(text, MAX_SYMBOLS, rng_scenario);
    for (int copy = 0; copy < 4; copy++) begin
      block = make_block(text, 2, rng_scenario, "1024 symbols and an empty last beat");
      block.beat_keep[block.beats - 1] = copy == 0 ? 8'h00 : 8'(rng_scenario.next() & 8'hFE);
      blocks.push_back(block);
    end

    // hazard strings
    from_string(text, "CAAABBA");
    add_copies(blocks, text, "hazard");
    from_string(text, "mmiissiissii");
    add_copies(blocks, text, "hazard");
    from_string(text, "ACGTACGTACGA");
    add_copies(blocks, text, "hazard");
    from_string(text, "mississippi");
    add_copies(blocks, text, "hazard");
    from_string(text, "abracadabra");
    add_copies(blocks, text, "hazard");

    send_spread(blocks);
  endtask

  // every value of in_keep on a last beat, ordered by symbol count and dealt over the four
  // lanes, with the counts that few values give repeated so that each lane sees every count
  task automatic run_keep();
    Block blocks[$];
    Block block;
    byte unsigned text[];
    int values[$];
    int count;
    int preceding;
    int keep;
    in_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 85;
    for (int wanted = 0; wanted <= 8; wanted++) begin
      values.delete();
      for (int value = 0; value < 256; value++) begin
        count = 0;
        while (count < 8 && value[count])
          count++;
        if (count == wanted)
          values.push_back(value);
      end
      while (values.size() % 4 != 0 || values.size() < 4)
        values.push_back(values[rng_scenario.range(0, values.size() - 1)]);
      foreach (values[v]) begin
        keep = values[v];
        preceding = rng_scenario.range(0, 2);
        random_bytes(text, 8 * preceding + wanted, rng_scenario.chance(50) ? 4 : 256, rng_scenario);
        block = make_block(text, 1, rng_scenario, "keep");
        if (wanted == 0 && preceding > 0) begin
          // a last beat with no symbol comes after the full beats
          block.beats = preceding + 1;
          block.wire_bytes = new[8 * block.beats](block.wire_bytes);
          for (int k = 8 * preceding; k < 8 * block.beats; k++)
            block.wire_bytes[k] = 8'(rng_scenario.next());
          block.beat_keep = new[block.beats](block.beat_keep);
          for (int b = 0; b < preceding; b++)
            block.beat_keep[b] = 8'(rng_scenario.next());
        end
        block.beat_keep[block.beats - 1] = 8'(keep);
        blocks.push_back(block);
      end
    end
    send_spread(blocks);
  endtask

  task automatic run_backpressure();
    longint count;
    int limit;
    in_gap_percent = 15;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin ready_mode = 1; ready_percent = 50; end
        1: begin ready_mode = 3; end
        2: begin ready_mode = 1; ready_percent = 10; end
        default: begin ready_mode = 1; ready_percent = 70; end
      endcase
      count = blocks_accepted;
      for (int b = 0; b < 3; b++)
        send(mixed_block(mixed_length(rng_scenario), rng_scenario));
      if (phase >= 3) begin
        // long stall, possibly inside a block
        wait_accepted(count + 2);
        ready_mode = 2;
        wait_cycles(rng_scenario.range(3000, 15000));
        ready_mode = 1;
      end
      wait_idle();
    end

    // with egress stopped the tile fills to eight blocks and takes no ninth
    note("egress stopped: eight blocks held");
    ready_mode = 2;
    for (int b = 0; b < 10; b++)
      send(genomic_block(rng_scenario.range(16, 120), rng_scenario.range(0, 2), rng_scenario));
    limit = 40000;
    while (held() < HELD_LIMIT && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    wait_cycles(2000);
    if (held() != HELD_LIMIT)
      fail($sformatf("%0d blocks held with egress stopped, %0d expected", held(), HELD_LIMIT));
    ready_mode = 1;
    wait_idle();
  endtask

  // streams of blocks from the reference model: the beats to send and the egress they must give
  logic [75:0] case_in[0:8191];
  logic [67:0] case_out[0:32767];

  task automatic read_stream(string name, ref Block blocks[$], ref logic [64:0] file_beats[$]);
    Block block;
    int first;
    int beats;
    int count;
    byte unsigned symbols[$];

    // unread lines keep a top bit set, which no case line has
    foreach (case_in[k])
      case_in[k] = '1;
    foreach (case_out[k])
      case_out[k] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
    for (int k = 0; k <= $high(case_out) && case_out[k][67:65] == 3'b000; k++)
      file_beats.push_back(case_out[k][64:0]);
    if (case_in[0][75:73] != 3'b000 || file_beats.size() == 0)
      fail($sformatf("the files of %s are missing or empty", name));

    first = 0;
    while (first <= $high(case_in) && case_in[first][75:73] == 3'b000) begin
      beats = 1;
      while (case_in[first + beats - 1][72] !== 1'b1)
        beats++;
      block = new();
      block.kind = name;
      block.beats = beats;
      block.wire_bytes = new[8 * beats];
      block.beat_keep = new[beats];
      symbols.delete();
      for (int b = 0; b < beats; b++) begin
        block.beat_keep[b] = case_in[first + b][71:64];
        count = b == beats - 1 ? keep_count(case_in[first + b][71:64]) : 8;
        for (int k = 0; k < 8; k++) begin
          block.wire_bytes[8 * b + k] = case_in[first + b][8 * k +: 8];
          if (k < count)
            symbols.push_back(case_in[first + b][8 * k +: 8]);
        end
      end
      block.text = new[symbols.size()];
      foreach (symbols[k])
        block.text[k] = symbols[k];
      blocks.push_back(block);
      first += beats;
    end
  endtask

  // the directed cases back to back, each block as the file gives it
  task automatic run_cases();
    Block blocks[$];
    Expect reference_block;
    logic [64:0] file_beats[$];
    int position;
    int disagreements;
    bit [31:0] low;
    bit [31:0] high;

    read_stream("sequence", blocks, file_beats);
    in_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;

    // the bench's own reference against the case files, before anything is sent
    disagreements = 0;
    position = 0;
    foreach (blocks[b]) begin
      send(blocks[b]);
      reference_block = new();
      reference_block.length = blocks[b].text.size();
      reference_block.n = reference_block.length > MAX_SYMBOLS ? MAX_SYMBOLS : reference_block.length;
      reference_block.truncated = reference_block.length > MAX_SYMBOLS;
      reference_block.text = new[reference_block.n];
      foreach (reference_block.text[k])
        reference_block.text[k] = blocks[b].text[k];
      reference(reference_block);
      for (int k = 0; k < reference_block.n || (k == 0 && reference_block.n == 0); k += 2) begin
        low = k < reference_block.n ? reference_block.entries[k] : '0;
        high = k + 1 < reference_block.n ? reference_block.entries[k + 1] : '0;
        if (position >= file_beats.size() || file_beats[position] !== {k + 2 >= reference_block.n, high, low})
          disagreements++;
        position++;
      end
    end
    if (disagreements != 0 || position != file_beats.size())
      fail($sformatf("the bench's reference differs from the case files in %0d of %0d beats", disagreements,
                     file_beats.size()));
    else
      $display("%0d case blocks, %0d egress beats, the bench's reference agrees with the case files", blocks.size(),
               file_beats.size());

    case_beats = file_beats;
    wait_idle();
    if (case_beats.size() != 0)
      fail($sformatf("%0d beats of the case files never left", case_beats.size()));
  endtask

  // Repetitive genomic blocks from the reference model, back to back. Every block needs the
  // recursion, so the lanes also meet at the engines.
  task automatic run_repetitive();
    Block blocks[$];
    logic [64:0] file_beats[$];
    read_stream("repetitive", blocks, file_beats);
    in_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 95;
    foreach (blocks[b])
      send(blocks[b]);
    case_beats = file_beats;
    wait_idle();
    if (case_beats.size() != 0)
      fail($sformatf("%0d beats of the repetitive stream never left", case_beats.size()));
    throughput_window(blocks.size(), "repetitive_");
    if (blocks_reduced != blocks_accepted)
      fail($sformatf("only %0d of %0d blocks repeat LMS names, so not every lane used the recursion partition",
                     blocks_reduced, blocks_accepted));
  endtask

  task automatic run_random();
    in_gap_percent = 25;
    ready_mode = 1;
    ready_percent = 75;
    for (int b = 0; b < 40; b++)
      send(random_block(rng_scenario.range(1, MAX_SYMBOLS), rng_scenario));
    wait_idle();
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit done;
    int lanes;
    longint count;
    int number;
    access_t access;
    Block block;

    note("reset values");
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONFIG, CONFIG_VALUE);
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    reg_expect(ADDR_STATUS, STATUS_IDLE);
    for (int a = ADDR_BLOCKS_IN; a <= ADDR_EMPTY; a++)
      reg_expect(8'(a), 32'h0);
    reg_expect(ADDR_SCRATCH, 32'h0);
    reg_expect(ADDR_CLEAR, 32'h0);

    note("requests raised while reg_ack is still high");
    for (int k = 0; k < 8; k++) begin
      reg_push(k % 3 == 1, k % 3 == 0 ? ADDR_ID : ADDR_SCRATCH, 32'h1111_1111 * k, number, 0, 0, 1);
      reg_push(0, k % 2 ? ADDR_CONFIG : ADDR_SCRATCH, 0, number, 0, 0, 1);
    end
    reg_wait(number, access);

    note("every address read and written while blocks pass");
    in_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    for (int b = 0; b < 10; b++)
      send(mixed_block(mixed_length(rng_scenario), rng_scenario));
    reg_write_value(ADDR_SCRATCH, 32'hA5A5_5A5A);
    for (int a = 0; a < 256; a++) begin
      reg_read(8'(a), value, done);
      if (a != ADDR_CONTROL && a != ADDR_CLEAR && a != ADDR_SCRATCH && (a < 11 || a % 7 == 0 || (a & 15) == 9
                                                                        || (a & 15) == 2 || (a & 15) == 10))
        reg_write_value(8'(a), rng_register.next());
    end
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A);
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      reg_write_value(ADDR_SCRATCH, 32'h1 << bit_number);
      reg_expect(ADDR_SCRATCH, 32'h1 << bit_number);
    end
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'hF);
    wait_idle();

    note("counters exact when idle, then cleared");
    reg_expect(ADDR_BLOCKS_IN, 32'(total[COUNT_BLOCKS_IN] - base_high[COUNT_BLOCKS_IN]));
    reg_expect(ADDR_BLOCKS_OUT, 32'(total[COUNT_BLOCKS_OUT] - base_high[COUNT_BLOCKS_OUT]));
    reg_expect(ADDR_SYMBOLS_IN, 32'(total[COUNT_SYMBOLS_IN] - base_high[COUNT_SYMBOLS_IN]));
    reg_expect(ADDR_TRUNCATED, 32'(total[COUNT_TRUNCATED] - base_high[COUNT_TRUNCATED]));
    reg_expect(ADDR_EMPTY, 32'(total[COUNT_EMPTY] - base_high[COUNT_EMPTY]));
    reg_expect(ADDR_STATUS, STATUS_IDLE);
    reg_write_value(ADDR_CLEAR, 32'h1);
    for (int a = ADDR_BLOCKS_IN; a <= ADDR_EMPTY; a++)
      reg_expect(8'(a), 32'h0);

    note("background traffic with clears and lane enables changing");
    reg_allow_clear = 1;
    reg_allow_control = 1;
    reg_traffic_on = 1;
    fork
      reg_traffic();
    join_none
    for (int b = 0; b < 10; b++)
      send(mixed_block(mixed_length(rng_scenario), rng_scenario));
    begin
      byte unsigned text[];
      genomic_typical(text, 1030, rng_scenario);
      send_text(text, "over-long");
      text = new[0];
      send_text(text, "empty");
    end
    wait_idle();
    reg_traffic_stop();
    reg_write_value(ADDR_CONTROL, CONTROL_RESET);

    note("no lane enabled: the next block is not taken");
    reg_write_value(ADDR_CONTROL, 32'h0);
    watch_paused = 1;
    count = blocks_accepted;
    send(genomic_block(64, 0, rng_scenario));
    wait_cycles(2000);
    if (blocks_accepted != count || parse_inside || (driving && drive_beat > 0))
      fail("a block was taken with every lane disabled");
    reg_expect(ADDR_STATUS, STATUS_IDLE);

    note("lane 2 alone holds one finished and one loaded block, then refuses a third");
    ready_mode = 2;
    reg_write_value(ADDR_CONTROL, 32'h4);
    send(genomic_block(64, 0, rng_scenario));
    wait_accepted(count + 2);
    wait_cycles(3000);
    reg_read(ADDR_STATUS, value, done);
    if (value !== 32'h0042_0004)
      fail($sformatf("STATUS %08x with lane 2 holding two blocks", value));
    send(genomic_block(64, 0, rng_scenario));
    wait_cycles(3000);
    if (blocks_accepted != count + 2 || parse_inside)
      fail("lane 2 took a third block while holding two");
    reg_read(ADDR_STATUS, value, done);
    if (value[3:0] !== 4'h4)
      fail($sformatf("STATUS %08x with only lane 2 enabled", value));
    ready_mode = 1;
    ready_percent = 90;
    wait_idle();
    watch_paused = 0;

    note("lanes 1 and 3: two long blocks go to lane 1 then lane 3");
    reg_write_value(ADDR_CONTROL, 32'hA);
    ready_mode = 2;
    in_gap_percent = 0;
    count = blocks_accepted;
    send(genomic_block(MAX_SYMBOLS, 0, rng_scenario));
    send(genomic_block(MAX_SYMBOLS, 0, rng_scenario));
    wait_accepted(count + 2);
    wait_cycles(80);
    reg_read(ADDR_STATUS, value, done);
    if (value !== 32'h00A2_000A)
      fail($sformatf("STATUS %08x after two blocks with lanes 1 and 3 enabled", value));
    ready_mode = 1;
    wait_idle();

    note("lowest lane first: four long blocks fill the four lanes in order");
    reg_write_value(ADDR_CONTROL, 32'hF);
    ready_mode = 2;
    count = blocks_accepted;
    for (int b = 0; b < 4; b++) begin
      send(genomic_block(MAX_SYMBOLS, 0, rng_scenario));
      wait_accepted(count + b + 1);
      wait_cycles(80);
      reg_read(ADDR_STATUS, value, done);
      lanes = ((1 << (b + 1)) - 1) * 32'h0010_0001 + ((b + 1) << 16);
      if (value !== 32'(lanes))
        fail($sformatf("STATUS %08x after block %0d of four", value, b + 1));
    end

    note("inside a block on both sides");
    block = genomic_block(200, 0, rng_scenario);
    block.pause_after = 10;
    send(block);
    while (!in_hold)
      @(posedge clk);
    reg_read(ADDR_STATUS, value, done);
    if (value[8] !== 1'b1)
      fail($sformatf("STATUS %08x with ingest paused inside a block", value));
    in_hold = 0;
    ready_mode = 0;
    while (egress_position == 0)
      @(posedge clk);
    ready_mode = 2;
    wait_cycles(4);
    reg_read(ADDR_STATUS, value, done);
    if (value[9] !== 1'b1)
      fail($sformatf("STATUS %08x with egress stalled inside a block", value));
    ready_mode = 1;
    wait_idle();
    reg_expect(ADDR_STATUS, STATUS_IDLE);
  endtask

  // 0 egress inside a block, 1 ingest inside a block, 2 a register access pending, 3 both
  // streams inside a block, 4 any time; a moment that does not come within 20,000 cycles is
  // taken as it is
  task automatic wait_for_moment(int kind);
    int limit;
    bit reached;
    limit = kind == 4 ? rng_scenario.range(200, 6000) : 20000;
    reached = 0;
    while (!reached && limit > 0 && !finished) begin
      @(posedge clk);
      limit--;
      case (kind)
        0: reached = egress_position > 0;
        1: reached = driving && drive_beat > 0;
        2: reached = reg_req === 1'b1;
        3: reached = driving && drive_beat > 0 && egress_position > 0;
        default: reached = 0;
      endcase
    end
    if (kind == 2)
      repeat (rng_scenario.range(0, 6))
        @(posedge reg_clk);
  endtask

  // rst_n alone and reg_rst_n alone, in mid-traffic
  task automatic run_reset_alone();
    in_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 85;
    reg_traffic_on = 1;
    reg_allow_clear = 0;
    reg_allow_control = 0;
    fork
      reg_traffic();
    join_none
    // rst_n in the first five rounds, reg_rst_n in the last five, each at five kinds of moment
    for (int round = 0; round < 10; round++) begin
      for (int b = 0; b < 5; b++)
        send(mixed_block(mixed_length(rng_scenario), rng_scenario));
      wait_for_moment(round % 5);
      if (round < 5)
        pulse_rst_n(rng_scenario.range(4, 20));
      else
        pulse_reg_rst_n(rng_scenario.range(4, 8));
      wait_idle();
    end
    reg_traffic_stop();
  endtask

  // both resets at their minimum length, from a random state
  task automatic run_reset_both();
    real offset;
    bit core_first;
    in_gap_percent = 10;
    reg_traffic_on = 1;
    reg_allow_clear = 0;
    reg_allow_control = 0;
    fork
      reg_traffic();
    join_none
    for (int round = 0; round < 10; round++) begin
      ready_mode = 1;
      ready_percent = rng_scenario.range(30, 100);
      for (int b = 0; b < 4; b++)
        send(mixed_block(mixed_length(rng_scenario), rng_scenario));
      wait_cycles(rng_scenario.range(50, 8000));
      offset = rng_scenario.fraction(0.0, 50.0);
      core_first = rng_scenario.chance(50);
      fork
        begin
          if (!core_first)
            #(offset);
          pulse_rst_n(4);
        end
        begin
          if (core_first)
            #(offset);
          pulse_reg_rst_n(4);
        end
      join
      ready_mode = 1;
      ready_percent = 90;
      wait_idle();
    end
    reg_traffic_stop();
  endtask

  // A STATUS read raised before a core reset of the minimum length, its sampling edge S placed
  // offset edges after E1, while lanes 2 and 3 each hold a finished block.
  task automatic status_across_reset(int offset, output bit [31:0] value);
    longint count;
    longint whole;
    longint sample;
    longint first_low;
    int extra;
    int number;
    real period;
    real start;
    real request_edge;
    real edge_gap;
    real fall_time;
    bit done;
    access_t access;

    // a block of 120 symbols takes about 1,200 cycles in a lane
    reg_write_value(ADDR_CONTROL, 32'hC);
    ready_mode = 2;
    count = blocks_accepted;
    send(short_block(40, 120, "lane 2"));
    send(short_block(40, 120, "lane 3"));
    wait_accepted(count + 2);
    wait_cycles(int'(accept_cycle[accept_cycle.size() - 1] + 2000 - cycle));
    reg_read(ADDR_STATUS, value, done);
    if (value !== 32'h00C2_000C)
      fail($sformatf("STATUS %08x with lanes 2 and 3 each holding a finished block", value));

    // reg_ack low for two edges here, so for three or more when the request rises
    do begin
      @(posedge reg_clk);
      #0.01;
    end while (reg_state != 0 || reg_queue.size() != 0 || ack_low_edges < 2);
    start = $realtime;
    period = clk_edge_period();

    // the first R clear of the clk edges whose E1 is still ahead
    for (extra = 0; extra < 100; extra++) begin
      request_edge = start - 0.01 + (extra + 2) * REG_PERIOD;
      whole = cycle + longint'($floor((request_edge - edge_time[cycle % EDGE_HISTORY]) / period));
      edge_gap = request_edge - clk_edge_ahead(whole);
      sample = whole + 3;
      fall_time = clk_edge_ahead(sample - offset - 1) + rng_scenario.fraction(0.05, 0.95) * period;
      if (edge_gap >= 2 * EDGE_MARGIN && period - edge_gap >= 2 * EDGE_MARGIN && fall_time > start)
        break;
    end
    if (extra == 100) begin
      fail($sformatf("no reg_clk edge to place a STATUS read at E1+%0d", offset));
      return;
    end

    fork
      begin
        #(start + extra * REG_PERIOD - $realtime);
        reg_push(0, ADDR_STATUS, 0, number);
        reg_wait(number, access);
      end
      begin
        #(fall_time - $realtime);
        hold_rst_n(4);
      end
    join

    // the read and the reset fell where they were placed
    value = access.rdata;
    first_low = port_events.resets[port_events.resets.size() - 1] - 1;
    sample = request_sample(access);
    if (!access.done)
      fail($sformatf("STATUS read with S at E1+%0d abandoned", offset));
    if (sample < 0 || access.ack_low < 3 || sample - first_low != offset)
      fail($sformatf("STATUS read with S = %0d and E1 = %0d, not at E1+%0d", sample, first_low, offset));
    if (last_release_cycle - first_low != 4)
      fail($sformatf("rst_n low for %0d clk edges, not 4", last_release_cycle - first_low));

    // The logic behind the port is reset from E3 on, so a read whose S would fall at E3 or later
    // is made after the release, on the reset values. Only one made by E2 may give the old state.
    note($sformatf("STATUS read with S at E1+%0d across a core reset of 4 cycles: %08x", offset, value));
    if (value !== STATUS_IDLE)
      fail($sformatf("STATUS %08x from a read with S at E1+%0d across a core reset, expected %08x", value, offset,
                     STATUS_IDLE));

    ready_mode = 1;
    wait_idle();
  endtask

  // a reset starting in each reg_clk cycle of a read and of a write
  task automatic run_reset_sweep();
    access_t access;
    access_t after;
    int length;
    bit [31:0] value;
    bit done;
    bit [31:0] old_value;
    bit [31:0] new_value;
    byte unsigned text[];
    real raise_time;
    int idle_reads;
    int held_reads;

    in_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 90;
    for (int which = 0; which < 2; which++)
      for (int write = 0; write < 2; write++) begin

        // a clean access gives the transfer's length
        reg_op(write[0], write ? ADDR_SCRATCH : ADDR_ID, 32'h1234_5678, access);
        length = int'(access.ack_reg_cycle - access.start_reg_cycle) + 3;

        for (int start = -1; start <= length; start++) begin
          old_value = rng_register.next() | 32'h1;
          new_value = rng_register.next() | 32'h100;
          reg_write_value(ADDR_SCRATCH, old_value);
          reg_expect(ADDR_SCRATCH, old_value);

          // the request rises at the next reg_clk edge, and start counts cycles from there
          while (reg_state != 0 || reg_queue.size() != 0 || reg_ack !== 1'b0)
            @(posedge reg_clk);
          @(posedge reg_clk);
          #0.01;
          raise_time = $realtime - 0.01 + REG_PERIOD;
          fork
            reg_op(write[0], write ? ADDR_SCRATCH : ((start & 1) ? ADDR_SCRATCH : ADDR_ID), new_value, access);
            begin
              #(raise_time + (start + rng_scenario.fraction(0.05, 0.95)) * REG_PERIOD - $realtime);
              if (which == 0)
                hold_rst_n(4);
              else
                hold_reg_rst_n(4);
            end
          join
          if ((start >= 0 || which == 0) && (reg_raise_time < raise_time - 0.1 || reg_raise_time > raise_time + 0.1))
            fail($sformatf("the swept request rose at %.3f ns, not at %.3f ns", reg_raise_time, raise_time));

          // the first access after the reset ends
          reg_op(0, (start & 1) ? ADDR_ID : ADDR_SCRATCH, 0, after);
          if (!after.done)
            fail("read after the reset abandoned");
          reg_read(ADDR_CONFIG, value, done);
          wait_idle();
        end
      end

    // STATUS read pending across a core reset
    idle_reads = 0;
    held_reads = 0;
    for (int offset = 2; offset <= 6; offset++) begin
      status_across_reset(offset, value);
      if (value === STATUS_IDLE)
        idle_reads++;
      else if (value === 32'h00C2_000C)
        held_reads++;
    end
    note($sformatf("STATUS reads with S at E1+2 to E1+6: %0d gave %08x, %0d gave 00c2000c, %0d another value",
                   idle_reads, STATUS_IDLE, held_reads, 5 - idle_reads - held_reads));

    // the tile still sorts
    for (int b = 0; b < 3; b++)
      send(mixed_block(mixed_length(rng_scenario), rng_scenario));
    wait_idle();
  endtask

  // edges from the first beat of the last probe's blocks to their last beat
  int last_span;

  // clk edges ahead of the last one, at the period measured over the last ones
  function automatic real clk_edge_period();
    longint span;
    span = cycle > 257 ? 256 : 1;
    return (edge_time[cycle % EDGE_HISTORY] - edge_time[(cycle - span) % EDGE_HISTORY]) / span;
  endfunction

  function automatic real clk_edge_ahead(longint number);
    return edge_time[cycle % EDGE_HISTORY] + (number - cycle) * clk_edge_period();
  endfunction

  // with egress stopped, until the tile offers a beat and count blocks have been accepted
  task automatic wait_offered(int count);
    int limit;
    limit = 20000;
    do begin
      @(posedge clk);
      #0.01;
      limit--;
    end while ((out_valid !== 1'b1 || expect_queue.size() < count) && limit > 0 && !finished);
    if (limit == 0)
      fail("no egress beat offered in 20000 cycles");
  endtask

  task automatic take_beats(int count);
    longint taken;
    repeat (count) begin
      wait_offered(1);
      taken = beats_out;
      ready_boost = 1;
      while (beats_out == taken && !finished) begin
        @(posedge clk);
        #0.01;
      end
    end
  endtask

  // One STATUS read with its sampling edge S placed against the port events. The first beat
  // of the blocks is accepted at S - beat_offset, or their last beat with anchor_last, which
  // takes span edges after the first (beats back to back when span is -1). With leave set the
  // out_last beat that waits on egress is taken at S - out_offset. Ingest must be free, and
  // egress stopped when a beat leaves.
  task automatic idle_probe(string label, Block blocks[$], bit anchor_last, int beat_offset, bit leave,
                            int out_offset, int span = -1);
    int beats;
    int first_block;
    int released;
    int extra;
    int number;
    longint count;
    longint whole;
    longint sample;
    longint first_edge;
    longint last_edge;
    longint out_edge;
    real period;
    real start;
    real request_edge;
    real edge_gap;
    real push_time;
    real leave_time;
    access_t access;

    beats = 0;
    foreach (blocks[b])
      beats += blocks[b].beats;
    if (span < 0)
      span = beats - 1;
    count = blocks_accepted;
    first_block = port_events.first_beat.size();
    released = -1;
    foreach (port_events.first_beat[b])
      if (released < 0 && port_events.out_last[b] < 0 && !port_events.discarded[b])
        released = b;
    if (leave && (released < 0 || out_valid !== 1'b1 || ready_mode != 2)) begin
      fail($sformatf("%s: no out_last beat waits to be released", label));
      return;
    end

    // reg_ack low for two edges here, so for three or more when the request rises
    do begin
      @(posedge reg_clk);
      #0.01;
    end while (reg_state != 0 || reg_queue.size() != 0 || ack_low_edges < 2);
    start = $realtime;
    period = clk_edge_period();

    // the first R whose S leaves time to set up the events and whose clk edges are clear of it
    for (extra = 0; extra < 100; extra++) begin
      request_edge = start - 0.01 + (extra + 2) * REG_PERIOD;
      whole = cycle + longint'($floor((request_edge - edge_time[cycle % EDGE_HISTORY]) / period));
      edge_gap = request_edge - clk_edge_ahead(whole);
      sample = whole + 3;
      push_time = clk_edge_ahead(sample - beat_offset - (anchor_last ? span : 0) - 1) - period / 2.0;
      leave_time = clk_edge_ahead(sample - out_offset - 1) - period / 2.0;
      if (edge_gap >= 2 * EDGE_MARGIN && period - edge_gap >= 2 * EDGE_MARGIN
          && (blocks.size() == 0 || push_time > start) && (!leave || leave_time > start))
        break;
    end
    if (extra == 100) begin
      fail($sformatf("%s: no reg_clk edge to place the read at", label));
      return;
    end

    fork
      begin
        #(start + extra * REG_PERIOD - $realtime);
        reg_push(0, ADDR_STATUS, 0, number);
        reg_wait(number, access);
      end
      if (blocks.size() != 0) begin
        #(push_time - $realtime);
        foreach (blocks[b])
          send(blocks[b]);
      end
      if (leave) begin
        #(leave_time - $realtime);
        ready_boost = 1;
      end
    join
    wait_accepted(count + blocks.size());

    // the read and the events fell where they were placed
    sample = sampling_edge(access);
    if (sample < 0) begin
      fail($sformatf("%s: the read's sampling edge is not defined, R at %.3f ns", label, access.request_time));
      return;
    end
    first_edge = -1;
    last_edge = -1;
    out_edge = -1;
    if (blocks.size() != 0) begin
      first_edge = port_events.first_beat[first_block];
      last_edge = port_events.last_beat[first_block + blocks.size() - 1];
      last_span = int'(last_edge - first_edge);
      if (sample - (anchor_last ? last_edge : first_edge) != beat_offset)
        fail($sformatf("%s: beats accepted at %0d to %0d with S = %0d, not %0d edges after the %s beat", label,
                       first_edge, last_edge, sample, beat_offset, anchor_last ? "last" : "first"));
    end
    if (leave) begin
      out_edge = port_events.out_last[released];
      if (out_edge < 0 || sample - out_edge != out_offset)
        fail($sformatf("%s: out_last beat taken at %0d with S = %0d, not %0d edges after it", label, out_edge, sample,
                       out_offset));
    end
    note($sformatf("%s: S %0d, beats %0d to %0d, out_last %0d, STATUS %08x, IDLE %0s expected", label, sample,
                   first_edge, last_edge, out_edge, access.rdata, port_events.idle_at(sample) ? "high" : "low"));
  endtask

  function automatic Block short_block(int low, int high, string kind);
    byte unsigned text[];
    random_bytes(text, rng_scenario.range(low, high), 4, rng_scenario);
    return make_block(text, 0, rng_scenario, kind);
  endfunction

  // STATUS bit 24 against the port events of one to eight blocks
  task automatic run_idle();
    Block blocks[$];
    Block none[$];
    byte unsigned text[];
    longint count;
    int span;

    in_gap_percent = 0;
    ready_mode = 0;
    wait_idle();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, STATUS_IDLE);

    note("a block of one beat: S from E0-1 to E0+8");
    for (int offset = -1; offset <= 8; offset++) begin
      blocks = '{short_block(1, 8, "one beat")};
      idle_probe("one beat", blocks, 0, offset, 0, 0);
      wait_idle();
    end

    note("an empty block: S from E0 to E0+8");
    for (int offset = 0; offset <= 8; offset++) begin
      text = new[0];
      blocks = '{make_block(text, 0, rng_scenario, "empty")};
      idle_probe("empty block", blocks, 0, offset, 0, 0);
      wait_idle();
    end

    note("a block of one beat to each lane alone: S from E0+1 to E0+8, then around its out_last beat");
    for (int lane = 1; lane < LANES; lane++) begin
      reg_write_value(ADDR_CONTROL, 32'h1 << lane);
      for (int offset = 1; offset <= 8; offset++) begin
        blocks = '{short_block(1, 8, "one lane")};
        idle_probe($sformatf("lane %0d alone", lane), blocks, 0, offset, 0, 0);
        wait_idle();
      end
      for (int offset = 2; offset <= 3; offset++) begin
        ready_mode = 2;
        send(short_block(1, 2, "one lane"));
        wait_offered(1);
        idle_probe($sformatf("lane %0d alone, out_last", lane), none, 0, 0, 1, offset);
        ready_mode = 0;
        wait_idle();
      end
    end
    reg_write_value(ADDR_CONTROL, CONTROL_RESET);

    note("a block of five beats: S after its first beat and after its last");
    for (int offset = -1; offset <= 8; offset++) begin
      blocks = '{short_block(33, 40, "five beats")};
      idle_probe("five beats, first", blocks, 0, offset, 0, 0);
      wait_idle();
    end
    span = last_span;
    for (int offset = 0; offset <= 8; offset++) begin
      blocks = '{short_block(33, 40, "five beats")};
      idle_probe("five beats, last", blocks, 1, offset, 0, 0, span);
      wait_idle();
    end

    note("four blocks of one beat back to back: S after the first and after the last");
    for (int anchor = 0; anchor < 2; anchor++)
      for (int offset = 1; offset <= 8; offset++) begin
        blocks.delete();
        repeat (4)
          blocks.push_back(short_block(1, 8, "back to back"));
        idle_probe(anchor ? "back to back, last" : "back to back, first", blocks, anchor[0], offset, 0, 0);
        wait_idle();
      end

    note("the out_last beat of the last block in flight: S from L-2 to L+5");
    for (int offset = -2; offset <= 5; offset++) begin
      ready_mode = 2;
      send(short_block(1, 2, "out_last"));
      wait_offered(1);
      idle_probe("out_last", none, 0, 0, 1, offset);
      ready_mode = 0;
      wait_idle();
    end

    note("the out_last beat after four other beats of its block: S at L+2 and L+3");
    for (int offset = 2; offset <= 3; offset++) begin
      ready_mode = 2;
      send(short_block(9, 10, "five egress beats"));
      take_beats(4);
      wait_offered(1);
      idle_probe("out_last of five", none, 0, 0, 1, offset);
      ready_mode = 0;
      wait_idle();
    end

    note("two blocks held: S after the first one's out_last beat, then after the second's");
    for (int offset = 2; offset <= 5; offset++) begin
      ready_mode = 2;
      send(short_block(1, 2, "first of two"));
      send(short_block(1, 2, "second of two"));
      wait_offered(2);
      idle_probe("first of two", none, 0, 0, 1, offset);
      wait_offered(1);
      idle_probe("second of two", none, 0, 0, 1, 7 - offset);
      ready_mode = 0;
      wait_idle();
    end

    note("a block of one beat accepted around the out_last beat of another");
    for (int offset = 0; offset <= 3; offset++)
      for (int out_offset = 2; out_offset <= 4; out_offset++) begin
        ready_mode = 2;
        send(short_block(1, 2, "leaving"));
        wait_offered(1);
        blocks = '{short_block(1, 8, "arriving")};
        idle_probe("arriving and leaving", blocks, 0, offset, 1, out_offset);
        ready_mode = 0;
        wait_idle();
      end

    note("every lane busy: eight blocks held, then the last one leaves");
    for (int offset = 2; offset <= 3; offset++) begin
      ready_mode = 2;
      count = blocks_accepted;
      for (int b = 0; b < 8; b++)
        send(short_block(1, 2, "eight held"));
      wait_accepted(count + 8);
      wait_offered(8);
      idle_probe("eight held", none, 0, 0, 0, 0);
      take_beats(7);
      wait_offered(1);
      idle_probe("last of eight", none, 0, 0, 1, offset);
      ready_mode = 0;
      wait_idle();
    end

    note("a core reset discards the block in flight");
    ready_mode = 2;
    count = blocks_accepted;
    send(short_block(1, 8, "discarded"));
    wait_accepted(count + 1);

    // A block held in the send queue keeps the reset from queueing one of its own, so that
    // no block is in flight when STATUS is read after the release.
    in_hold = 1;
    send(short_block(1, 8, "after reset"));
    pulse_rst_n(4);
    wait_cycles(24);
    idle_probe("after a core reset", none, 0, 0, 0, 0);
    in_hold = 0;
    ready_mode = 0;
    wait_idle();

    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, STATUS_IDLE);
  endtask

  // Each run is a process of its own, which keeps the simulator's generated code small.
  bit run_started;
  bit run_done;
  bit run_claimed;

  task automatic wait_start(string name);
    while (!run_started)
      @(posedge clk);
    if (test_name == name)
      run_claimed = 1;
    else
      wait_forever();
  endtask

  task automatic wait_forever();
    forever
      @(posedge reg_clk);
  endtask

  initial begin
    wait_start("workload");
    run_workload();
    run_done = 1;
  end

  initial begin
    wait_start("archive");
    run_archive();
    run_done = 1;
  end

  initial begin
    wait_start("edge");
    run_edge();
    run_done = 1;
  end

  initial begin
    wait_start("keep");
    run_keep();
    run_done = 1;
  end

  initial begin
    wait_start("backpressure");
    run_backpressure();
    run_done = 1;
  end

  initial begin
    wait_start("repetitive");
    run_repetitive();
    run_done = 1;
  end

  initial begin
    wait_start("registers");
    run_registers();
    run_idle();
    run_done = 1;
  end

  initial begin
    wait_start("idle");
    run_idle();
    run_done = 1;
  end

  initial begin
    wait_start("reset_alone");
    run_reset_alone();
    run_done = 1;
  end

  initial begin
    wait_start("reset_both");
    run_reset_both();
    run_done = 1;
  end

  initial begin
    wait_start("reset_sweep");
    run_reset_sweep();
    run_done = 1;
  end

  initial begin
    wait_start("cases");
    run_cases();
    run_done = 1;
  end

  initial begin
    wait_start("random");
    run_random();
    run_done = 1;
  end

  initial begin
    while (!run_started)
      @(posedge clk);
    repeat (2)
      @(posedge clk);
    if (!run_claimed) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
  end

  // main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    rng_scenario = new(64'(seed) * 4 + 0);
    rng_ingest = new(64'(seed) * 4 + 1);
    rng_egress = new(64'(seed) * 4 + 2);
    rng_register = new(64'(seed) * 4 + 3);
    port_events = new();
    reg_offset = 3.137 + 0.713 * (seed % 7);
    cycle_limit = 600000;

    errors = 0;
    finished = 0;
    cycle = 0;
    low_run = 0;
    high_run = 0;
    reset_seen = 0;
    powered = 0;
    core_epoch = 0;
    last_release_cycle = 0;
    last_handshake_cycle = 0;
    handshakes = 0;
    driving = 0;
    drive_beat = 0;
    offering = 0;
    restart_now = 0;
    in_hold = 0;
    in_gap_percent = 0;
    parse_inside = 0;
    parse_length = 0;
    parse_serial = 0;
    serial = 0;
    blocks_accepted = 0;
    blocks_reduced = 0;
    egress_position = 0;
    blocks_delivered = 0;
    blocks_discarded = 0;
    beats_out = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_boost = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      total[c] = 0;
      base_low[c] = 0;
      base_high[c] = 0;
    end
    foreach (history[h, c])
      history[h][c] = 0;
    scratch_values = '{32'h0};
    control_values = '{CONTROL_RESET};
    abandon_reg_cycle = -1;
    reg_cycle = 0;
    reg_low_run = 0;
    reg_high_run = 0;
    reg_reset_seen = 0;
    ack_before = 0;
    req_before = 0;
    ack_low_edges = 0;
    rdata_before = 0;
    reg_checks_on = 0;
    reg_latency_max = 0;
    core_low_seen = 0;
    stall_cycles = 0;
    watch_paused = 0;
    reg_traffic_on = 0;
    reg_traffic_running = 0;
    reg_allow_clear = 0;
    reg_allow_control = 0;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    run_started = 0;
    run_done = 0;
    run_claimed = 0;
    reg_issued = 0;
    reg_completed = 0;
    reg_state = 0;
    reg_early = 0;
    reg_ack_old = 0;
    reg_drop_cycle = 0;
    reg_early_count = 0;
    reg_raise_time = 0.0;
    fork
      run_clk();
      run_reg_clk();
    join_none

    // power-on reset: minimum length in the reset run, longer elsewhere
    if (test_name == "reset_both") begin
      #(rng_scenario.fraction(0.0, 3.0));
      fork
        begin
          #(4 * clk_period + rng_scenario.fraction(0.1, 1.0));
          rst_n = 1'b1;
        end
        begin
          #(4 * REG_PERIOD + reg_offset);
          reg_rst_n = 1'b1;
        end
      join
    end else begin
      #(20 * clk_period + 0.3);
      rst_n = 1'b1;
      #(3 * REG_PERIOD + reg_offset);
      reg_rst_n = 1'b1;
    end
    repeat (2)
      @(posedge reg_clk);
    reg_checks_on = 1;
    wait_cycles(16);

    run_started = 1;
    while (!run_done && !finished)
      @(posedge clk);

    wait_idle();
    if (send_queue.size() != 0 || expect_queue.size() != 0)
      fail($sformatf("%0d blocks still to send and %0d to receive at the end", send_queue.size(), expect_queue.size()));
    finish_run();
  end

  // protocol rules

  property egress_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last);
  endproperty

  assert property (egress_held)
    else fail("out_valid, out_data or out_last changed while out_ready was low");

endmodule
