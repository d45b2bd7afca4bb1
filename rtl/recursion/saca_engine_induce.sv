module saca_engine_induce
  import saca_engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // command
  input  logic                        start,
  input  scan_mode_t                  mode,
  input  logic [POINTER_BITS-1:0]     count,
  input  logic                        packed_text,
  input  logic [POS_BITS-1:0]         text_base,
  input  logic [ROUND_BITS-1:0]       round,
  input  logic                        filter_enable,
  input  logic [ROUND_BITS-1:0]       filter_round,
  input  logic                        seed_enable,
  output logic                        busy,

  // suffix-array banks and text
  output logic [1:0]                  sa_enable,
  output logic [1:0]                  sa_write,
  output logic [7:0]                  sa_address [2],
  output logic [31:0]                 sa_write_data [2],
  input  logic [31:0]                 sa_q [2],
  output logic                        text_read_enable,
  output logic [6:0]                  text_read_address,
  input  logic [63:0]                 text_q,

  // bucket unit
  input  logic                        write_valid,
  input  logic [POS_BITS-1:0]         write_slot,
  input  logic [COMPACT_BITS-1:0]     write_data,
  input  logic                        flush,
  input  logic signed [SLOT_BITS-1:0] flush_slot,
  input  logic signed [SLOT_BITS-1:0] refetch_slot,
  input  logic                        flush_chain,
  input  logic [POS_BITS-1:0]         flush_value,
  input  logic                        flush_left_stype,
  input  logic                        bucket_idle,
  output logic signed [SLOT_BITS-1:0] fetch_reach,
  output logic                        step_valid,
  output bucket_op_t                  step_op,
  output logic                        step_plain,
  output logic [8:0]                  step_bucket,
  output logic [POS_BITS-1:0]         step_value,
  output logic                        step_lms,
  output logic                        step_left_stype,
  output logic [DISTANCE_BITS-1:0]    step_distance,
  output logic signed [SLOT_BITS-1:0] step_slot,
  output logic [63:0]                 step_word
);

  localparam int QUEUE_DEPTH = 6;
  localparam int WRITE_DEPTH = 3;

  logic                        active;
  logic                        backward;
  logic signed [SLOT_BITS-1:0] next_slot;
  logic signed [SLOT_BITS-1:0] step_direction;
  logic signed [SLOT_BITS-1:0] fetch_after;
  logic                        inject;
  logic                        inject_late;
  logic signed [SLOT_BITS-1:0] inject_slot;
  logic [POS_BITS-1:0]         inject_j;
  logic                        inject_need;

  // write queues, one a bank
  logic [WRITE_DEPTH-1:0]  write_queue_valid [2];
  logic [POS_BITS-1:0]     write_queue_slot [2][WRITE_DEPTH];
  logic [COMPACT_BITS-1:0] write_queue_data [2][WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]  write_queue_valid_next [2];
  logic [WRITE_DEPTH-1:0]  write_queue_load [2];
  logic [POS_BITS-1:0]     write_queue_slot_next [2][WRITE_DEPTH];
  logic [COMPACT_BITS-1:0] write_queue_data_next [2][WRITE_DEPTH];
  logic [1:0]              write_queue_full;
  logic [1:0]              write_queue_empty;
  logic [1:0]              drain;

  // bank use this cycle
  logic                    text_issue;
  logic                    text_bank;
  logic [1:0]              bank_taken;

  // fetch of up to two slots
  logic                        fetch_sentinel;
  logic [1:0]                  fetch_in_range;
  logic signed [SLOT_BITS-1:0] fetch_slot [2];
  logic [1:0]                  fetch_forward;
  logic [COMPACT_BITS-1:0]     fetch_forward_data [2];
  logic [1:0]                  fetch_ready;
  logic [1:0]                  fetch_issue;
  logic [2:0]                  in_flight;
  logic [2:0]                  fetch_space;

  // fetch return stages
  logic [1:0]                  return_valid;
  logic signed [SLOT_BITS-1:0] return_slot [2];
  logic                        return_sentinel;
  logic [1:0]                  return_forward;
  logic [COMPACT_BITS-1:0]     return_forward_data [2];
  logic [1:0]                  decode_valid;
  logic signed [SLOT_BITS-1:0] decode_slot [2];
  logic                        decode_sentinel;
  logic [1:0]                  decode_forward;
  logic [COMPACT_BITS-1:0]     decode_forward_data [2];
  logic [1:0]                  decode_need;
  logic [POS_BITS-1:0]         decode_j [2];

  // steps waiting for their text read, oldest first
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic signed [SLOT_BITS-1:0] queue_slot [QUEUE_DEPTH];
  logic [POS_BITS-1:0]         queue_j [QUEUE_DEPTH];
  logic [2:0]                  queue_count;
  logic                        queue_empty;
  logic signed [SLOT_BITS-1:0] head_slot;
  logic [POS_BITS-1:0]         head_j;

  // text stages
  logic                        text_valid;
  logic signed [SLOT_BITS-1:0] text_slot;
  logic [POS_BITS-1:0]         text_j;
  logic                        symbol_valid;
  logic signed [SLOT_BITS-1:0] symbol_slot;
  logic [POS_BITS-1:0]         symbol_j;
  text_fields_t                symbol;

  assign backward = (mode == SCAN_S) || (mode == SCAN_PLACE);
  assign step_direction = backward ? -1 : 1;

  // A flush removes the steps at and beyond the slot the write lands on. It is
  // applied to these stages one cycle late, from registers: a step removed
  // here is at least two stages from the bucket stage, whose own input stage
  // the bucket unit clears in the cycle of the flush.
  logic                        flush_late;
  logic signed [SLOT_BITS-1:0] flush_late_slot;

  always_ff @(posedge clk) begin
    flush_late_slot <= flush_slot;
    if (rst || start)
      flush_late <= 1'b0;
    else
      flush_late <= flush;
  end

  function automatic logic killed(input logic signed [SLOT_BITS-1:0] slot);
    return flush_late && (backward ? (slot <= flush_late_slot) : (slot >= flush_late_slot));
  endfunction

  function automatic logic in_scan(input logic signed [SLOT_BITS-1:0] slot);
    return (slot >= 0) && (slot < $signed({1'b0, count}));
  endfunction

  // write queues: a full queue drains first, otherwise a bank writes when
  // neither the text read nor the fetch needs it
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_queue_full[b] = write_queue_valid[b][WRITE_DEPTH-1];
      write_queue_empty[b] = !write_queue_valid[b][0];
    end
  end

  assign text_bank = head_j[0];
  assign text_issue = !queue_empty && (packed_text || !write_queue_full[text_bank]);

  always_comb begin
    bank_taken = write_queue_full;
    if (text_issue && !packed_text)
      bank_taken[text_bank] = 1'b1;
  end

  // fetch: the next slot, and the one after it when its bank is free too
  assign fetch_sentinel = (mode == SCAN_L) && (next_slot < 0);
  assign fetch_slot[0] = next_slot;
  assign fetch_slot[1] = next_slot + step_direction;
  assign in_flight = return_valid[0] + return_valid[1] + decode_valid[0] + decode_valid[1];
  assign fetch_space = 3'(QUEUE_DEPTH) - queue_count;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      fetch_in_range[f] = in_scan(fetch_slot[f]);
      fetch_forward[f] = 1'b0;
      fetch_forward_data[f] = write_data;
      for (int e = 0; e < WRITE_DEPTH; e++)
        if (write_queue_valid[fetch_slot[f][0]][e]
            && (write_queue_slot[fetch_slot[f][0]][e] == fetch_slot[f][POS_BITS-1:0])) begin
          fetch_forward[f] = 1'b1;
          fetch_forward_data[f] = write_queue_data[fetch_slot[f][0]][e];
        end
      if (write_valid && (write_slot == fetch_slot[f][POS_BITS-1:0])) begin
        fetch_forward[f] = 1'b1;
        fetch_forward_data[f] = write_data;
      end
      fetch_ready[f] = fetch_forward[f] || !bank_taken[fetch_slot[f][0]];
    end
  end

  always_comb begin
    fetch_issue = '0;
    if (active && (in_flight + 3'd2 <= fetch_space)) begin
      if (fetch_sentinel)
        fetch_issue[0] = 1'b1;
      else if (fetch_in_range[0] && fetch_ready[0]) begin
        fetch_issue[0] = 1'b1;
        fetch_issue[1] = fetch_in_range[1] && fetch_ready[1];
      end
    end
  end

  assign fetch_reach = next_slot + step_direction;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (active && !fetch_in_range[0] && !fetch_sentinel && (return_valid == '0)
             && (decode_valid == '0) && queue_empty && !text_valid && !symbol_valid
             && bucket_idle && write_queue_empty[0] && write_queue_empty[1])
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (mode == SCAN_L)
        next_slot <= -1;
      else if (mode == SCAN_MAP)
        next_slot <= '0;
      else
        next_slot <= $signed({1'b0, count}) - 1;
    end
    else if (flush && (flush_chain || inject))
      next_slot <= refetch_slot;
    else if (flush && (backward ? (flush_slot > fetch_after) : (flush_slot < fetch_after)))
      next_slot <= flush_slot;
    else
      next_slot <= fetch_after;
  end

  // The entry just written to the target slot is known, so the step that
  // slot makes is formed from it and joins the step queue in the next cycle,
  // in place of fetching the slot again. It must not pass a step of an older
  // slot, so no slot before the target may be fetched in this cycle, and it
  // needs room for one entry more than the fetches in flight can fill.
  assign inject = flush && !flush_chain && (mode == SCAN_L || mode == SCAN_S)
                  && (backward ? (flush_slot >= next_slot) : (flush_slot <= next_slot))
                  && (({1'b0, queue_count} + {1'b0, in_flight}) < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    inject_slot <= flush_slot;
    inject_j <= flush_value - 1'b1;
    inject_need <= (flush_value != '0) && (flush_left_stype == (mode == SCAN_S));
    if (rst || start)
      inject_late <= 1'b0;
    else
      inject_late <= inject;
  end

  // first slot not fetched once this cycle's fetches are issued
  always_comb begin
    if (fetch_issue[1])
      fetch_after = next_slot + 2*step_direction;
    else if (fetch_issue[0])
      fetch_after = next_slot + step_direction;
    else
      fetch_after = next_slot;
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain[b] = !write_queue_empty[b];
      sa_enable[b] = 1'b0;
      sa_write[b] = 1'b0;
      sa_address[b] = write_queue_slot[b][0][8:1];
      sa_write_data[b] = expand_word(write_queue_data[b][0]);
    end
    for (int f = 0; f < 2; f++)
      if (fetch_issue[f] && !fetch_forward[f] && !fetch_sentinel) begin
        sa_enable[fetch_slot[f][0]] = 1'b1;
        sa_address[fetch_slot[f][0]] = fetch_slot[f][8:1];
        drain[fetch_slot[f][0]] = 1'b0;
      end
    if (text_issue && !packed_text) begin
      sa_enable[text_bank] = 1'b1;
      sa_address[text_bank] = text_base[8:1] | head_j[8:1];
      drain[text_bank] = 1'b0;
    end
    for (int b = 0; b < 2; b++)
      if (write_queue_full[b] || drain[b]) begin
        drain[b] = 1'b1;
        sa_enable[b] = 1'b1;
        sa_write[b] = 1'b1;
        sa_address[b] = write_queue_slot[b][0][8:1];
      end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic placed;
      write_queue_valid_next[b] = write_queue_valid[b];
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        write_queue_load[b][e] = 1'b0;
        write_queue_slot_next[b][e] = write_slot;
        write_queue_data_next[b][e] = write_data;
      end
      if (drain[b]) begin
        for (int e = 0; e < WRITE_DEPTH - 1; e++) begin
          write_queue_valid_next[b][e] = write_queue_valid[b][e+1];
          write_queue_load[b][e] = 1'b1;
          write_queue_slot_next[b][e] = write_queue_slot[b][e+1];
          write_queue_data_next[b][e] = write_queue_data[b][e+1];
        end
        write_queue_valid_next[b][WRITE_DEPTH-1] = 1'b0;
      end
      placed = 1'b0;
      if (write_valid && (write_slot[0] == 1'(b)))
        for (int e = 0; e < WRITE_DEPTH; e++)
          if (!write_queue_valid_next[b][e] && !placed) begin
            write_queue_valid_next[b][e] = 1'b1;
            write_queue_load[b][e] = 1'b1;
            write_queue_slot_next[b][e] = write_slot;
            write_queue_data_next[b][e] = write_data;
            placed = 1'b1;
          end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        write_queue_valid[b] <= '0;
      else
        write_queue_valid[b] <= write_queue_valid_next[b];
    end
  end

  // one gate per queue entry, slot and data together
  for (genvar b = 0; b < 2; b++) begin : g_write_bank
    for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_write_entry
      logic write_entry_clk;

      saca_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_queue_load[b][e]),
        .scan_en   (scan_en),
        .gated_clk (write_entry_clk)
      );

      logic [POS_BITS-1:0]     slot_value;
      logic [COMPACT_BITS-1:0] data_value;

      always_ff @(posedge write_entry_clk) begin
        slot_value <= write_queue_slot_next[b][e];
        data_value <= write_queue_data_next[b][e];
      end

      assign write_queue_slot[b][e] = slot_value;
      assign write_queue_data[b][e] = data_value;
    end
  end

  // return and decode stages
  always_ff @(posedge clk) begin
    return_slot <= fetch_slot;
    return_sentinel <= fetch_sentinel;
    return_forward <= fetch_forward;
    return_forward_data <= fetch_forward_data;
    decode_slot <= return_slot;
    decode_sentinel <= return_sentinel;
    decode_forward <= return_forward;
    decode_forward_data <= return_forward_data;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      return_valid <= '0;
      decode_valid <= '0;
    end
    else begin
      return_valid <= fetch_issue;
      for (int f = 0; f < 2; f++)
        decode_valid[f] <= return_valid[f] && !killed(return_slot[f]);
    end
  end

  // an entry that induces nothing in this scan is dropped here, before its text read
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [31:0] word;
      word = decode_forward[f] ? expand_word(decode_forward_data[f]) : sa_q[decode_slot[f][0]];
      decode_need[f] = 1'b1;
      decode_j[f] = word[POS_BITS-1:0];
      if (decode_sentinel) begin
        decode_need[f] = (f == 0);
        decode_j[f] = count[POS_BITS-1:0] - 1'b1;
      end
      else begin
        case (mode)
          SCAN_L:
            begin
              decode_need[f] = (entry_current(word, round)
                                || (seed_enable && entry_current(word, filter_round)
                                    && word[ENTRY_LMS_BIT]))
                               && (word[POS_BITS-1:0] != '0) && !word[ENTRY_LEFT_BIT];
              decode_j[f] = word[POS_BITS-1:0] - 1'b1;
            end
          SCAN_S:
            begin
              decode_need[f] = entry_current(word, round) && (word[POS_BITS-1:0] != '0)
                               && word[ENTRY_LEFT_BIT];
              decode_j[f] = word[POS_BITS-1:0] - 1'b1;
            end
          SCAN_PLACE:
            decode_need[f] = !filter_enable
                             || (entry_current(word, filter_round) && word[ENTRY_LMS_BIT]);
          default: ;
        endcase
      end
    end
  end

  // The step queue is kept in slot order, oldest first, so a flush removes a
  // suffix of it: every entry at or beyond the refetch slot. The decoded
  // entries are younger than every queued one, so they take their places by
  // the occupancy before the flush and are removed with the suffix.
  always_ff @(posedge clk) begin
    logic [QUEUE_DEPTH-1:0] occupied;
    logic [QUEUE_DEPTH-1:0] survives;
    logic signed [SLOT_BITS-1:0] slot_next [QUEUE_DEPTH];
    logic [POS_BITS-1:0] j_next [QUEUE_DEPTH];
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      occupied[e] = queue_valid[e];
      survives[e] = queue_valid[e] && !killed(queue_slot[e]);
      slot_next[e] = queue_slot[e];
      j_next[e] = queue_j[e];
    end
    if (text_issue) begin
      for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
        occupied[e] = occupied[e+1];
        survives[e] = survives[e+1];
        slot_next[e] = slot_next[e+1];
        j_next[e] = j_next[e+1];
      end
      occupied[QUEUE_DEPTH-1] = 1'b0;
      survives[QUEUE_DEPTH-1] = 1'b0;
    end
    for (int f = 0; f < 2; f++)
      if (decode_valid[f] && decode_need[f]) begin
        logic placed;
        placed = 1'b0;
        for (int e = 0; e < QUEUE_DEPTH; e++)
          if (!occupied[e] && !placed) begin
            occupied[e] = 1'b1;
            survives[e] = !killed(decode_slot[f]);
            slot_next[e] = decode_slot[f];
            j_next[e] = decode_j[f];
            placed = 1'b1;
          end
      end
    // the formed step is younger than every entry that survives its flush
    if (inject_late && inject_need) begin
      logic placed;
      placed = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (!survives[e] && !placed) begin
          occupied[e] = 1'b1;
          survives[e] = 1'b1;
          slot_next[e] = inject_slot;
          j_next[e] = inject_j;
          placed = 1'b1;
        end
    end
    queue_slot <= slot_next;
    queue_j <= j_next;
    if (rst || start)
      queue_valid <= '0;
    else
      queue_valid <= survives;
  end

  always_comb begin
    queue_count = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      queue_count = queue_count + queue_valid[e];
  end

  assign queue_empty = !queue_valid[0];
  assign head_slot = queue_slot[0];
  assign head_j = queue_j[0];

  // text read
  assign text_read_enable = packed_text && text_issue;
  assign text_read_address = head_j[8:2];

  always_ff @(posedge clk) begin
    text_slot <= head_slot;
    text_j <= head_j;
    symbol_slot <= text_slot;
    symbol_j <= text_j;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      text_valid <= 1'b0;
      symbol_valid <= 1'b0;
    end
    else begin
      text_valid <= text_issue && !killed(head_slot);
      symbol_valid <= text_valid && !killed(text_slot);
    end
  end

  // symbol of the position, and the bucket step it makes
  assign symbol = text_decode(packed_text, text_q, sa_q[symbol_j[0]], symbol_j[1:0]);

  assign step_valid = symbol_valid;
  assign step_plain = (mode == SCAN_MAP);
  assign step_bucket = symbol.name;
  assign step_value = (mode == SCAN_MAP) ? symbol.pos : symbol_j;
  assign step_lms = symbol.lms;
  assign step_left_stype = symbol.left_stype;
  assign step_distance = symbol.distance;
  assign step_slot = symbol_slot;
  assign step_word = text_q;

  always_comb begin
    case (mode)
      SCAN_L: step_op = BUCKET_INC;
      SCAN_MAP: step_op = BUCKET_NONE;
      default: step_op = BUCKET_DEC;
    endcase
  end

  assign busy = active;

endmodule
