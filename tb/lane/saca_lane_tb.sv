`timescale 1ns / 1ps

module saca_lane_tb;
  import saca_pkg::*;
  import saca_lane_ref_pkg::*;

  // clock and reset
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  logic                        load_valid = 1'b0;
  logic                        load_ready;
  logic [63:0]                 load_data = '0;
  logic [7:0]                  load_keep = '0;
  logic                        load_last = 1'b0;
  logic                        drain_valid;
  logic                        drain_ready = 1'b0;
  logic [63:0]                 drain_data;
  logic                        drain_last;
  logic                        reduce_valid;
  logic                        reduce_ready = 1'b0;
  logic [17:0]                 reduce_data;
  logic                        reduce_last;
  logic                        order_valid = 1'b0;
  logic                        order_ready;
  logic [8:0]                  order_data = '0;
  logic                        order_last = 1'b0;
  logic                        status_busy;
  logic                        status_error;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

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
    .scan_out     (scan_out)
  );

  // inputs change a quarter period after the edge, outputs are read there too
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;
  int resets = 0;
  int checked_blocks = 0;
  string test_name;

  task automatic fail(string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  // watchdog
  int watchdog_cycles = 2000000;

  initial begin
    #1;
    if ($test$plusargs("test=exhaustive"))
      watchdog_cycles = 100000000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles)
      tick();
    $display("ERROR watchdog expired after %0d cycles in test %s", watchdog_cycles, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // blocks in flight: symbols sent, and the block as the lane sorts it
  typedef struct {
    int_array_t  text;
    int          sent;
    bit          truncated;
    int          load_cycle;
    bit          unordered;
    logic [64:0] beats [$];
  } block_t;

  block_t expected[$];
  int     drained_blocks = 0;
  int     last_block_cycles = 0;

  // ingest driver: blocks are queued as symbols with an optional keep on the last beat
  typedef struct {
    int_array_t  symbols;
    int          last_keep;
    logic [72:0] raw [$];
    logic [64:0] beats [$];
  } send_t;

  send_t to_send[$];
  bit    sender_idle = 1'b1;

  task automatic send_block(int_array_t symbols, int last_keep = -1);
    send_t item;
    item.symbols = symbols;
    item.last_keep = last_keep;
    to_send.push_back(item);
  endtask

  // a block given as ingest beats, with the egress beats it must produce
  task automatic send_raw(logic [72:0] raw [$], logic [64:0] beats [$]);
    send_t item;
    int_array_t symbols;
    int count;
    count = 0;
    foreach (raw[k])
      count += raw[k][72] ? keep_count(raw[k][71:64]) : 8;
    symbols = new[count];
    count = 0;
    foreach (raw[k]) begin
      int kept;
      kept = raw[k][72] ? keep_count(raw[k][71:64]) : 8;
      for (int b = 0; b < kept; b++)
        symbols[count++] = int'(raw[k][8 * b +: 8]);
    end
    item.symbols = symbols;
    item.last_keep = -1;
    item.raw = raw;
    item.beats = beats;
    to_send.push_back(item);
  endtask

  function automatic int keep_count(logic [7:0] keep);
    int count;
    count = 0;
    while (count < 8 && keep[count])
      count++;
    return count;
  endfunction

  task automatic send_beat(logic [63:0] data, logic [7:0] keep, logic last);
    bit taken;
    load_valid = 1'b1;
    load_data = data;
    load_keep = keep;
    load_last = last;
    do begin
      taken = load_ready;
      tick();
    end while (!taken && !rst);
    load_valid = 1'b0;
  endtask

  initial begin
    forever begin
      send_t item;
      block_t block;
      int n;
      int kept;
      int generation;
      wait (to_send.size() != 0);
      generation = resets;
      sender_idle = 1'b0;
      item = to_send.pop_front();
      n = item.symbols.size();
      if (item.last_keep >= 0 && n > 0) begin
        int last_start;
        int count;
        last_start = ((n - 1) / 8) * 8;
        count = 0;
        while (count < 8 && item.last_keep[count])
          count++;
        if (last_start + count < n)
          n = last_start + count;
      end
      kept = (n > 1024) ? 1024 : n;
      block.text = new[kept];
      foreach (block.text[i])
        block.text[i] = item.symbols[i];
      block.sent = n;
      block.truncated = n > 1024;
      block.load_cycle = cycle;
      block.unordered = 1'b0;
      block.beats = item.beats;
      expected.push_back(block);
      n = item.symbols.size();
      if (item.raw.size() != 0) begin
        foreach (item.raw[k])
          if (generation == resets)
            send_beat(item.raw[k][63:0], item.raw[k][71:64], item.raw[k][72]);
      end
      else if (n == 0) begin
        send_beat(64'd0, (item.last_keep < 0) ? 8'h00 : 8'(item.last_keep), 1'b1);
      end
      else begin
        for (int k = 0; k < n && generation == resets; k += 8) begin
          logic [63:0] data;
          logic [7:0]  keep;
          bit          last;
          data = '0;
          keep = '0;
          last = k + 8 >= n;
          for (int b = 0; b < 8; b++) begin
            if (k + b < n) begin
              data[8 * b +: 8] = 8'(item.symbols[k + b]);
              keep[b] = 1'b1;
            end
            else begin
              data[8 * b +: 8] = 8'($urandom);
            end
          end
          if (last && item.last_keep >= 0)
            keep = 8'(item.last_keep);
          send_beat(data, last ? keep : 8'($urandom), last);
        end
      end
      sender_idle = to_send.size() == 0;
    end
  end

  // recursion partition stand-in: a naive suffix sort of the reduced string
  int order_first_delay = 0;
  int order_gap = 0;
  int reduced_strings = 0;
  // ranks out of range: 1 puts one in the middle, 2 every other one
  int corrupt_order = 0;
  int order_change = 0;

  initial begin
    forever begin
      int_array_t reduced;
      int_array_t order;
      int         index [$];
      int         name [$];
      int         m;
      bit         done;
      bit         seen [];
      int         generation;
      int         sent;
      index.delete();
      name.delete();
      while (rst)
        tick();
      reduce_ready = 1'b1;
      done = 1'b0;
      while (!done) begin
        if (rst) begin
          index.delete();
          name.delete();
        end
        else if (reduce_valid && reduce_ready) begin
          index.push_back(int'(reduce_data[17:9]));
          name.push_back(int'(reduce_data[8:0]));
          done = reduce_last;
        end
        tick();
        if (order_gap > 0)
          reduce_ready = ($urandom_range(0, 3) != 0);
      end
      reduce_ready = 1'b0;
      generation = resets;
      m = index.size();
      reduced = new[m];
      seen = new[m];
      foreach (index[k]) begin
        if (index[k] >= m || seen[index[k]])
          fail($sformatf("reduced string index %0d repeated or out of range (m = %0d)", index[k], m));
        else begin
          seen[index[k]] = 1'b1;
          reduced[index[k]] = name[k];
        end
      end
      reduced_strings++;
      if ($test$plusargs("verbose"))
        $display("reduced string of %0d names", m);
      order = suffix_array(reduced);
      if (corrupt_order != 0) begin
        foreach (order[k])
          if ((corrupt_order == 1) ? (k == m / 2) : (k % 2 == 1))
            order[k] = m;
        corrupt_order = 0;
        if (expected.size() != 0)
          expected[0].unordered = 1'b1;
      end
      // a count of ranks other than m: one rank less, or the first rank again at the end
      sent = m + order_change;
      if (order_change != 0) begin
        order_change = 0;
        if (expected.size() != 0)
          expected[0].unordered = 1'b1;
      end
      // a reset of the lane abandons the answer, as a core reset does in the tile
      repeat (order_first_delay) tick();
      for (int k = 0; k < sent && generation == resets; k++) begin
        bit taken;
        order_valid = 1'b1;
        order_data = 9'(order[k % m]);
        order_last = k == sent - 1;
        do begin
          taken = order_ready;
          tick();
        end while (!taken && generation == resets);
        order_valid = 1'b0;
        if (order_gap > 0)
          repeat ($urandom_range(0, order_gap)) tick();
      end
    end
  end

  // drain consumer and checker
  int drain_stall_percent = 0;

  function automatic void reference_entries(int_array_t text, bit truncated, ref logic [31:0] want [$]);
    int n = text.size();
    int_array_t sa;
    sa = suffix_array(text);
    want.delete();
    for (int k = 0; k < ((n == 0) ? 2 : ((n + 1) / 2) * 2); k++) begin
      logic [31:0] entry;
      entry = '0;
      if (k < n) begin
        int i = sa[k];
        entry[ENTRY_INDEX_LSB +: 10] = 10'(i);
        entry[ENTRY_BWT_LSB +: 8] = 8'((i > 0) ? text[i - 1] : text[n - 1]);
        entry[ENTRY_SENTINEL_BIT] = i == 0;
        entry[ENTRY_TRUNCATED_BIT] = truncated;
        entry[ENTRY_VALID_BIT] = 1'b1;
      end
      want.push_back(entry);
    end
  endfunction

  task automatic check_block(block_t block, logic [31:0] entries [$], logic [64:0] beats [$]);
    int n = block.text.size();
    logic [31:0] want [$];
    int expected_entries;
    reference_entries(block.text, block.truncated, want);
    expected_entries = want.size();
    if ($test$plusargs("verbose"))
      $display("block %0d: %0d symbols sent, %0d entries drained", drained_blocks, block.sent, entries.size());
    if (block.beats.size() != 0) begin
      if (beats.size() != block.beats.size())
        fail($sformatf("block %0d: %0d beats drained, the case file has %0d", drained_blocks, beats.size(),
                       block.beats.size()));
      else
        foreach (beats[k])
          if (beats[k] !== block.beats[k]) begin
            fail($sformatf("block %0d beat %0d: got %017x, the case file has %017x", drained_blocks, k,
                           beats[k], block.beats[k]));
            break;
          end
    end
    if (entries.size() != expected_entries) begin
      fail($sformatf("block %0d of %0d symbols: %0d entries drained, %0d expected",
                     drained_blocks, n, entries.size(), expected_entries));
      return;
    end
    if (block.unordered) begin
      for (int k = 0; k < entries.size(); k++)
        if (entries[k][ENTRY_VALID_BIT] != (k < n))
          fail($sformatf("block %0d after a bad order: entry %0d has the wrong valid flag", drained_blocks, k));
      return;
    end
    for (int k = 0; k < entries.size(); k++) begin
      if (entries[k] !== want[k]) begin
        fail($sformatf("block %0d of %0d symbols, entry %0d: got %08x expected %08x",
                       drained_blocks, n, k, entries[k], want[k]));
        if (errors > 20)
          return;
      end
    end
  endtask

  initial begin
    logic [31:0] entries [$];
    logic [64:0] beats [$];
    forever begin
      bit taken;
      // nothing is taken from the lane before its registered reset has acted
      drain_ready = !rst && ((drain_stall_percent == 0) || ($urandom_range(0, 99) >= drain_stall_percent));
      taken = drain_valid && drain_ready;
      // a reset ends a block on egress without its last beat
      if (rst) begin
        entries.delete();
        beats.delete();
      end
      if (taken) begin
        entries.push_back(drain_data[31:0]);
        entries.push_back(drain_data[63:32]);
        beats.push_back({drain_last, drain_data});
        if ($test$plusargs("beats"))
          $display("cycle %0d drain beat %016x last %b", cycle, drain_data, drain_last);
        if (drain_last) begin
          if (expected.size() == 0)
            fail("a block was drained that was never sent");
          else begin
            block_t block;
            block = expected.pop_front();
            check_block(block, entries, beats);
            last_block_cycles = cycle - block.load_cycle;
          end
          drained_blocks++;
          entries.delete();
          beats.delete();
        end
      end
      tick();
    end
  end

  // stimulus
  function automatic int_array_t from_string(string s);
    int_array_t text = new[s.len()];
    foreach (text[i])
      text[i] = s[i];
    return text;
  endfunction

  function automatic int_array_t random_text(int n, int alphabet, int base);
    int_array_t text = new[n];
    foreach (text[i])
      text[i] = base + $urandom_range(0, alphabet - 1);
    return text;
  endfunction

  function automatic int_array_t genomic_text(int n, int run_percent, int longest_run);
    int_array_t text = new[n];
    string letters = "ACGT";
    int i = 0;
    while (i < n) begin
      int symbol = letters[$urandom_range(0, 3)];
      int run = 1;
      if ($urandom_range(0, 99) < run_percent)
        run = $urandom_range(2, longest_run);
      if ($urandom_range(0, 199) == 0)
        symbol = "N";
      for (int k = 0; k < run && i < n; k++)
        text[i++] = symbol;
    end
    return text;
  endfunction

  function automatic int_array_t periodic_text(int n, string unit);
    int_array_t text = new[n];
    foreach (text[i])
      text[i] = unit[i % unit.len()];
    return text;
  endfunction

  // bank conflicts: runs of one symbol whose bucket writes land in one bank, between single symbols
  function automatic int_array_t conflict_text(int n);
    int_array_t text = new[n];
    foreach (text[i])
      text[i] = (i % 4 == 3) ? "A" + $urandom_range(0, 2) : "D" + (i / 64) % 3;
    return text;
  endfunction

  // rising pieces of 16 or 20 symbols that differ only at offset 12 or later, so that equal-length
  // LMS substrings agree beyond the namer's window
  function automatic int_array_t long_substring_text(int n);
    int_array_t text = new[n];
    int i = 1;
    text[0] = "z";
    while (i + 24 < n) begin
      int piece = $urandom_range(0, 1) ? 20 : 16;
      int first = ($urandom_range(0, 4) == 0) ? 1 : 0;
      int change = $urandom_range(12, piece - 2);
      for (int k = 0; k < piece - 1; k++)
        text[i + k] = "a" + first + k;
      if ($urandom_range(0, 1))
        text[i + change]++;
      text[i + piece - 1] = "z";
      i += piece;
    end
    while (i < n) begin
      text[i] = ((n - i) % 2 == 1) ? "a" : "b";
      i++;
    end
    return text;
  endfunction

  // a random pattern of runs over a wide alphabet, repeated with a few changes, so that names repeat
  // and the final L scan chains through runs while the seeder reads many LMS parts
  function automatic int_array_t repeated_runs_text(int n, int pattern_length, int alphabet);
    int_array_t text = new[n];
    int_array_t pattern = new[pattern_length];
    int i = 0;
    while (i < pattern_length) begin
      int symbol = 1 + $urandom_range(0, alphabet - 1);
      int run = $urandom_range(1, 8);
      for (int k = 0; k < run && i < pattern_length; k++)
        pattern[i++] = symbol;
    end
    foreach (text[k])
      text[k] = ($urandom_range(0, 99) == 0) ? 1 + $urandom_range(0, alphabet - 1) : pattern[k % pattern_length];
    return text;
  endfunction

  // runs over a wide alphabet, repeated until the block is full with some of them made longer: the
  // LMS substrings of unchanged runs repeat, and the extra symbols of a longer run chain in the L scans
  function automatic int_array_t stretched_runs_text(int n, int alphabet, int longest, int stretch);
    int_array_t text = new[n];
    int symbols [$];
    int runs [$];
    int total = 0;
    int i = 0;
    while (total < n / 2) begin
      symbols.push_back(1 + $urandom_range(0, alphabet - 1));
      runs.push_back($urandom_range(1, longest));
      total += runs[$];
    end
    for (int copy = 0; copy < 3; copy++)
      foreach (runs[r]) begin
        int run = runs[r] + ((copy > 0 && $urandom_range(0, 1)) ? $urandom_range(1, stretch) : 0);
        for (int k = 0; k < run && i < n; k++)
          text[i++] = symbols[r];
      end
    return text;
  endfunction

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 20) begin
      tick();
      if (to_send.size() == 0 && sender_idle && expected.size() == 0 && !status_busy)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // the blocks in flight are lost
  task automatic reset_lane(int cycles);
    rst = 1'b1;
    resets++;
    repeat (cycles) tick();
    expected.delete();
    to_send.delete();
    rst = 1'b0;
    tick();
  endtask

  // strings of up to the given length over three letters, sent back to back
  task automatic exhaustive(int longest);
    int_array_t text;
    int count = 0;
    for (int n = 1; n <= longest; n++) begin
      int total = 1;
      for (int k = 0; k < n; k++)
        total *= 3;
      for (int code = 0; code < total; code++) begin
        int value = code;
        text = new[n];
        for (int k = 0; k < n; k++) begin
          text[k] = "A" + value % 3;
          value /= 3;
        end
        send_block(text);
        count++;
        while (to_send.size() > 4 || expected.size() > 8)
          tick();
      end
      $display("exhaustive: all %0d strings of %0d symbols sent", total, n);
    end
    wait_idle();
    $display("exhaustive: %0d strings checked", count);
  endtask

  task automatic figure_block(string label, int_array_t text);
    wait_idle();
    send_block(text);
    wait_idle();
    $display("FIGURE lane_cycles_%s_total %0d", label, last_block_cycles);
  endtask

  initial begin
    int exhaustive_length;
    exhaustive_length = 10;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hazard";
    void'($value$plusargs("length=%d", exhaustive_length));
    repeat (4) tick();
    rst = 1'b0;
    repeat (2) tick();

    case (test_name)
      "hazard": begin
        send_block(from_string("CAAABBA"));
        send_block(from_string("mmiissiissii"));
        send_block(from_string("ACGTACGTACGA"));
        send_block(from_string("mississippi"));
        send_block(from_string("abracadabra"));
        send_block(from_string("banana"));
        wait_idle();
      end
      "random": begin
        for (int k = 0; k < 6; k++)
          send_block(random_text(1 + $urandom_range(0, 1023), 256, 0));
        for (int k = 0; k < 6; k++)
          send_block(genomic_text(1 + $urandom_range(0, 1023), 10, 6));
        send_block(conflict_text(1024));
        send_block(conflict_text(517));
        send_block(random_text(1024, 2, "a"));
        send_block(random_text(1024, 3, "a"));
        wait_idle();
      end
      "edge": begin
        send_block(from_string("x"));
        send_block(from_string("ab"));
        send_block(from_string("ba"));
        send_block(from_string("aa"));
        send_block(random_text(1023, 256, 0));
        send_block(random_text(1024, 256, 0));
        send_block(periodic_text(1024, "z"));
        send_block(periodic_text(1024, "ab"));
        send_block(periodic_text(1000, "abcdefghijklmnopqrstu"));
        send_block(periodic_text(1024, "aab"));
        send_block(random_text(1100, 4, "0"));
        send_block(random_text(2048, 256, 0));
        send_block(random_text(0, 1, 0));
        send_block(random_text(0, 1, 0), 8'h00);
        send_block(random_text(12, 26, "a"), 8'h01);
        send_block(random_text(16, 26, "a"), 8'h0B);
        send_block(random_text(8, 26, "a"), 8'h00);
        send_block(random_text(5, 256, 0));
        send_block(from_string("zyxwvutsrqponmlkjihgfedcba"));
        wait_idle();
      end
      "reset": begin
        int_array_t long_text;
        int measured;
        int start_cycle;
        // reset points in percent of the long block's time: load, typing, scans, naming, sending, ranks, drain
        static int points [12] = '{1, 8, 17, 22, 30, 42, 55, 64, 69, 77, 88, 98};
        long_text = random_text(1024, 4, "a");
        send_block(long_text);
        wait_idle();
        measured = last_block_cycles;
        $display("reset: the long block takes %0d cycles from its first beat to its last entry", measured);
        foreach (points[p]) begin
          send_block(long_text);
          start_cycle = cycle;
          while (cycle - start_cycle < measured * points[p] / 100)
            tick();
          reset_lane(1 + p % 4);
          send_block(random_text(37, 256, 0));
          wait_idle();
        end
        send_block(long_text);
        start_cycle = cycle;
        while (cycle - start_cycle < measured - 900)
          tick();
        reset_lane(4);
        send_block(from_string("CAAABBA"));
        send_block(random_text(1024, 4, "a"));
        send_block(random_text(37, 256, 0));
        wait_idle();
      end
      "repeats": begin
        send_block(from_string("zabcdefghijklmnoz"));
        send_block(from_string("zabcdefghijklmnozabcdefghijklmnpzaba"));
        send_block(from_string("zabcdefghijklmnozabcdefghijklmnpzabcdefghijklmnozabcdefghijklmnpzaba"));
        send_block(from_string("zabcdefghijklmnpzabcdefghijklmnozabcdefghijklmnozabcdefghijklmnpzaba"));
        for (int k = 0; k < 3; k++)
          send_block(long_substring_text(1024));
        send_block(long_substring_text(517));
        for (int k = 0; k < 4; k++)
          send_block(repeated_runs_text(1024, 100 + 50 * k, 250));
        wait_idle();
        // ranks trickle in, so the seeder reads the list of LMS parts while the final L scan chains
        order_gap = 5;
        for (int k = 0; k < 4; k++)
          send_block(stretched_runs_text(1024, 240, 12, 20));
        wait_idle();
        order_gap = 12;
        for (int k = 0; k < 4; k++)
          send_block(stretched_runs_text(1024, 240, 12, 40));
        wait_idle();
      end
      "backpressure": begin
        drain_stall_percent = 60;
        order_first_delay = 700;
        order_gap = 6;
        send_block(genomic_text(1024, 10, 6));
        send_block(random_text(333, 3, "a"));
        send_block(from_string("mmiissiissii"));
        send_block(genomic_text(777, 30, 12));
        wait_idle();
      end
      "genomic": begin
        figure_block("typical_genomic", genomic_text(1024, 8, 8));
      end
      "runheavy": begin
        int_array_t text;
        static string letters = "ACGT";
        text = genomic_text(1024, 8, 8);
        for (int k = 0; k < 12; k++) begin
          int at;
          int run;
          int symbol;
          at = $urandom_range(0, 1000);
          run = $urandom_range(10, 40);
          symbol = letters[k % 4];
          for (int i = at; i < at + run && i < 1024; i++)
            text[i] = symbol;
        end
        figure_block("run_heavy_genomic", text);
      end
      "homopolymer": begin
        figure_block("one_symbol", periodic_text(1024, "A"));
      end
      "workload": begin
        int first_cycle;
        first_cycle = cycle;
        for (int k = 0; k < 4; k++)
          send_block(genomic_text(1024, 8, 8));
        wait_idle();
        // cycles a block over four genomic blocks sent back to back, the last drain included
        $display("FIGURE cycles %0d", (cycle - 20 - first_cycle) / 4);
      end
      "single": begin
        int n;
        int alphabet;
        n = 1024;
        alphabet = 3;
        void'($value$plusargs("n=%d", n));
        void'($value$plusargs("alphabet=%d", alphabet));
        send_block(random_text(n, alphabet, "a"));
        wait_idle();
      end
      "exhaustive": begin
        exhaustive(exhaustive_length);
      end
      "cases": begin
        static string names [14] = '{"hazard-caaabba", "hazard-mmiissiissii", "hazard-acgtacgtacga", "length-1",
                              "length-2", "length-1023", "length-1024", "one-symbol", "periodic",
                              "over-long", "empty", "keep-gap", "zero-padded-archive", "genomic"};
        foreach (names[c]) begin
          logic [75:0] raw_words [0:255];
          logic [67:0] beat_words [0:511];
          logic [72:0] raw [$];
          logic [64:0] beats [$];
          logic [31:0] want [$];
          int_array_t text;
          int count;
          // the top bits of a line are zero, so a set top bit marks the end of the file
          for (int k = 0; k < 256; k++)
            raw_words[k] = {1'b1, 75'd0};
          for (int k = 0; k < 512; k++)
            beat_words[k] = {1'b1, 67'd0};
          $readmemh({"tests/cases/", names[c], ".in.hex"}, raw_words);
          $readmemh({"tests/cases/", names[c], ".out.hex"}, beat_words);
          raw.delete();
          beats.delete();
          for (int k = 0; k < 256 && !raw_words[k][75]; k++)
            raw.push_back(raw_words[k][72:0]);
          for (int k = 0; k < 512 && !beat_words[k][67]; k++)
            beats.push_back(beat_words[k][64:0]);
          if (raw.size() == 0 || beats.size() == 0)
            fail($sformatf("case %s: no beats read from tests/cases", names[c]));
          // the bench's own reference against the model's expected beats
          count = 0;
          foreach (raw[k])
            count += raw[k][72] ? keep_count(raw[k][71:64]) : 8;
          text = new[(count > 1024) ? 1024 : count];
          count = 0;
          foreach (raw[k])
            for (int b = 0; b < (raw[k][72] ? keep_count(raw[k][71:64]) : 8); b++) begin
              if (count < 1024)
                text[count] = int'(raw[k][8 * b +: 8]);
              count++;
            end
          reference_entries(text, count > 1024, want);
          for (int k = 0; k < beats.size(); k++)
            if (2 * k + 1 >= want.size() || beats[k] !== {1'(2 * k + 2 >= want.size()), want[2 * k + 1], want[2 * k]}) begin
              fail($sformatf("case %s: the bench's reference differs from the case file at beat %0d", names[c], k));
              break;
            end
          send_raw(raw, beats);
        end
        wait_idle();
      end
      "error": begin
        corrupt_order = 1;
        send_block(genomic_text(1024, 8, 8));
        wait_idle();
        if (!status_error)
          fail("status_error stays low after an order with an index out of range");
        // the slots that an inconsistent order leaves are cleared behind the drain
        corrupt_order = 2;
        send_block(genomic_text(1024, 8, 8));
        send_block(genomic_text(1024, 8, 8));
        send_block(random_text(1024, 2, "a"));
        wait_idle();
        reset_lane(4);
        if (status_error)
          fail("status_error stays set after the reset");
        order_change = -1;
        send_block(genomic_text(1024, 8, 8));
        wait_idle();
        if (!status_error)
          fail("status_error stays low after an order of m - 1 ranks");
        reset_lane(4);
        order_change = 1;
        send_block(genomic_text(1024, 8, 8));
        wait_idle();
        if (!status_error)
          fail("status_error stays low after an order of m + 1 ranks");
        reset_lane(4);
        send_block(genomic_text(600, 8, 8));
        wait_idle();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (status_error)
      fail("status_error is set");
    $display("test %s: %0d blocks drained, %0d reduced strings sorted, %0d errors",
             test_name, drained_blocks, reduced_strings, errors);
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
