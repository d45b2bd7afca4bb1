module saca_engine_bucket
  import saca_engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [ROUND_BITS-1:0]       round,
  input  logic                        hazard_enable,
  input  logic                        chain_enable,
  input  logic                        pointer_upper,
  input  logic                        scan_backward,
  input  logic signed [SLOT_BITS-1:0] fetch_reach,

  // step from the text stage
  input  logic                        step_valid,
  input  bucket_op_t                  step_op,
  input  logic                        step_write,
  input  logic                        step_plain,
  input  logic [8:0]                  step_bucket,
  input  logic [POS_BITS-1:0]         step_value,
  input  logic                        step_lms,
  input  logic                        step_left_stype,
  input  logic [DISTANCE_BITS-1:0]    step_distance,
  input  logic signed [SLOT_BITS-1:0] step_slot,
  input  logic [63:0]                 step_word,

  // bucket pointer register file
  output logic                        rf_read_enable,
  output logic [6:0]                  rf_read_address,
  input  logic [63:0]                 rf_q,
  output logic                        rf_write_enable,
  output logic [6:0]                  rf_write_address,
  output logic [63:0]                 rf_write_mask,
  output logic [63:0]                 rf_write_data,

  // hazard resolution
  output logic                        flush,
  output logic signed [SLOT_BITS-1:0] flush_slot,
  output logic signed [SLOT_BITS-1:0] refetch_slot,
  output logic                        flush_chain,
  output logic [POS_BITS-1:0]         flush_value,
  output logic                        flush_left_stype,

  // suffix-array write stage
  output logic                        write_valid,
  output logic [POS_BITS-1:0]         write_slot,
  output logic [COMPACT_BITS-1:0]     write_data,

  output logic                        idle
);

  typedef struct packed {
    bucket_op_t                  op;
    logic                        write;
    logic                        plain;
    logic [8:0]                  bucket;
    logic [POS_BITS-1:0]         value;
    logic                        lms;
    logic                        left_stype;
    logic [DISTANCE_BITS-1:0]    distance;
    logic signed [SLOT_BITS-1:0] slot;
    logic [63:0]                 word;
  } step_t;

  // position j - 1 of a step's text word, ready for a chain
  typedef struct packed {
    logic                     available;
    logic [8:0]               bucket;
    logic                     stype;
    logic                     lms;
    logic                     left_stype;
    logic [DISTANCE_BITS-1:0] distance;
  } chain_t;

  function automatic chain_t chain_of(input logic enable, input logic [POS_BITS-1:0] value,
                                      input logic [63:0] word);
    chain_t chain;
    logic [1:0] slot;
    logic [SLOT_WIDTH-1:0] text_slot;
    slot = value[1:0] - 1'b1;
    text_slot = word[SLOT_WIDTH*slot +: SLOT_WIDTH];
    chain.available = enable && (value[1:0] != 2'd0);
    chain.bucket = text_slot[8:0];
    chain.stype = text_slot[TEXT_STYPE_BIT];
    chain.lms = text_slot[TEXT_LMS_BIT];
    chain.left_stype = text_slot[SLOT_LEFT_BIT];
    chain.distance = text_slot[SLOT_DISTANCE_LSB +: DISTANCE_BITS];
    return chain;
  endfunction

  // A flush removes the steps at and beyond the slot the write lands on. The
  // pointer-read stage is cleared in the cycle of the flush. The stages before
  // it are cleared one cycle later, from registers, which the step entering
  // the read stage in the flush cycle still meets before the bucket stage.
  logic                        flush_late;
  logic signed [SLOT_BITS-1:0] flush_late_slot;

  always_ff @(posedge clk) begin
    flush_late_slot <= flush_slot;
    if (rst)
      flush_late <= 1'b0;
    else
      flush_late <= flush;
  end

  function automatic logic killed_now(input logic signed [SLOT_BITS-1:0] slot);
    return flush && (scan_backward ? (slot <= flush_slot) : (slot >= flush_slot));
  endfunction

  function automatic logic killed_late(input logic signed [SLOT_BITS-1:0] slot);
    return flush_late && (scan_backward ? (slot <= flush_late_slot) : (slot >= flush_late_slot));
  endfunction

  step_t                       entry;
  step_t                       read;
  step_t                       update;
  step_t                       chained;
  logic                        read_valid;
  logic                        update_valid;
  chain_t                      update_chain;
  logic signed [SLOT_BITS-1:0] update_slot_next;
  logic                        update_from_last;
  logic                        update_from_second;

  // chain step waiting to enter the read stage
  logic                        inject_valid;
  step_t                       inject;

  // pointers written in the last two cycles
  logic                        last_valid;
  logic [8:0]                  last_bucket;
  logic [POINTER_BITS-1:0]     last_pointer;
  logic [POINTER_BITS-1:0]     second_pointer;

  logic                        update_touches;
  logic [POINTER_BITS-1:0]     pointer_read;
  logic [POINTER_BITS-1:0]     pointer;
  logic [POINTER_BITS-1:0]     pointer_next;
  logic signed [SLOT_BITS-1:0] pointer_signed;
  logic signed [SLOT_BITS-1:0] target;
  logic signed [SLOT_BITS-1:0] range_low;
  logic signed [SLOT_BITS-1:0] range_high;
  logic                        adjacent;
  logic                        chain_hit;
  logic                        chain_step;
  logic                        chain_same_bucket;

  // text stage, or the chain step that replaces the refetch
  always_comb begin
    entry.op = step_op;
    entry.write = step_write;
    entry.plain = step_plain;
    entry.bucket = step_bucket;
    entry.value = step_value;
    entry.lms = step_lms;
    entry.left_stype = step_left_stype;
    entry.distance = step_distance;
    entry.slot = step_slot;
    entry.word = step_word;
    if (inject_valid)
      entry = inject;
  end

  assign rf_read_enable = (step_valid || inject_valid) && (entry.op != BUCKET_NONE);
  assign rf_read_address = {entry.bucket[8] | pointer_upper, entry.bucket[7:2]};

  always_ff @(posedge clk) begin
    read <= entry;
    if (chain_step && chain_same_bucket) begin
      update <= chained;
      update_chain <= chain_of(chain_enable, chained.value, chained.word);
      update_slot_next <= scan_backward ? chained.slot - 1 : chained.slot + 1;
      update_from_last <= 1'b1;
      update_from_second <= 1'b0;
    end
    else begin
      update <= read;
      update_chain <= chain_of(chain_enable, read.value, read.word);
      update_slot_next <= scan_backward ? read.slot - 1 : read.slot + 1;
      update_from_last <= update_touches && (update.bucket == read.bucket);
      update_from_second <= last_valid && (last_bucket == read.bucket);
    end
    inject <= chained;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      inject_valid <= 1'b0;
    end
    else begin
      read_valid <= (inject_valid || (step_valid && !killed_late(step_slot)));
      update_valid <= (read_valid && !killed_now(read.slot) && !killed_late(read.slot))
                      || (chain_step && chain_same_bucket);
      inject_valid <= chain_step && !chain_same_bucket;
    end
  end

  // read-modify-write of one pointer
  assign update_touches = update_valid && (update.op != BUCKET_NONE);
  assign pointer_read = rf_q[16*update.bucket[1:0] +: POINTER_BITS];

  always_comb begin
    if (update_from_last)
      pointer = last_pointer;
    else if (update_from_second)
      pointer = second_pointer;
    else
      pointer = pointer_read;
  end

  assign pointer_next = (update.op == BUCKET_INC) ? pointer + 1'b1 : pointer - 1'b1;
  assign pointer_signed = {1'b0, pointer};

  always_comb begin
    if (update.plain)
      target = update.slot;
    else if (update.op == BUCKET_DEC)
      target = pointer_signed - 1'b1;
    else
      target = pointer_signed;
  end

  assign rf_write_enable = update_touches;
  assign rf_write_address = {update.bucket[8] | pointer_upper, update.bucket[7:2]};
  assign rf_write_mask = 64'hFFFF << (16*update.bucket[1:0]);
  assign rf_write_data = {4{{(16-POINTER_BITS){1'b0}}, pointer_next}};

  always_ff @(posedge clk) begin
    last_bucket <= update.bucket;
    last_pointer <= pointer_next;
    second_pointer <= last_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= update_touches;
  end

  // A resolved write address is compared with the slots of every younger
  // step in flight, which lie between this step's slot and the farthest
  // slot fetched this cycle. The pointer is compared, not the target, to keep
  // the decrement off the flush path: target = pointer in the L scan,
  // pointer - 1 otherwise.
  always_comb begin
    if (scan_backward) begin
      range_low = fetch_reach;
      range_high = update.slot;
    end
    else begin
      range_low = update.slot;
      range_high = fetch_reach;
    end
  end

  assign flush = hazard_enable && update_touches && (pointer_signed > range_low) && (pointer_signed <= range_high);
  assign flush_slot = target;

  // A write into the next slot in scan order is a chain. The entry written
  // there is known, and position j - 1 is in the text word already read, so
  // the next step is formed here and the slot is not fetched again.
  assign adjacent = scan_backward ? (pointer_signed == update.slot) : (pointer_signed == update_slot_next);
  assign chain_hit = flush && adjacent && update_chain.available;
  assign chain_step = chain_hit && (scan_backward ? update_chain.stype : !update_chain.stype);
  assign chain_same_bucket = (update_chain.bucket == update.bucket);

  // the slot after the target, for a chain or for a step formed from the entry
  assign refetch_slot = scan_backward ? target - 1 : target + 1;
  assign flush_chain = chain_hit;
  assign flush_value = update.value;
  assign flush_left_stype = update.left_stype;

  always_comb begin
    chained = update;
    chained.bucket = update_chain.bucket;
    chained.value = update.value - 1'b1;
    chained.lms = update_chain.lms;
    chained.left_stype = update_chain.left_stype;
    chained.distance = update_chain.distance;
    chained.slot = target;
  end

  // write stage
  always_ff @(posedge clk) begin
    write_slot <= target[POS_BITS-1:0];
    if (update.plain)
      write_data <= compact_word({{(32-POS_BITS){1'b0}}, update.value});
    else
      write_data <= compact_word(entry_word(round, update.lms, update.left_stype, update.distance,
                                            update.value));
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid && update.write;
  end

  assign idle = !read_valid && !update_valid && !write_valid && !inject_valid;

endmodule
