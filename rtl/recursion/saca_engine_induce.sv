module saca_engine_induce
  import saca_engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // command
  input  logic                        start,
  input  scan_mode_t                  mode,
  input  logic [POINTER_BITS-1:0]     count,
  input  logic                        text_level_zero,
  input  logic [POS_BITS-1:0]         text_base,
  input  logic [ROUND_BITS-1:0]       round,
  input  logic                        filter_enable,
  input  logic [ROUND_BITS-1:0]       filter_round,
  output logic                        busy,

  // suffix-array and text reads
  output logic [1:0]                  sa_read_enable,
  output logic [7:0]                  sa_read_address [2],
  input  logic [31:0]                 sa_q [2],
  output logic                        text_read_enable,
  output logic [6:0]                  text_read_address,
  input  logic [63:0]                 text_q,

  // bucket unit
  input  logic                        write_valid,
  input  logic [POS_BITS-1:0]         write_slot,
  input  logic [31:0]                 write_data,
  input  logic                        flush,
  input  logic signed [SLOT_BITS-1:0] flush_slot,
  input  logic                        bucket_idle,
  output logic signed [SLOT_BITS-1:0] next_slot,
  output logic                        step_valid,
  output bucket_op_t                  step_op,
  output logic                        step_write,
  output logic                        step_plain,
  output logic [8:0]                  step_bucket,
  output logic [POS_BITS-1:0]         step_value,
  output logic                        step_lms,
  output logic signed [SLOT_BITS-1:0] step_slot
);

  localparam int QUEUE_DEPTH = 4;

  logic active;
  logic backward;
  logic fetch_more;
  logic fetch_sentinel;
  logic fetch_forward;
  logic fetch_bank;
  logic fetch_blocked;
  logic fetch_credit;
  logic fetch_issue;

  // fetch return stages
  logic                        return_valid;
  logic signed [SLOT_BITS-1:0] return_slot;
  logic                        return_sentinel;
  logic                        return_forward;
  logic [31:0]                 return_forward_data;
  logic                        decode_valid;
  logic signed [SLOT_BITS-1:0] decode_slot;
  logic                        decode_sentinel;
  logic                        decode_forward;
  logic [31:0]                 decode_forward_data;

  logic [31:0]                 decode_word;
  logic                        decode_need;
  logic [POS_BITS-1:0]         decode_j;

  // step queue between the fetch and the text read
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [QUEUE_DEPTH-1:0]                 queue_valid;
  logic signed [SLOT_BITS-1:0]            queue_slot [QUEUE_DEPTH];
  logic [POS_BITS-1:0]                    queue_j [QUEUE_DEPTH];
  logic                                   queue_empty;
  logic [2:0]                             queue_count;
  logic signed [SLOT_BITS-1:0]            head_slot;
  logic [POS_BITS-1:0]                    head_j;
  logic                                   text_bank;
  logic                                   text_blocked;
  logic                                   text_issue;

  // text stages
  logic                        text_valid;
  logic signed [SLOT_BITS-1:0] text_slot;
  logic [POS_BITS-1:0]         text_j;
  logic                        symbol_valid;
  logic signed [SLOT_BITS-1:0] symbol_slot;
  logic [POS_BITS-1:0]         symbol_j;
  text_fields_t                symbol;
  logic                        symbol_induce;

  assign backward = (mode == SCAN_S) || (mode == SCAN_PLACE);

  // a flush removes the steps at and beyond the refetch slot
  function automatic logic killed(input logic signed [SLOT_BITS-1:0] slot);
    return flush && (backward ? (slot <= flush_slot) : (slot >= flush_slot));
  endfunction

  // fetch
  always_comb begin
    if (backward)
      fetch_more = (next_slot >= 0);
    else
      fetch_more = (next_slot < $signed({1'b0, count}));
  end

  assign fetch_sentinel = (next_slot < 0);
  assign fetch_forward = write_valid && (write_slot == next_slot[POS_BITS-1:0]);
  assign fetch_bank = next_slot[0];
  assign fetch_credit = (return_valid + decode_valid + queue_count) < QUEUE_DEPTH;

  // the write stage owns its bank first, the text read of a deeper level second
  always_comb begin
    fetch_blocked = 1'b0;
    if (write_valid && (write_slot[0] == fetch_bank))
      fetch_blocked = 1'b1;
    if (!text_level_zero && !queue_empty && (text_bank == fetch_bank))
      fetch_blocked = 1'b1;
  end

  assign fetch_issue = active && fetch_more && fetch_credit
                       && (fetch_sentinel || fetch_forward || !fetch_blocked);

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (active && !fetch_more && !return_valid && !decode_valid && queue_empty
             && !text_valid && !symbol_valid && bucket_idle)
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
    else if (flush)
      next_slot <= flush_slot;
    else if (fetch_issue)
      next_slot <= backward ? next_slot - 1 : next_slot + 1;
  end

  // the text read of a deeper level has the bank before the fetch
  always_comb begin
    sa_read_enable = '0;
    sa_read_address[0] = next_slot[8:1];
    sa_read_address[1] = next_slot[8:1];
    if (fetch_issue && !fetch_sentinel && !fetch_forward)
      sa_read_enable[fetch_bank] = 1'b1;
    if (!text_level_zero && text_issue) begin
      sa_read_enable[text_bank] = 1'b1;
      sa_read_address[text_bank] = text_base[8:1] | head_j[8:1];
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= next_slot;
    return_sentinel <= fetch_sentinel;
    return_forward <= fetch_forward;
    return_forward_data <= write_data;
    decode_slot <= return_slot;
    decode_sentinel <= return_sentinel;
    decode_forward <= return_forward;
    decode_forward_data <= return_forward_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      decode_valid <= 1'b0;
    end
    else begin
      return_valid <= fetch_issue && !flush;
      decode_valid <= return_valid && !killed(return_slot);
    end
  end

  // decode the fetched entry into the position whose text is read next
  assign decode_word = decode_forward ? decode_forward_data : sa_q[decode_slot[0]];

  always_comb begin
    decode_need = 1'b0;
    decode_j = decode_word[POS_BITS-1:0];
    if (decode_sentinel) begin
      decode_need = 1'b1;
      decode_j = count[POS_BITS-1:0] - 1'b1;
    end
    else begin
      case (mode)
        SCAN_L, SCAN_S: begin
          decode_need = entry_current(decode_word, round) && (decode_word[POS_BITS-1:0] != '0);
          decode_j = decode_word[POS_BITS-1:0] - 1'b1;
        end
        SCAN_PLACE:
          decode_need = !filter_enable
                        || (entry_current(decode_word, filter_round) && decode_word[ENTRY_LMS_BIT]);
        default:
          decode_need = 1'b1;
      endcase
    end
  end

  assign queue_push = decode_valid && decode_need && !killed(decode_slot);

  // The queue is kept in slot order, oldest first, so a flush removes a
  // suffix of it: every entry at or beyond the refetch slot.
  always_ff @(posedge clk) begin
    logic [QUEUE_DEPTH-1:0] valid_next;
    logic signed [SLOT_BITS-1:0] slot_next [QUEUE_DEPTH];
    logic [POS_BITS-1:0] j_next [QUEUE_DEPTH];
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      valid_next[e] = queue_valid[e] && !killed(queue_slot[e]);
      slot_next[e] = queue_slot[e];
      j_next[e] = queue_j[e];
    end
    if (queue_pop) begin
      for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
        valid_next[e] = valid_next[e+1];
        slot_next[e] = slot_next[e+1];
        j_next[e] = j_next[e+1];
      end
      valid_next[QUEUE_DEPTH-1] = 1'b0;
    end
    if (queue_push) begin
      logic placed;
      placed = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (!valid_next[e] && !placed) begin
          valid_next[e] = 1'b1;
          slot_next[e] = decode_slot;
          j_next[e] = decode_j;
          placed = 1'b1;
        end
    end
    queue_slot <= slot_next;
    queue_j <= j_next;
    if (rst || start)
      queue_valid <= '0;
    else
      queue_valid <= valid_next;
  end

  assign queue_empty = !queue_valid[0];
  assign queue_count = queue_valid[0] + queue_valid[1] + queue_valid[2] + queue_valid[3];
  assign head_slot = queue_slot[0];
  assign head_j = queue_j[0];

  // text read
  assign text_bank = head_j[0];
  assign text_blocked = !text_level_zero && write_valid && (write_slot[0] == text_bank);
  assign text_issue = !queue_empty && !text_blocked;
  assign queue_pop = text_issue;
  assign text_read_enable = text_level_zero && text_issue;
  assign text_read_address = head_j[8:2];

  always_ff @(posedge clk) begin
    text_slot <= head_slot;
    text_j <= head_j;
    symbol_slot <= text_slot;
    symbol_j <= text_j;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      text_valid <= 1'b0;
      symbol_valid <= 1'b0;
    end
    else begin
      text_valid <= text_issue && !killed(head_slot);
      symbol_valid <= text_valid && !killed(text_slot);
    end
  end

  // symbol and type of the position
  assign symbol = text_decode(text_level_zero, text_q, sa_q[symbol_j[0]], symbol_j[1:0]);

  always_comb begin
    case (mode)
      SCAN_L: symbol_induce = !symbol.stype;
      SCAN_S: symbol_induce = symbol.stype;
      default: symbol_induce = 1'b1;
    endcase
  end

  assign step_valid = symbol_valid && symbol_induce;
  assign step_write = 1'b1;
  assign step_plain = (mode == SCAN_MAP);
  assign step_bucket = symbol.name;
  assign step_value = (mode == SCAN_MAP) ? symbol.pos : symbol_j;
  assign step_lms = symbol.lms;
  assign step_slot = symbol_slot;

  always_comb begin
    case (mode)
      SCAN_L: step_op = BUCKET_INC;
      SCAN_MAP: step_op = BUCKET_NONE;
      default: step_op = BUCKET_DEC;
    endcase
  end

  assign busy = active;

endmodule
