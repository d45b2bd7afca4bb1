`timescale 1ns/1ps

module saca_recursion_tb;
  import saca_pkg::*;

  typedef int text_t[$];

  // clock and reset
  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic [LANES-1:0]                 reduce_valid = '0;
  logic [LANES-1:0]                 reduce_ready;
  logic [LANES*18-1:0]              reduce_data = '0;
  logic [LANES-1:0]                 reduce_last = '0;
  logic [LANES-1:0]                 order_valid;
  logic [LANES-1:0]                 order_ready = '0;
  logic [LANES*NAME_BITS-1:0]       order_data;
  logic [LANES-1:0]                 order_last;
  logic                             scan_en = 1'b0;
  logic [RECURSION_SCAN_CHAINS-1:0] scan_in = '0;
  logic [RECURSION_SCAN_CHAINS-1:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Cycle limits, about 5% above the measured figures for one to three
  // engines, so that a change that slows the engine down fails a run as a
  // wrong result does.
  localparam longint BUDGET_STRING_CYCLES = 4130;
  localparam longint GENOMIC_STRING_CYCLES = 2500;
  localparam longint DIRECTED_CYCLES = (RECURSION_ENGINES == 1) ? 75300
                                     : (RECURSION_ENGINES == 2) ? 38800 : 26200;
  localparam longint WORKLOAD_CYCLES = (RECURSION_ENGINES == 1) ? 65200
                                     : (RECURSION_ENGINES == 2) ? 33600 : 23500;
  localparam longint EXHAUSTIVE_CYCLES = (RECURSION_ENGINES == 1) ? 27900000
                                       : (RECURSION_ENGINES == 2) ? 13900000 : 9300000;

  // bookkeeping
  longint cycle = 0;
  longint watchdog_limit = 2000000;
  int     errors = 0;
  int     strings_checked = 0;
  int     names_checked = 0;
  int     deepest = 0;
  bit     lane_waiting [LANES];
  bit     in_reset = 1'b1;
  bit     abort_traffic = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (cycle > watchdog_limit) begin
      $display("watchdog: no progress after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // an answer on a lane that waits for none is an error
  always @(negedge clk)
    for (int l = 0; l < LANES; l++)
      if (!in_reset && order_valid[l] && !lane_waiting[l])
        fail($sformatf("lane %0d: order_valid without a pending reduced string", l));

  // random numbers of the bench's own, the same in every simulator, from one
  // stream for each lane, one for the strings and one for the budget strings
  localparam int MAIN = LANES;
  localparam int SIDE = LANES + 1;

  // Each stream keeps its state here rather than in a ref argument, since a
  // function with one is emitted as invalid C++ once Verilator splits functions
  // across files.
  int unsigned random_state [LANES + 2];

  function automatic int unsigned next_random(input int stream);
    int unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(next_random(stream) % limit);
  endfunction

  // suffix order with an implicit sentinel smaller than every name
  function automatic bit suffix_less(input text_t text, input int a, input int b);
    int n = text.size();
    while ((a < n) && (b < n)) begin
      if (text[a] != text[b])
        return text[a] < text[b];
      a++;
      b++;
    end
    return a >= n;
  endfunction

  function automatic text_t naive_order(input text_t text);
    text_t order;
    text_t scratch;
    int n = text.size();
    for (int i = 0; i < n; i++)
      order.push_back(i);
    scratch = order;
    for (int width = 1; width < n; width *= 2)
      for (int low = 0; low < n; low += 2 * width) begin
        int middle = (low + width < n) ? low + width : n;
        int high = (low + 2 * width < n) ? low + 2 * width : n;
        int i = low;
        int j = middle;
        for (int k = low; k < high; k++)
          if ((j >= high) || ((i < middle) && !suffix_less(text, order[j], order[i]))) begin
            scratch[k] = order[i];
            i++;
          end
          else begin
            scratch[k] = order[j];
            j++;
          end
        for (int k = low; k < high; k++)
          order[k] = scratch[k];
      end
    return order;
  endfunction

  // reduced string of a text, as SA-IS names its LMS substrings
  function automatic text_t reduce_text(input text_t text, output bit unique_names);
    text_t order;
    text_t reduced;
    bit    stype[$];
    bit    lms[$];
    int    name_of[int];
    int    n = text.size();
    int    name = -1;
    int    previous = -1;
    for (int i = 0; i < n; i++) begin
      stype.push_back(1'b0);
      lms.push_back(1'b0);
    end
    for (int i = n - 2; i >= 0; i--)
      stype[i] = (text[i] < text[i+1]) || ((text[i] == text[i+1]) && stype[i+1]);
    for (int i = 1; i < n; i++)
      lms[i] = stype[i] && !stype[i-1];
    order = naive_order(text);
    unique_names = 1'b1;
    foreach (order[r]) begin
      int p = order[r];
      bit same;
      if (!lms[p])
        continue;
      same = (previous >= 0);
      for (int k = 0; same; k++) begin
        if ((p + k >= n) || (previous + k >= n) || (text[p+k] != text[previous+k])) begin
          same = 1'b0;
          break;
        end
        if ((k > 0) && (lms[p+k] || lms[previous+k])) begin
          same = lms[p+k] && lms[previous+k];
          break;
        end
      end
      if (same)
        unique_names = 1'b0;
      else
        name++;
      name_of[p] = name;
      previous = p;
    end
    for (int i = 0; i < n; i++)
      if (lms[i])
        reduced.push_back(name_of[i]);
    return reduced;
  endfunction

  // levels of recursion the engine runs below the string it receives
  function automatic int deeper_levels(input text_t text);
    text_t current = text;
    int depth = 0;
    forever begin
      bit unique_names;
      text_t reduced = reduce_text(current, unique_names);
      if (unique_names || (reduced.size() < 2))
        return depth;
      depth++;
      current = reduced;
    end
  endfunction

  function automatic int distinct(input text_t text);
    int seen[int];
    foreach (text[i])
      seen[text[i]] = 1;
    return seen.num();
  endfunction

  // values ranked, so the names run from 0 to K-1
  function automatic text_t dense(input text_t text);
    text_t result;
    int    rank[int];
    int    values[$];
    int    next = 0;
    foreach (text[i])
      if (!rank.exists(text[i])) begin
        rank[text[i]] = 0;
        values.push_back(text[i]);
      end
    values.sort();
    foreach (values[v])
      rank[values[v]] = next++;
    foreach (text[i])
      result.push_back(rank[text[i]]);
    return result;
  endfunction

  // blocks of genomic and of English-like text, as the lanes see them
  function automatic text_t genomic_block(input int stream, input int length);
    text_t block;
    while (block.size() < length) begin
      int roll = random_below(stream, 100);
      if (roll < 2) begin
        int unit_length = 2 + random_below(stream, 2);
        int repeats = 3 + random_below(stream, 4);
        int unit[$];
        for (int u = 0; u < unit_length; u++)
          unit.push_back(random_below(stream, 4));
        for (int r = 0; r < repeats; r++)
          foreach (unit[u])
            block.push_back(unit[u]);
      end
      else begin
        int base = random_below(stream, 4);
        int run = 1;
        while ((random_below(stream, 100) < 8) && (run < 8))
          run++;
        for (int r = 0; r < run; r++)
          block.push_back(base);
      end
    end
    while (block.size() > length)
      void'(block.pop_back());
    return block;
  endfunction

  function automatic text_t english_block(input int stream, input int length);
    string words[] = '{"the", "of", "and", "to", "in", "is", "that", "for", "it", "as", "was",
                       "with", "be", "by", "on", "not", "this", "are", "or", "from", "at",
                       "which", "but", "have", "an", "they", "you", "were", "there", "been",
                       "one", "all", "has", "would", "when", "more", "about", "can", "some",
                       "into", "than", "time", "only", "other", "new", "first", "over", "such",
                       "file", "data", "block", "index", "value", "record", "table", "header",
                       "length", "offset", "version", "field", "entry", "order"};
    text_t block;
    while (block.size() < length) begin
      string word = words[random_below(stream, words.size())];
      for (int c = 0; c < word.len(); c++)
        block.push_back(int'(word[c]));
      if (random_below(stream, 10) == 0)
        block.push_back(int'("."));
      block.push_back((random_below(stream, 12) == 0) ? 10 : int'(" "));
    end
    while (block.size() > length)
      void'(block.pop_back());
    return block;
  endfunction

  // strings with many repeated names, so that the engine recurses
  function automatic text_t repetitive_string(input int stream, input int length);
    text_t text;
    int style = random_below(stream, 4);
    case (style)
      0: begin
        int alphabet = 2 + random_below(stream, 3);
        for (int i = 0; i < length; i++)
          text.push_back(random_below(stream, alphabet));
      end
      1: begin
        int unit[$];
        int unit_length = 2 + random_below(stream, 7);
        for (int u = 0; u < unit_length; u++)
          unit.push_back(random_below(stream, 5));
        while (text.size() < length) begin
          foreach (unit[u])
            text.push_back(unit[u]);
          if (random_below(stream, 4) == 0)
            text.push_back(random_below(stream, 5));
        end
      end
      2: begin
        int vocabulary[4][$];
        for (int w = 0; w < 4; w++)
          for (int u = 0; u < 2 + random_below(stream, 5); u++)
            vocabulary[w].push_back(random_below(stream, 8));
        while (text.size() < length) begin
          int word[$] = vocabulary[random_below(stream, 4)];
          foreach (word[u])
            text.push_back(word[u]);
        end
      end
      default: begin
        text_t a;
        text_t b;
        a.push_back(0);
        b.push_back(0);
        b.push_back(1);
        while (b.size() < length) begin
          text_t c = b;
          foreach (a[i])
            c.push_back(a[i]);
          a = b;
          b = c;
        end
        text = b;
      end
    endcase
    while (text.size() > length)
      void'(text.pop_back());
    return dense(text);
  endfunction

  // Pairs of LMS substrings of eight names that differ in one bit of one inner
  // name, for every bit and every inner place of the naming buffer. Each pair
  // has a first name of its own and the same name before it, and the one with
  // the bit set is followed by the smaller continuation, so that a false tie
  // between the two reverses their order in the answer.
  function automatic text_t naming_pairs(input int first, input int count);
    int    high[5] = '{510, 500, 490, 480, 470};
    int    low[5] = '{140, 135, 130, 125, 121};
    int    follow[7] = '{70, 500, 400, 300, 200, 150, 120};
    text_t text;
    text.push_back(120);
    for (int i = 0; i < count; i++) begin
      int place = 1 + (first + i) / 9;
      int bit_index = (first + i) % 9;
      int value = (bit_index == 8) ? 150 : (300 & ~(1 << bit_index));
      int substring[7];
      substring[0] = i + 1;
      for (int j = 1; j < 7; j++)
        substring[j] = (j < place) ? high[j-1] : (j == place) ? value : low[j-place-1];
      foreach (substring[j])
        text.push_back(substring[j]);
      follow[1] = 500;
      foreach (follow[j])
        text.push_back(follow[j]);
      substring[place] = value | (1 << bit_index);
      foreach (substring[j])
        text.push_back(substring[j]);
      follow[1] = 490;
      foreach (follow[j])
        text.push_back(follow[j]);
    end
    return text;
  endfunction

  // LMS substrings longer than the naming buffer: two equal ones, two with the
  // same names where only one has its closing LMS position, and pairs one bit
  // apart in the tenth name, past the buffer
  function automatic text_t long_substrings();
    int    descent[9] = '{500, 480, 460, 440, 420, 400, 380, 360, 340};
    text_t text;
    text.push_back(120);
    for (int copy = 0; copy < 2; copy++) begin
      text.push_back(10);
      foreach (descent[j])
        text.push_back(descent[j]);
      text = {text, 20, 450, 120};
    end
    for (int longer = 0; longer < 2; longer++) begin
      text.push_back(11);
      foreach (descent[j])
        text.push_back(descent[j]);
      text.push_back(30);
      if (longer)
        text.push_back(29);
      text = {text, 450, 120};
    end
    for (int bit_index = 0; bit_index < 9; bit_index++)
      for (int raised = 0; raised < 2; raised++) begin
        int value = (bit_index == 8) ? 74 : (200 & ~(1 << bit_index));
        text.push_back(40 + bit_index);
        for (int j = 0; j < 8; j++)
          text.push_back(descent[j]);
        text.push_back(raised ? (value | (1 << bit_index)) : value);
        text = {text, 65, raised ? 290 : 300, 120};
      end
    return text;
  endfunction

  // A permutation of some names, filled up to 512 with random ones, with
  // stretches of its start copied further on so that some names repeat.
  function automatic text_t stretched_string(input int stream, input int names, input int copies,
                                             input int stretch);
    text_t base;
    text_t text;
    for (int i = 0; i < names; i++)
      base.push_back(i);
    for (int i = names - 1; i > 0; i--) begin
      int j = random_below(stream, i + 1);
      int swap = base[i];
      base[i] = base[j];
      base[j] = swap;
    end
    for (int i = 0; i < 512; i++)
      text.push_back((i < names) ? base[i] : random_below(stream, names));
    for (int copy = 1; copy <= copies; copy++) begin
      int start = (copy * 97) % (512 - stretch);
      for (int i = 0; i < stretch; i++)
        text[start + i] = text[i];
    end
    return dense(text);
  endfunction

  // lane side of the protocol
  task automatic send_string(input int lane, input text_t text, input int gap_percent);
    int order[$];
    foreach (text[i])
      order.push_back(i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = random_below(lane, i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[k]) begin
      while (random_below(lane, 100) < gap_percent)
        @(negedge clk);
      if (abort_traffic)
        return;
      reduce_valid[lane] = 1'b1;
      reduce_data[18*lane +: 18] = {9'(order[k]), 9'(text[order[k]])};
      reduce_last[lane] = (k == order.size() - 1);
      while (!reduce_ready[lane] && !abort_traffic)
        @(negedge clk);
      @(negedge clk);
      reduce_valid[lane] = 1'b0;
      reduce_last[lane] = 1'b0;
    end
  endtask

  task automatic receive_order(input int lane, input text_t text, input int stall_percent,
                               output longint last_cycle);
    text_t expected = naive_order(text);
    int    received = 0;
    last_cycle = cycle;
    while (received < expected.size()) begin
      bit take;
      int index;
      bit last;
      if (abort_traffic)
        return;
      order_ready[lane] = (random_below(lane, 100) >= stall_percent);
      take = order_valid[lane] && order_ready[lane];
      index = order_data[NAME_BITS*lane +: NAME_BITS];
      last = order_last[lane];
      @(negedge clk);
      if (take) begin
        if (index != expected[received])
          fail($sformatf("lane %0d: entry %0d of %0d is %0d, expected %0d", lane, received,
                         expected.size(), index, expected[received]));
        if (last != (received == expected.size() - 1))
          fail($sformatf("lane %0d: order_last %0d at entry %0d of %0d", lane, last, received,
                         expected.size()));
        received++;
      end
    end
    last_cycle = cycle;
    order_ready[lane] = 1'b0;
    lane_waiting[lane] = 1'b0;
    strings_checked++;
    names_checked += text.size();
  endtask

  task automatic lane_run(input int lane, input text_t strings[$], input int gap_percent,
                          input int stall_percent);
    foreach (strings[s]) begin
      longint finish;
      if (abort_traffic)
        return;
      lane_waiting[lane] = 1'b1;
      send_string(lane, strings[s], gap_percent);
      receive_order(lane, strings[s], stall_percent, finish);
    end
  endtask

  // strings for the four lanes, lane l taking every fourth one
  task automatic run_lanes(input text_t strings[$], input int gap_percent,
                           input int stall_percent);
    text_t lane_strings [LANES][$];
    foreach (strings[s])
      lane_strings[s % LANES].push_back(strings[s]);
    fork
      lane_run(0, lane_strings[0], gap_percent, stall_percent);
      lane_run(1, lane_strings[1], gap_percent, stall_percent);
      lane_run(2, lane_strings[2], gap_percent, stall_percent);
      lane_run(3, lane_strings[3], gap_percent, stall_percent);
    join
  endtask

  task automatic note_depth(input text_t strings[$]);
    foreach (strings[s]) begin
      int depth = deeper_levels(strings[s]);
      if (depth > deepest)
        deepest = depth;
    end
  endtask

  // tests
  task automatic test_directed();
    text_t strings[$];
    text_t text;
    strings.push_back('{0});
    strings.push_back('{0, 0});
    strings.push_back('{1, 0});
    text = {};
    for (int i = 0; i < 512; i++) text.push_back(0);
    strings.push_back(text);
    text = {};
    for (int i = 0; i < 512; i++) text.push_back(i);
    strings.push_back(text);
    text = {};
    for (int i = 0; i < 512; i++) text.push_back(511 - i);
    strings.push_back(text);
    text = {};
    for (int i = 0; i < 512; i++) text.push_back(i % 2);
    strings.push_back(text);
    text = {};
    for (int i = 0; i < 512; i++) text.push_back((i % 3 == 2) ? 0 : 1);
    strings.push_back(text);
    // the design review's hazard strings, as names
    strings.push_back('{2, 0, 0, 0, 1, 1, 0});
    strings.push_back('{3, 3, 1, 1, 4, 4, 1, 1, 4, 4, 1, 1});
    strings.push_back('{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 0});
    // worst case: 512 names, long runs and a deep recursion
    for (int s = 0; s < 4; s++)
      strings.push_back(repetitive_string(MAIN, 512));
    text = {};
    for (int i = 0; i < 512; i++) text.push_back(random_below(MAIN, 512));
    strings.push_back(dense(text));
    // many distinct names with a few repeated stretches: the deeper level's
    // text, and for the second string its bucket starts too, no longer fit in
    // the counts memory
    for (int s = 0; s < 2; s++) begin
      text = {};
      for (int i = 0; i < 512; i++) text.push_back(i);
      for (int i = 511; i > 0; i--) begin
        int j = random_below(MAIN, i + 1);
        int swap = text[i];
        text[i] = text[j];
        text[j] = swap;
      end
      for (int copy = 1; copy < 4; copy++)
        for (int i = 0; i < 12 + 48 * (1 - s); i++)
          text[100 * copy + i] = text[i];
      strings.push_back(dense(text));
    end
    note_depth(strings);
    run_lanes(strings, 0, 0);
  endtask

  task automatic test_random();
    text_t strings[$];
    for (int s = 0; s < 48; s++) begin
      int length = 1 + random_below(MAIN, (s % 4 == 0) ? 512 : 80);
      strings.push_back(repetitive_string(MAIN, length));
    end
    note_depth(strings);
    run_lanes(strings, 20, 30);
  endtask

  task automatic test_contention();
    text_t strings[$];
    for (int s = 0; s < 32; s++)
      strings.push_back(repetitive_string(MAIN, 40 + random_below(MAIN, 200)));
    note_depth(strings);
    run_lanes(strings, 0, 60);
  endtask

  task automatic test_blocks();
    text_t strings[$];
    for (int s = 0; s < 8; s++) begin
      text_t block = (s % 2 == 0) ? genomic_block(MAIN, 1024)
                                  : english_block(MAIN, 1024);
      bit unique_names;
      text_t reduced = reduce_text(block, unique_names);
      if (!unique_names)
        strings.push_back(reduced);
    end
    if (strings.size() < 4)
      fail("too few blocks with repeated names");
    note_depth(strings);
    run_lanes(strings, 10, 20);
  endtask

  // one string of 340 names with one deeper level, then the reduced string of a
  // typical genomic block, each alone and at full rate
  task automatic engine_alone(input text_t text, output longint cycles);
    longint first;
    longint finish;
    lane_waiting[0] = 1'b1;
    first = cycle;
    send_string(0, text, 0);
    receive_order(0, text, 0, finish);
    cycles = finish - first;
  endtask

  task automatic test_budget();
    text_t  text;
    int     attempts = 0;
    longint cycles;
    random_state[SIDE] = 32'hB0D6_E7;
    forever begin
      text_t block = english_block(SIDE, 1024 + 8 * attempts);
      bit unique_names;
      text = reduce_text(block, unique_names);
      attempts++;
      if (!unique_names && (text.size() >= 335) && (text.size() <= 345) && (deeper_levels(text) == 1))
        break;
      if (attempts > 200) begin
        fail("no string of about 340 names with one deeper level found");
        return;
      end
    end
    deepest = 1;
    // the engines clear their memories for about 130 cycles after reset, once;
    // the figure is that of an engine that is free when the string comes
    repeat (300)
      @(negedge clk);
    engine_alone(text, cycles);
    $display("budget string: %0d names, %0d distinct, one deeper level", text.size(), distinct(text));
    $display("FIGURE engine_cycles %0d", cycles);
    if (cycles > BUDGET_STRING_CYCLES)
      fail($sformatf("budget string took %0d cycles, above %0d", cycles, BUDGET_STRING_CYCLES));
    random_state[SIDE] = 32'h6E0_0001;
    forever begin
      text_t block = genomic_block(SIDE, 1024);
      bit unique_names;
      text = reduce_text(block, unique_names);
      if (!unique_names)
        break;
    end
    engine_alone(text, cycles);
    $display("genomic string: %0d names, %0d distinct, %0d deeper levels, %0d engine cycles",
             text.size(), distinct(text), deeper_levels(text), cycles);
    if (cycles > GENOMIC_STRING_CYCLES)
      fail($sformatf("genomic string took %0d cycles, above %0d", cycles, GENOMIC_STRING_CYCLES));
  endtask

  // reset in mid-traffic, then every lane again from idle
  task automatic test_reset();
    text_t strings[$];
    for (int s = 0; s < 8; s++)
      strings.push_back(repetitive_string(MAIN, 100 + random_below(MAIN, 300)));
    fork
      run_lanes(strings, 5, 10);
      begin
        repeat (600 + random_below(MAIN, 400)) @(negedge clk);
        abort_traffic = 1'b1;
      end
    join
    abort_traffic = 1'b0;
    reduce_valid = '0;
    reduce_last = '0;
    order_ready = '0;
    in_reset = 1'b1;
    rst = 1'b1;
    @(negedge clk);
    repeat (4) begin
      @(negedge clk);
      if ((reduce_ready != '0) || (order_valid != '0))
        fail("a port handshake is raised during reset");
    end
    for (int l = 0; l < LANES; l++)
      lane_waiting[l] = 1'b0;
    rst = 1'b0;
    in_reset = 1'b0;
    strings = {};
    for (int s = 0; s < 8; s++)
      strings.push_back(repetitive_string(MAIN, 1 + random_below(MAIN, 300)));
    note_depth(strings);
    run_lanes(strings, 10, 10);
  endtask

  // Each string goes to two lanes at once while both engines are free, so that
  // both engines sort it.
  task automatic run_both_engines(input text_t strings[$]);
    note_depth(strings);
    foreach (strings[s]) begin
      text_t copy[$] = '{strings[s]};
      int    lane = 2 * (s % 2);
      fork
        lane_run(lane, copy, 0, 20);
        lane_run(lane + 1, copy, 0, 20);
      join
      repeat (300)
        @(negedge clk);
    end
  endtask

  // the naming's comparisons
  task automatic test_names();
    text_t strings[$];
    for (int first = 0; first < 54; first += 18)
      strings.push_back(naming_pairs(first, 18));
    strings.push_back(long_substrings());
    run_both_engines(strings);
  endtask

  // Level 1's bucket starts, and then its text, each filling the counts memory
  // after level 0's starts exactly or missing it by one word, and a string of
  // three deeper levels whose level 1 starts miss it. In a miss by one word the
  // starts or the text hold 4k + 1 entries, so that their last word holds one.
  task automatic test_counts();
    text_t bounds[5];
    text_t strings[$];
    bit    found[5] = '{5{1'b0}};
    int    attempts = 0;
    while (!(found[0] && found[1] && found[2] && found[3] && found[4])) begin
      text_t text = stretched_string(MAIN, 150 + random_below(MAIN, 363), 1 + random_below(MAIN, 7),
                                     4 + random_below(MAIN, 76));
      bit    unique_names;
      text_t reduced = reduce_text(text, unique_names);
      int    starts = distinct(reduced);
      int    table_words = (distinct(text) + 3) / 4 + (starts + 3) / 4;
      int    text_words = table_words + (reduced.size() + 3) / 4;
      attempts++;
      if (attempts > 5000) begin
        fail("no strings found at the bounds of the counts memory");
        return;
      end
      if (unique_names)
        continue;
      if ((table_words == 128) && !found[0]) begin
        bounds[0] = text;
        found[0] = 1'b1;
      end
      if ((table_words == 129) && (starts % 4 == 1) && !found[1]) begin
        bounds[1] = text;
        found[1] = 1'b1;
      end
      if ((table_words <= 128) && (text_words == 128) && !found[2]) begin
        bounds[2] = text;
        found[2] = 1'b1;
      end
      if ((table_words <= 128) && (text_words == 129) && (reduced.size() % 4 == 1) && !found[3]) begin
        bounds[3] = text;
        found[3] = 1'b1;
      end
      if ((table_words > 128) && !found[4] && (deeper_levels(text) >= 3)) begin
        bounds[4] = text;
        found[4] = 1'b1;
      end
    end
    $display("counts memory bounds: %0d strings drawn", attempts);
    foreach (bounds[b]) begin
      bit    unique_names;
      text_t reduced = reduce_text(bounds[b], unique_names);
      $display("string %0d: %0d distinct names, level 1 of %0d positions and %0d names, %0d deeper levels",
               b, distinct(bounds[b]), reduced.size(), distinct(reduced), deeper_levels(bounds[b]));
      strings.push_back(bounds[b]);
    end
    run_both_engines(strings);
  endtask

  // sustained load on all lanes
  task automatic test_workload();
    text_t strings[$];
    longint first = cycle;
    for (int s = 0; s < 24; s++) begin
      text_t block = (s % 3 == 2) ? english_block(MAIN, 1024)
                                  : genomic_block(MAIN, 1024);
      bit unique_names;
      text_t reduced = reduce_text(block, unique_names);
      strings.push_back(reduced);
    end
    note_depth(strings);
    run_lanes(strings, 0, 0);
    $display("workload: %0d names in %0d cycles", names_checked, cycle - first);
  endtask

  // every string of up to ten names over three values
  task automatic test_exhaustive(input int longest);
    text_t strings[$];
    for (int length = 1; length <= longest; length++) begin
      int total = 1;
      for (int i = 0; i < length; i++)
        total *= 3;
      for (int code = 0; code < total; code++) begin
        text_t text;
        int value = code;
        for (int i = 0; i < length; i++) begin
          text.push_back(value % 3);
          value /= 3;
        end
        strings.push_back(text);
      end
    end
    note_depth(strings);
    watchdog_limit = 200000000;
    run_lanes(strings, 0, 0);
  endtask

  initial begin
    string test;
    int    seed;
    int    longest;
    test = "directed";
    longest = 10;
    void'($value$plusargs("test=%s", test));
    random_state[MAIN] = 32'h5ACA_0001;
    if ($value$plusargs("seed=%d", seed))
      random_state[MAIN] = 32'h5ACA_0001 ^ (32'(seed) * 32'h0101_0101);
    void'($value$plusargs("longest=%d", longest));
    for (int l = 0; l < LANES; l++) begin
      lane_waiting[l] = 1'b0;
      random_state[l] = 32'h1234_5678 + 32'(l) * 32'h9E37_79B9;
    end

    repeat (2) @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      if ((reduce_ready != '0) || (order_valid != '0))
        fail("a port handshake is raised during reset");
    end
    rst = 1'b0;
    in_reset = 1'b0;

    case (test)
      "directed":    test_directed();
      "random":      test_random();
      "contention":  test_contention();
      "blocks":      test_blocks();
      "budget":      test_budget();
      "reset":       test_reset();
      "workload":    test_workload();
      "names":       test_names();
      "counts":      test_counts();
      "exhaustive":  test_exhaustive(longest);
      default:       fail({"unknown test ", test});
    endcase

    repeat (20) @(negedge clk);
    if (order_valid != '0)
      fail("an answer is left over");
    if (((test == "directed") && (cycle > DIRECTED_CYCLES))
        || ((test == "workload") && (cycle > WORKLOAD_CYCLES))
        || ((test == "exhaustive") && (cycle > EXHAUSTIVE_CYCLES)))
      fail($sformatf("test %s took %0d cycles, above its limit", test, cycle));
    $display("test %s: %0d strings, %0d names, deepest recursion %0d, %0d cycles", test,
             strings_checked, names_checked, deepest, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
