`timescale 1ns / 1ps

module saca_lane_induce_tb;
  import saca_lane_pkg::*;
  import saca_lane_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  logic            start;
  induce_command_t command;
  logic            final_pass;
  logic [10:0]     length;
  logic            busy;
  logic            direct_valid;
  logic [7:0]      direct_symbol;
  logic [9:0]      direct_position;
  logic            reload_valid;
  logic [6:0]      reload_pair;
  logic [10:0]     reload_even;
  logic [10:0]     reload_odd;
  logic            bucket_clear;
  logic            text_read;
  logic [7:0]      text_address;
  logic [63:0]     text_data;
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;
  logic            retire_valid;
  logic [11:0]     retire_slot;
  logic [10:0]     retire_value;
  logic [10:0]     even_pointer;
  logic [10:0]     odd_pointer;
  logic            stream_valid;
  logic [9:0]      stream_slot;
  logic [31:0]     stream_entry;

  saca_lane_induce dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .command          (command),
    .final_pass       (final_pass),
    .length           (length),
    .busy             (busy),
    .stream_valid     (stream_valid),
    .stream_slot      (stream_slot),
    .stream_entry     (stream_entry),
    .stream_ready     (1'b1),
    .stream_place     (1'b0),
    .place_decrement  (1'b0),
    .place_write      (1'b0),
    .direct_valid     (direct_valid),
    .direct_step      (1'b1),
    .direct_symbol    (direct_symbol),
    .direct_decrement (1'b1),
    .direct_write     (1'b1),
    .direct_position  (direct_position),
    .external_valid   (1'b0),
    .external_slot    (10'd0),
    .external_data    (32'd0),
    .external_ready   (),
    .text_claim       (1'b0),
    .text_grant       (),
    .text_read        (text_read),
    .text_address     (text_address),
    .text_data        (text_data),
    .seed_gate        (1'b0),
    .seed_limit       (12'sd0),
    .bucket_clear     (bucket_clear),
    .reload_valid     (reload_valid),
    .reload_pair      (reload_pair),
    .reload_even      (reload_even),
    .reload_odd       (reload_odd),
    .even_pointer     (even_pointer),
    .odd_pointer      (odd_pointer),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  assign retire_valid = dut.r5_valid & dut.r5_scan & ~dut.kill_r5;
  assign retire_slot = dut.r5_own;
  assign retire_value = (dut.r5_position + 11'd1);

  saca_sram_256x64 u_text (
    .clk        (clk),
    .enable     (text_read),
    .write      (1'b0),
    .address    (text_address),
    .write_data (64'd0),
    .read_data  (text_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    saca_sram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // inputs change just after the edge, clear of the gated bucket-file clocks
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  int errors = 0;
  int cycles = 0;

  always @(posedge clk) cycles <= cycles + 1;

  int chains = 0;
  int flushes = 0;

  always @(posedge clk) begin
    if (dut.chain_direct || dut.chain_fetch)
      chains <= chains + 1;
    else if (dut.flush)
      flushes <= flushes + 1;
  end

  initial begin
    #2000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // sequential scan beside the pipeline
  int_array_t model_sa;
  int_array_t model_text;
  int_array_t model_type;
  int_array_t model_pointer;
  int         model_next;
  bit         model_down;
  bit         checking = 1'b0;

  function automatic void model_step(int slot);
    int s = (slot < 0) ? model_text.size() : model_sa[slot];
    if (s > 0 && model_type[s - 1] == (model_down ? 1 : 0)) begin
      int j = s - 1;
      if (model_down) begin
        model_pointer[model_text[j]]--;
        model_sa[model_pointer[model_text[j]]] = j;
      end
      else begin
        model_sa[model_pointer[model_text[j]]] = j;
        model_pointer[model_text[j]]++;
      end
    end
  endfunction

  // slots the pipeline skipped must be empty in the sequential scan
  function automatic void model_advance(int upto);
    while (model_down ? (model_next > upto) : (model_next < upto)) begin
      if (model_next >= 0 && model_sa[model_next] > 0 && model_type[model_sa[model_next] - 1] == (model_down ? 1 : 0)) begin
        $display("ERROR skipped live slot %0d holding %0d", model_next, model_sa[model_next]);
        errors++;
      end
      model_next += model_down ? -1 : 1;
    end
  endfunction

  always @(posedge clk) begin
    if (checking && retire_valid) begin
      int slot;
      int expected;
      slot = $signed(retire_slot);
      model_advance(slot);
      expected = (slot < 0) ? model_text.size() : model_sa[slot];
      if (expected != int'(retire_value)) begin
        $display("ERROR step at slot %0d read %0d, sequential scan has %0d", slot, retire_value, expected);
        errors++;
      end
      model_step(slot);
      model_next = slot + (model_down ? -1 : 1);
    end
  end

  task automatic reload(int_array_t value);
    for (int w = 0; w < 128; w++) begin
      reload_valid <= 1'b1;
      reload_pair <= 7'(w);
      reload_even <= 11'(value[2 * w]);
      reload_odd <= 11'(value[2 * w + 1]);
      tick();
    end
    reload_valid <= 1'b0;
  endtask

  task automatic run(int command_code, bit down);
    start <= 1'b1;
    command <= induce_command_t'(command_code);
    tick();
    start <= 1'b0;
    tick();
    while (busy)
      tick();
  endtask

  function automatic int sa_entry(int slot);
    case (slot % 4)
      0: return int'(g_bank[0].u_bank.u_macro.mem[slot / 4]);
      1: return int'(g_bank[1].u_bank.u_macro.mem[slot / 4]);
      2: return int'(g_bank[2].u_bank.u_macro.mem[slot / 4]);
      default: return int'(g_bank[3].u_bank.u_macro.mem[slot / 4]);
    endcase
  endfunction

  task automatic clear_banks();
    for (int w = 0; w < 256; w++) begin
      g_bank[0].u_bank.u_macro.mem[w] = '0;
      g_bank[1].u_bank.u_macro.mem[w] = '0;
      g_bank[2].u_bank.u_macro.mem[w] = '0;
      g_bank[3].u_bank.u_macro.mem[w] = '0;
    end
  endtask

  task automatic compare(int_array_t expected, string stage);
    for (int i = 0; i < expected.size(); i++) begin
      int entry = sa_entry(i);
      int got = entry[10] ? (entry & 1023) : -1;
      if (got != expected[i]) begin
        $display("ERROR %s slot %0d: got %0d expected %0d", stage, i, got, expected[i]);
        errors++;
      end
    end
  endtask

  task automatic sort_text(int_array_t text);
    int n = text.size();
    int_array_t stype = types_of(text);
    int_array_t rank = reverse_ranks(text);
    int_array_t end_of = bucket_ends(text, 256);
    int_array_t head = new[256];
    int_array_t expected;
    int start_cycle;

    foreach (head[c])
      head[c] = (c == 0) ? 0 : end_of[c - 1];
    for (int w = 0; w < 256; w++)
      u_text.u_macro.mem[w] = text_word(text, stype, rank, w);
    clear_banks();
    length <= 11'(n);
    bucket_clear <= 1'b1;
    tick();
    bucket_clear <= 1'b0;
    reload(end_of);

    // seeds through the direct port
    for (int i = n - 1; i >= 1; i--) begin
      if (is_lms(stype, i)) begin
        direct_valid <= 1'b1;
        direct_symbol <= 8'(text[i]);
        direct_position <= 10'(i);
        tick();
      end
    end
    direct_valid <= 1'b0;
    repeat (4) tick();
    expected = first_pass(text, 0);
    compare(expected, "seeds");

    model_text = text;
    model_type = stype;
    model_sa = expected;
    model_pointer = head;
    model_down = 1'b0;
    model_next = -1;
    checking = 1'b1;
    reload(head);
    start_cycle = cycles;
    chains = 0;
    flushes = 0;
    run(INDUCE_SCAN_L, 1'b0);
    model_advance(n);
    $display("L scan n=%0d cycles=%0d chains=%0d flushes=%0d", n, cycles - start_cycle, chains, flushes);
    expected = first_pass(text, 1);
    compare(expected, "L scan");

    model_sa = expected;
    model_pointer = end_of;
    model_down = 1'b1;
    model_next = n;
    reload(end_of);
    start_cycle = cycles;
    chains = 0;
    flushes = 0;
    run(INDUCE_SCAN_S, 1'b1);
    model_advance(-1);
    checking = 1'b0;
    $display("S scan n=%0d cycles=%0d chains=%0d flushes=%0d", n, cycles - start_cycle, chains, flushes);
    expected = first_pass(text, 2);
    compare(expected, "S scan");
  endtask

  function automatic int_array_t from_string(string s);
    int_array_t text = new[s.len()];
    foreach (text[i])
      text[i] = s[i];
    return text;
  endfunction

  function automatic int genomic_symbol(int k);
    string letters = "ACGT";
    return letters[k];
  endfunction

  initial begin
    int_array_t text;
    start = 1'b0;
    command = INDUCE_IDLE;
    final_pass = 1'b0;
    length = '0;
    direct_valid = 1'b0;
    reload_valid = 1'b0;
    bucket_clear = 1'b0;
    repeat (4) tick();
    rst = 1'b0;
    repeat (2) tick();

    sort_text(from_string("CAAABBA"));
    sort_text(from_string("mmiissiissii"));
    sort_text(from_string("ACGTACGTACGA"));
    sort_text(from_string("AAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAB"));
    sort_text(from_string("BAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAAA"));
    for (int k = 0; k < 20; k++) begin
      int n;
      n = 1 + $urandom_range(0, 300);
      text = new[n];
      foreach (text[i])
        text[i] = (k % 2 == 0) ? 8'($urandom) : genomic_symbol($urandom_range(0, 3));
      sort_text(text);
    end
    text = new[1024];
    foreach (text[i])
      text[i] = genomic_symbol($urandom_range(0, 3));
    sort_text(text);
    text = new[1024];
    foreach (text[i])
      text[i] = 8'($urandom);
    sort_text(text);

    $display("errors %0d", errors);
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
