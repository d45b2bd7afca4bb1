module saca_lane_induce
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // command
  input  logic        start,
  input  induce_command_t command,
  input  logic        final_pass,
  input  logic [10:0] length,
  output logic        busy,

  // LMS entries of the first pass in slot order
  output logic        stream_valid,
  output logic [9:0]  stream_slot,
  output logic [31:0] stream_entry,
  input  logic        stream_ready,
  input  logic        stream_place,

  // stream entries placed as steps: decrement, write
  input  logic        place_decrement,
  input  logic        place_write,

  // direct steps, entering at the bucket loop
  input  logic        direct_valid,
  input  logic        direct_step,
  input  logic [7:0]  direct_symbol,
  input  logic        direct_decrement,
  input  logic        direct_write,
  input  logic [9:0]  direct_position,

  // entry writes from other units, taken when stage 6 writes nothing
  input  logic        external_valid,
  input  logic [9:0]  external_slot,
  input  logic [31:0] external_data,
  output logic        external_ready,

  // text port, lent to the seeder in a cycle that no step needs it
  input  logic        text_claim,
  output logic        text_grant,
  output logic        text_read,
  output logic [7:0]  text_address,
  input  logic [63:0] text_data,

  // final seeds that the L scan must not pass
  input  logic        seed_gate,
  input  logic signed [11:0] seed_limit,

  // bucket file pairs
  input  logic        bucket_clear,
  input  logic        reload_valid,
  input  logic [6:0]  reload_pair,
  input  logic [10:0] reload_even,
  input  logic [10:0] reload_odd,
  output logic [10:0] even_pointer,
  output logic [10:0] odd_pointer,

  // suffix-array banks
  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][31:0]  bank_write_data,
  input  logic [3:0][31:0]  bank_read_data
);

  // command state

  logic        scan_mode;
  logic        stream_mode;
  logic        descending;
  logic        scan_final;
  logic        fetch_active;
  logic signed [11:0] issue_slot;
  logic signed [11:0] length_signed;

  assign length_signed = {1'b0, length};

  // pipeline registers

  logic        r2_valid;
  logic        r2_scan;
  logic signed [11:0] r2_own;
  logic [10:0] r2_value;

  logic        r3_valid;
  logic        r3_scan;
  logic signed [11:0] r3_own;
  logic [9:0]  r3_position;

  logic        r4_valid;
  logic        r4_scan;
  logic signed [11:0] r4_own;
  logic [9:0]  r4_position;
  logic [63:0] r4_word;

  logic        r5_valid;
  logic        r5_scan;
  logic        r5_live;
  logic        r5_write;
  logic        r5_decrement;
  logic        r5_final;
  logic signed [11:0] r5_own;
  logic [9:0]  r5_position;
  logic [63:0] r5_word;
  logic        r5_patch;
  logic [7:0]  r5_symbol;
  logic [7:0]  r5_previous;
  logic        r5_lms;
  logic        r5_left_stype;
  logic [8:0]  r5_rank;

  logic        r6_valid;
  logic        r6_scan;
  logic signed [11:0] r6_own;
  logic [9:0]  r6_slot;
  logic [9:0]  r6_position;
  logic [63:0] r6_word;
  logic        r6_patch;
  logic [63:0] patch_word;
  logic        patch_pending;
  logic [63:0] r6_text;
  logic [31:0] r6_written;
  logic [31:0] r6_entry;

  // suffix-array port

  logic        read_request;
  logic [7:0]  read_word;
  logic        read_grant;
  logic        row_valid;
  logic [7:0]  row_word;
  logic [3:0][31:0] row_data;
  logic        write_valid;
  logic [9:0]  write_slot;
  logic [31:0] write_data;
  logic        port_idle;

  assign external_ready = ~r6_valid;
  assign write_valid = r6_valid | external_valid;
  assign write_slot = r6_valid ? r6_slot : external_slot;
  assign write_data = r6_valid ? r6_written : external_data;

  saca_lane_sa_port u_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .row_valid       (row_valid),
    .row_word        (row_word),
    .row_data        (row_data),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .idle            (port_idle),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // hazard: a resolved write to a slot that the scan has already passed

  logic        flush;
  logic        chain;
  logic signed [11:0] flush_slot;
  logic signed [11:0] write_slot_signed;
  logic signed [11:0] next_to_own;
  logic        passed;

  assign write_slot_signed = {2'b00, r6_slot};
  assign next_to_own = descending ? r6_own - 12'sd1 : r6_own + 12'sd1;

  always_comb begin
    if (descending)
      passed = (write_slot_signed < r6_own) && (write_slot_signed > issue_slot);
    else
      passed = (write_slot_signed > r6_own) && (write_slot_signed < issue_slot);
  end

  // a write to the slot right after its own step is chained even when the fetch has not reached it
  logic next_slot_write;

  assign next_slot_write = r6_valid & r6_scan & scan_mode & (write_slot_signed == next_to_own);
  assign chain = next_slot_write & (passed | (write_slot_signed == issue_slot));

  // the issue decision of a cycle does not see that cycle's write, so a write to a slot that the
  // same cycle issued or skipped flushes from that slot in the next cycle
  logic        late_valid;
  logic signed [11:0] late_slot;
  logic signed [11:0] late_low;
  logic        late_flush;
  logic        flush_now;

  always_ff @(posedge clk) begin
    if (rst)
      late_valid <= 1'b0;
    else
      late_valid <= r6_valid & r6_scan & scan_mode & ~flush & ~start;
  end

  always_ff @(posedge clk) begin
    late_slot <= write_slot_signed;
    late_low <= issue_slot;
  end

  always_comb begin
    if (descending)
      late_flush = late_valid & (late_slot <= late_low) & (late_slot > issue_slot);
    else
      late_flush = late_valid & (late_slot >= late_low) & (late_slot < issue_slot);
  end

  assign flush_now = (r6_valid & r6_scan & scan_mode & passed) | chain;
  assign flush = flush_now | late_flush;

  // the older of the two flush points, a chain's slot being the older whenever both occur
  always_comb begin
    flush_slot = write_slot_signed;
    if (late_flush && !chain) begin
      if (!flush_now || (descending ? late_slot > write_slot_signed : late_slot < write_slot_signed))
        flush_slot = late_slot;
    end
  end

  function automatic logic younger_or_equal(logic signed [11:0] own, logic signed [11:0] slot, logic down);
    return down ? (own <= slot) : (own >= slot);
  endfunction

  logic kill_r2;
  logic kill_r3;
  logic kill_r4;
  logic kill_r5;

  assign kill_r2 = flush & younger_or_equal(r2_own, flush_slot, descending);
  assign kill_r3 = flush & younger_or_equal(r3_own, flush_slot, descending);
  assign kill_r4 = flush & younger_or_equal(r4_own, flush_slot, descending);
  assign kill_r5 = flush & younger_or_equal(r5_own, flush_slot, descending);

  // chained step: the slot after the writer, with the text word the writer already holds
  logic        chain_dead;
  logic        chain_in_word;
  logic        chain_direct;
  logic        chain_fetch;

  assign chain_dead = r6_position == 10'd0;
  // at a word boundary the writer's word still gives the chained step its symbol and type, and the
  // rest of its entry comes from the word to the left, read in the same cycle
  logic        chain_boundary;

  assign chain_in_word = r6_position[1:0] != 2'd0;
  assign chain_direct = chain & ~chain_dead & chain_in_word;
  assign chain_boundary = chain & ~chain_dead & ~chain_in_word & ~text_grant;
  assign chain_fetch = chain & ~chain_dead & ~chain_in_word & text_grant;

  // fetch: up to three rows buffered or in flight, each buffered row kept current by every entry write
  logic [1:0]  rows;
  logic [7:0]  buffer_row [3];
  logic [31:0] buffer_entry [3][4];
  logic [1:0]  in_flight;
  logic [1:0]  stale;
  logic signed [8:0] request_row;
  logic [7:0]  issue_row;

  assign issue_row = issue_slot[9:2];

  function automatic logic [31:0] snooped(logic [7:0] row, logic [1:0] lane, logic [31:0] held,
                                          logic write, logic [9:0] slot, logic [31:0] data);
    if (write && slot == {row, lane})
      return data;
    return held;
  endfunction

  logic [31:0] current_entry [4];
  logic        current_live [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] slot;
      logic [31:0] entry;
      slot = {buffer_row[0], 2'(k)};
      entry = buffer_entry[0][k];
      current_entry[k] = entry;
      if (stream_mode)
        current_live[k] = entry[SLOT_VALID] & entry[SLOT_LMS] & ~entry[SLOT_FINAL];
      else
        current_live[k] = entry[SLOT_VALID] & (entry[SLOT_FINAL] == scan_final) & (entry[9:0] != 10'd0)
                          & (entry[SLOT_LEFT_S] == descending);
      if ({1'b0, slot} >= length)
        current_live[k] = 1'b0;
    end
  end

  // first live lane from the issue lane in scan order, and whether another follows
  logic       found;
  logic [1:0] found_lane;
  logic       more;

  always_comb begin
    logic [1:0] start_lane;
    start_lane = issue_slot[1:0];
    found = 1'b0;
    found_lane = start_lane;
    more = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] lane;
      logic in_range;
      lane = descending ? 2'(3 - k) : 2'(k);
      in_range = descending ? (lane <= start_lane) : (lane >= start_lane);
      if (in_range && current_live[lane]) begin
        if (found)
          more = 1'b1;
        else begin
          found = 1'b1;
          found_lane = lane;
        end
      end
    end
  end

  logic fetch_done;
  logic row_ready;
  logic consumer_ready;
  logic issue;
  logic row_consumed;
  logic arrival;

  assign fetch_done = descending ? (issue_slot < 12'sd0) : (issue_slot >= length_signed);
  logic gate_open;

  assign gate_open = ~seed_gate | ($signed({2'b00, buffer_row[0], 2'b11}) <= seed_limit);
  assign row_ready = fetch_active & ~fetch_done & (rows != 2'd0) & (buffer_row[0] == issue_row) & gate_open;
  assign consumer_ready = stream_mode ? stream_ready : ~text_claim;
  assign issue = row_ready & found & consumer_ready & ~flush;
  assign row_consumed = row_ready & ~flush & (~found | (issue & ~more));
  assign arrival = row_valid & (stale == 2'd0);

  assign stream_valid = row_ready & stream_mode & found;
  assign stream_slot = {buffer_row[0], found_lane};
  assign stream_entry = current_entry[found_lane];

  // row requests run ahead of the issue in scan order
  logic request_in_range;

  assign request_in_range = descending ? (request_row >= 9'sd0)
                                       : ({request_row[7:0], 2'b00} < length[9:0] || length == 11'd1024)
                                         && (request_row[8] == 1'b0);
  assign read_request = fetch_active & ~flush & ~start & request_in_range
                        & ({1'b0, rows} + {1'b0, in_flight} < 3'd3);
  assign read_word = request_row[7:0];

  // rewind target after a flush
  logic signed [11:0] rewind_slot;

  assign rewind_slot = chain ? (descending ? flush_slot - 12'sd1 : flush_slot + 12'sd1) : flush_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      scan_mode <= 1'b0;
      stream_mode <= 1'b0;
      descending <= 1'b0;
      scan_final <= 1'b0;
      issue_slot <= 12'sd0;
      request_row <= 9'sd0;
      rows <= 2'd0;
      in_flight <= 2'd0;
      stale <= 2'd0;
    end
    else begin
      in_flight <= in_flight + 2'(read_grant) - 2'(row_valid);
      if (row_valid && stale != 2'd0)
        stale <= stale - 2'd1;
      if (start) begin
        scan_mode <= (command == INDUCE_SCAN_L) | (command == INDUCE_SCAN_S);
        stream_mode <= (command == INDUCE_STREAM_UP) | (command == INDUCE_STREAM_DOWN);
        descending <= (command == INDUCE_SCAN_S) | (command == INDUCE_STREAM_DOWN);
        scan_final <= final_pass;
        fetch_active <= command != INDUCE_IDLE;
        if (command == INDUCE_SCAN_S || command == INDUCE_STREAM_DOWN) begin
          issue_slot <= length_signed - 12'sd1;
          request_row <= $signed({1'b0, 8'((length - 11'd1) >> 2)});
        end
        else begin
          issue_slot <= 12'sd0;
          request_row <= 9'sd0;
        end
        rows <= 2'd0;
        stale <= in_flight - 2'(row_valid);
      end
      else if (flush) begin
        issue_slot <= rewind_slot;
        request_row <= rewind_slot[10:2];
        rows <= 2'd0;
        stale <= in_flight - 2'(row_valid);
      end
      else begin
        if (read_grant)
          request_row <= descending ? request_row - 9'sd1 : request_row + 9'sd1;
        if (issue)
          issue_slot <= descending ? $signed({2'b00, buffer_row[0], found_lane}) - 12'sd1
                                   : $signed({2'b00, buffer_row[0], found_lane}) + 12'sd1;
        if (row_consumed)
          issue_slot <= descending ? $signed({2'b00, buffer_row[0], 2'b00}) - 12'sd1
                                   : $signed({2'b00, buffer_row[0], 2'b11}) + 12'sd1;
        rows <= rows + 2'(arrival) - 2'(row_consumed);
        if (fetch_active && fetch_done && !r2_valid && !r3_valid && !r4_valid && !r5_valid && !r6_valid)
          fetch_active <= 1'b0;
      end
    end
  end

  // buffered rows shift down as the head is consumed, and follow every write
  always_ff @(posedge clk) begin
    logic [1:0] count;
    logic [1:0] place;
    count = row_consumed ? rows - 2'd1 : rows;
    place = count;
    for (int r = 0; r < 3; r++) begin
      logic [7:0] row;
      logic [31:0] held [4];
      if (row_consumed && r < 2) begin
        row = buffer_row[r + 1];
        for (int k = 0; k < 4; k++)
          held[k] = buffer_entry[r + 1][k];
      end
      else begin
        row = buffer_row[r];
        for (int k = 0; k < 4; k++)
          held[k] = buffer_entry[r][k];
      end
      if (arrival && 2'(r) == place) begin
        row = row_word;
        for (int k = 0; k < 4; k++)
          held[k] = row_data[k];
      end
      buffer_row[r] <= row;
      for (int k = 0; k < 4; k++)
        buffer_entry[r][k] <= snooped(row, 2'(k), held[k], write_valid, write_slot, write_data);
    end
  end

  // stage 2: form j and read its text word

  logic       sentinel_step;
  logic [9:0] r2_j;

  assign sentinel_step = start & (command == INDUCE_SCAN_L);

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end
    else begin
      r2_valid <= 1'b0;
      if (sentinel_step) begin
        r2_valid <= length != 11'd0;
        r2_scan <= 1'b1;
        r2_own <= -12'sd1;
        r2_value <= length;
      end
      else if (chain_fetch) begin
        r2_valid <= 1'b1;
        r2_scan <= 1'b1;
        r2_own <= flush_slot;
        r2_value <= {1'b0, r6_position};
      end
      else if (issue && !stream_mode) begin
        r2_valid <= 1'b1;
        r2_scan <= 1'b1;
        r2_own <= $signed({2'b00, buffer_row[0], found_lane});
        r2_value <= {1'b0, current_entry[found_lane][9:0]};
      end
      else if (issue && stream_mode && stream_place) begin
        r2_valid <= 1'b1;
        r2_scan <= 1'b0;
        r2_own <= $signed({2'b00, buffer_row[0], found_lane});
        r2_value <= {1'b0, current_entry[found_lane][9:0]};
      end
    end
  end

  // the seeder's claim holds back the issue, so stage 2 is empty in the granted cycle
  always_ff @(posedge clk) begin
    if (rst)
      text_grant <= 1'b0;
    else
      text_grant <= text_claim & ~text_grant & ~chain_fetch & ~sentinel_step;
  end

  assign r2_j = r2_scan ? 10'(r2_value - 11'd1) : r2_value[9:0];
  assign text_read = (r2_valid & ~kill_r2) | chain_boundary;
  assign text_address = chain_boundary ? r6_position[9:2] - 8'd1 : r2_j[9:2];

  // stages 3 and 4: text word

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end
    else begin
      r3_valid <= r2_valid & ~kill_r2;
      r4_valid <= r3_valid & ~kill_r3;
    end
  end

  always_ff @(posedge clk) begin
    r3_scan <= r2_scan;
    r3_own <= r2_own;
    r3_position <= r2_j;
    r4_scan <= r3_scan;
    r4_own <= r3_own;
    r4_position <= r3_position;
    r4_word <= text_data;
  end

  // stage 5: symbol register and bucket loop

  position_info_t r4_info;
  position_info_t chain_info;
  logic           r4_type_live;
  logic           chain_type_live;
  logic [9:0]     chain_position;

  // a step chained at a word boundary takes its word in stage 6
  assign r6_text = r6_patch ? patch_word : r6_word;

  always_ff @(posedge clk) begin
    if (rst)
      patch_pending <= 1'b0;
    else
      patch_pending <= chain_boundary;
  end

  logic patch_clock;

  saca_clock_gate u_patch_gate (
    .clk       (clk),
    .enable    (patch_pending),
    .scan_en   (scan_en),
    .gated_clk (patch_clock)
  );

  always_ff @(posedge patch_clock)
    patch_word <= text_data;

  logic [7:0] boundary_symbol;
  logic       boundary_type;

  assign boundary_symbol = r6_text[7:0];
  assign boundary_type = (r6_text[7:0] < r6_text[15:8])
                         | ((r6_text[7:0] == r6_text[15:8]) & r6_text[TEXT_TYPE_LSB]);

  assign chain_position = r6_position - 10'd1;
  assign r4_info = text_position(r4_word, r4_position[1:0], r4_position == 10'd0);
  assign chain_info = text_position(r6_text, chain_position[1:0], chain_position == 10'd0);
  assign r4_type_live = r4_info.stype == descending;
  assign chain_type_live = chain_info.stype == descending;

  logic        loop_valid;
  logic [10:0] old_pointer;
  logic [10:0] new_pointer;
  logic [10:0] loop_slot;

  assign loop_valid = r5_valid & r5_live;

  saca_lane_bucket_file u_bucket_file (
    .clk            (clk),
    .scan_en        (scan_en),
    .clear          (bucket_clear),
    .symbol         (r5_symbol),
    .step_valid     (loop_valid),
    .step_kill      (kill_r5),
    .step_decrement (r5_decrement),
    .old_pointer    (old_pointer),
    .new_pointer    (new_pointer),
    .even_pointer   (even_pointer),
    .odd_pointer    (odd_pointer),
    .reload_valid   (reload_valid),
    .reload_pair    (reload_pair),
    .reload_even    (reload_even),
    .reload_odd     (reload_odd)
  );

  assign loop_slot = r5_decrement ? new_pointer : old_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end
    else begin
      r5_valid <= 1'b0;
      if (chain_direct || chain_boundary) begin
        r5_valid <= 1'b1;
      end
      else if (r4_valid && !kill_r4) begin
        r5_valid <= 1'b1;
      end
      else if (direct_valid) begin
        r5_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r5_patch <= chain_boundary;
    if (chain_direct) begin
      r5_scan <= 1'b1;
      r5_live <= chain_type_live;
      r5_write <= 1'b1;
      r5_decrement <= descending;
      r5_final <= scan_final;
      r5_own <= flush_slot;
      r5_position <= chain_position;
      r5_word <= r6_text;
      r5_symbol <= chain_info.symbol;
      r5_previous <= chain_info.previous;
      r5_lms <= chain_info.lms;
      r5_left_stype <= chain_info.left_stype;
      r5_rank <= chain_info.field[8:0];
    end
    else if (chain_boundary) begin
      r5_scan <= 1'b1;
      r5_live <= boundary_type == descending;
      r5_write <= 1'b1;
      r5_decrement <= descending;
      r5_final <= scan_final;
      r5_own <= flush_slot;
      r5_position <= chain_position;
      r5_word <= r6_text;
      r5_symbol <= boundary_symbol;
      r5_previous <= 8'd0;
      r5_lms <= 1'b0;
      r5_left_stype <= 1'b0;
      r5_rank <= 9'd0;
    end
    else if (r4_valid) begin
      r5_scan <= r4_scan;
      r5_live <= r4_scan ? r4_type_live : 1'b1;
      r5_write <= r4_scan ? 1'b1 : place_write;
      r5_decrement <= r4_scan ? descending : place_decrement;
      r5_final <= r4_scan ? scan_final : 1'b1;
      r5_own <= r4_own;
      r5_position <= r4_position;
      r5_word <= r4_word;
      r5_symbol <= r4_info.symbol;
      r5_previous <= r4_info.previous;
      r5_lms <= r4_info.lms;
      r5_left_stype <= r4_info.left_stype;
      r5_rank <= r4_info.field[8:0];
    end
    else begin
      r5_scan <= 1'b0;
      r5_live <= direct_step;
      r5_write <= direct_write;
      r5_decrement <= direct_decrement;
      r5_final <= 1'b0;
      r5_own <= 12'sd0;
      r5_position <= direct_position;
      r5_symbol <= direct_symbol;
      r5_previous <= 8'd0;
      r5_lms <= 1'b1;
      r5_left_stype <= 1'b0;
      r5_rank <= 9'd0;
    end
  end

  // stage 6: entry write

  logic r5_commit;

  assign r5_commit = r5_valid & r5_live & r5_write & ~kill_r5 & (loop_slot < length);

  always_ff @(posedge clk) begin
    if (rst)
      r6_valid <= 1'b0;
    else
      r6_valid <= r5_commit;
  end

  always_ff @(posedge clk) begin
    r6_scan <= r5_scan;
    r6_own <= r5_own;
    r6_slot <= loop_slot[9:0];
    r6_position <= r5_position;
    r6_word <= r5_word;
    r6_patch <= r5_patch;
    r6_entry <= {r5_left_stype, r5_rank, 1'b0, r5_previous, r5_lms, r5_final, 1'b1, r5_position};
  end

  // the entry of a boundary step is completed from the word to its left
  position_info_t patch_info;

  assign patch_info = text_position(patch_word, 2'd3, 1'b0);

  always_comb begin
    r6_written = r6_entry;
    if (r6_patch) begin
      r6_written[SLOT_LEFT_S] = patch_info.left_stype;
      r6_written[SLOT_RANK_LSB +: 9] = patch_info.field[8:0];
      r6_written[SLOT_BWT_LSB +: 8] = patch_info.previous;
      r6_written[SLOT_LMS] = patch_info.lms;
    end
  end

  assign busy = fetch_active | r2_valid | r3_valid | r4_valid | r5_valid | r6_valid | ~port_idle;

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!start || (command != INDUCE_IDLE))
        else $error("induce unit started without a command");
  end

endmodule
