module saca_engine_bucket
  import saca_engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [ROUND_BITS-1:0]       round,
  input  logic                        hazard_enable,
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

  // suffix-array write stage
  output logic                        write_valid,
  output logic [POS_BITS-1:0]         write_slot,
  output logic [31:0]                 write_data,

  output logic                        idle
);

  // a flush removes the steps at and beyond the refetch slot
  function automatic logic killed(input logic signed [SLOT_BITS-1:0] slot);
    return flush && (scan_backward ? (slot <= flush_slot) : (slot >= flush_slot));
  endfunction

  // read stage
  logic                        read_valid;
  bucket_op_t                  read_op;
  logic                        read_write;
  logic                        read_plain;
  logic [8:0]                  read_bucket;
  logic [POS_BITS-1:0]         read_value;
  logic                        read_lms;
  logic                        read_left_stype;
  logic [DISTANCE_BITS-1:0]    read_distance;
  logic signed [SLOT_BITS-1:0] read_slot;

  // update stage
  logic                        update_valid;
  bucket_op_t                  update_op;
  logic                        update_write;
  logic                        update_plain;
  logic [8:0]                  update_bucket;
  logic [POS_BITS-1:0]         update_value;
  logic                        update_lms;
  logic                        update_left_stype;
  logic [DISTANCE_BITS-1:0]    update_distance;
  logic signed [SLOT_BITS-1:0] update_slot;
  logic                        update_from_last;
  logic                        update_from_second;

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

  assign rf_read_enable = step_valid && (step_op != BUCKET_NONE);
  assign rf_read_address = step_bucket[8:2];

  always_ff @(posedge clk) begin
    read_op <= step_op;
    read_write <= step_write;
    read_plain <= step_plain;
    read_bucket <= step_bucket;
    read_value <= step_value;
    read_lms <= step_lms;
    read_left_stype <= step_left_stype;
    read_distance <= step_distance;
    read_slot <= step_slot;
    update_op <= read_op;
    update_write <= read_write;
    update_plain <= read_plain;
    update_bucket <= read_bucket;
    update_value <= read_value;
    update_lms <= read_lms;
    update_left_stype <= read_left_stype;
    update_distance <= read_distance;
    update_slot <= read_slot;
    update_from_last <= update_touches && (update_bucket == read_bucket);
    update_from_second <= last_valid && (last_bucket == read_bucket);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end
    else begin
      read_valid <= step_valid && !killed(step_slot);
      update_valid <= read_valid && !killed(read_slot);
    end
  end

  // read-modify-write of one pointer
  assign update_touches = update_valid && (update_op != BUCKET_NONE);
  assign pointer_read = rf_q[16*update_bucket[1:0] +: POINTER_BITS];

  always_comb begin
    if (update_from_last)
      pointer = last_pointer;
    else if (update_from_second)
      pointer = second_pointer;
    else
      pointer = pointer_read;
  end

  assign pointer_next = (update_op == BUCKET_INC) ? pointer + 1'b1 : pointer - 1'b1;
  assign pointer_signed = {1'b0, pointer};

  always_comb begin
    if (update_plain)
      target = update_slot;
    else if (update_op == BUCKET_DEC)
      target = pointer_signed - 1'b1;
    else
      target = pointer_signed;
  end

  assign rf_write_enable = update_touches;
  assign rf_write_address = update_bucket[8:2];
  assign rf_write_mask = 64'hFFFF << (16*update_bucket[1:0]);
  assign rf_write_data = {4{{(16-POINTER_BITS){1'b0}}, pointer_next}};

  always_ff @(posedge clk) begin
    last_bucket <= update_bucket;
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
  // slot fetched this cycle.
  // The pointer is compared, not the target, to keep the decrement off the
  // flush path: target = pointer in the L scan, pointer - 1 otherwise.
  always_comb begin
    if (scan_backward) begin
      range_low = fetch_reach;
      range_high = update_slot;
    end
    else begin
      range_low = update_slot;
      range_high = fetch_reach;
    end
  end

  assign flush = hazard_enable && update_touches && (pointer_signed > range_low) && (pointer_signed <= range_high);
  assign flush_slot = target;

  // write stage
  always_ff @(posedge clk) begin
    write_slot <= target[POS_BITS-1:0];
    if (update_plain)
      write_data <= {{(32-POS_BITS){1'b0}}, update_value};
    else
      write_data <= entry_word(round, update_lms, update_left_stype, update_distance, update_value);
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid && update_write;
  end

  assign idle = !read_valid && !update_valid && !write_valid;

endmodule
