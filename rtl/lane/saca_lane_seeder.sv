module saca_lane_seeder
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  lms_count,
  input  logic [8:0]  region_count,
  output logic        done,
  output logic        error,

  input  logic        order_valid,
  output logic        order_ready,
  input  logic [8:0]  order_data,
  input  logic        order_last,

  // map read
  output logic        counts_enable,
  output logic [7:0]  counts_address,
  input  logic [31:0] counts_read_data,

  // region list reads, in a cycle that the L scan leaves free
  output logic        text_claim,
  input  logic        text_grant,
  output logic [7:0]  text_address,
  input  logic [63:0] text_read_data,

  // seeds
  output logic        write_valid,
  input  logic        write_ready,
  output logic [9:0]  write_slot,
  output logic [31:0] write_data,

  // the L scan may pass every slot up to the limit
  output logic        seeding,
  output logic signed [11:0] seed_limit
);

  logic       active;
  logic       accept;
  logic       last_taken;

  // the port goes to a register first
  logic       rank_valid;
  logic [8:0] rank;
  logic       rank_last;
  logic       last_seen;
  logic [9:0] received;

  assign accept = order_valid & order_ready;

  logic rank_clock;

  saca_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    rank <= order_data;
    rank_last <= order_last;
  end

  // ranks out of range or a count other than m are errors, and such ranks place nothing
  logic in_range;

  assign in_range = ({1'b0, rank} < lms_count) & (received < lms_count);

  logic rank_error;
  logic slot_error;

  assign error = rank_error | slot_error;

  logic received_clock;

  saca_clock_gate u_received_gate (
    .clk       (clk),
    .enable    (rst | start | rank_valid),
    .scan_en   (scan_en),
    .gated_clk (received_clock)
  );

  always_ff @(posedge received_clock) begin
    if (rst || start)
      received <= 10'd0;
    else
      received <= received + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_error <= 1'b0;
      last_seen <= 1'b0;
    end
    else if (start) begin
      last_seen <= 1'b0;
    end
    else if (rank_valid) begin
      if (!in_range)
        rank_error <= 1'b1;
      if (rank_last && received + 10'd1 != lms_count)
        rank_error <= 1'b1;
      if (rank_last)
        last_seen <= 1'b1;
    end
  end

  // rank to map word: reverse index r' = m - 1 - r, three to a word below 384,
  // in three register stages so that the division by three is one stage of its own
  logic       reverse_valid;
  logic [9:0] reverse;
  logic       third_valid;
  logic [9:0] third_reverse;
  logic [6:0] third;
  logic       stage1_valid;
  logic [7:0] stage1_address;
  logic [1:0] stage1_field;
  logic       stage2_valid;
  logic [1:0] stage2_field;
  logic       stage3_valid;
  logic [1:0] stage3_field;
  logic [31:0] map_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
      reverse_valid <= 1'b0;
      third_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      rank_valid <= accept;
      reverse_valid <= rank_valid & in_range;
      third_valid <= reverse_valid;
      stage1_valid <= third_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    reverse <= lms_count - 10'd1 - {1'b0, rank};
    third_reverse <= reverse;
    third <= 7'((20'(reverse) * 20'd683) >> 11);
    if (third_reverse < 10'd384) begin
      stage1_address <= {1'b1, third};
      stage1_field <= 2'(third_reverse - 10'({third, 1'b0} + {3'b000, third}));
    end
    else begin
      stage1_address <= 8'(third_reverse - 10'd384);
      stage1_field <= 2'd3;
    end
    stage2_field <= stage1_field;
    stage3_field <= stage2_field;
    map_word <= counts_read_data;
  end

  assign counts_enable = stage1_valid;
  assign counts_address = stage1_address;

  logic [9:0] position;

  always_comb begin
    case (stage3_field)
      2'd0: position = map_word[9:0];
      2'd1: position = map_word[19:10];
      2'd2: position = map_word[29:20];
      default: position = map_word[31:22];
    endcase
  end

  // positions wait here for their slots; the port is held back while the queue could overflow
  logic [9:0] queue [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [3:0] in_flight;
  logic       queue_pop;

  assign in_flight = 4'(rank_valid) + 4'(reverse_valid) + 4'(third_valid) + 4'(stage1_valid)
                     + 4'(stage2_valid) + 4'(stage3_valid) + 4'(accept);

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clock;

    saca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stage3_valid & (queue_tail == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [9:0] entry;

    always_ff @(posedge entry_clock)
      entry <= position;

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      order_ready <= 1'b0;
      last_taken <= 1'b0;
    end
    else begin
      if (stage3_valid)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(stage3_valid) - 4'(queue_pop);
      if (start)
        last_taken <= 1'b0;
      else if (accept && order_last)
        last_taken <= 1'b1;
      order_ready <= (active | start) & ~(accept & order_last) & ~(last_taken & ~start)
                     & (queue_count + in_flight < 4'd7);
    end
  end

  // regions of the LMS parts, ascending: the current one and the next one read ahead
  logic       region_valid;
  logic [9:0] cursor;
  logic [9:0] region_last;
  logic       next_valid;
  logic [9:0] next_first;
  logic [9:0] next_last;
  logic [8:0] list_index;
  logic       list_reading;
  logic       list_arriving;
  logic signed [11:0] placed_limit;

  assign text_claim = active & ~next_valid & ~list_reading & (list_index < region_count);
  assign text_address = list_index[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_reading <= 1'b0;
      list_arriving <= 1'b0;
    end
    else begin
      list_reading <= (list_reading & ~list_arriving) | (text_claim & text_grant);
      list_arriving <= text_claim & text_grant;
    end
  end

  // each queued position takes the next slot of the current region, and the next region follows
  logic no_region;
  logic region_refill;

  assign region_refill = ~region_valid & next_valid;

  assign no_region = ~region_valid & ~next_valid & ~list_reading & (list_index >= region_count);
  assign queue_pop = (queue_count != 4'd0) & ((region_valid & write_ready) | no_region);
  assign write_valid = queue_pop & region_valid;
  assign write_slot = cursor;

  always_comb begin
    write_data = '0;
    write_data[9:0] = queue[queue_head];
    write_data[SLOT_VALID] = 1'b1;
    write_data[SLOT_FINAL] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      region_valid <= 1'b0;
      next_valid <= 1'b0;
      list_index <= 9'd0;
      slot_error <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      region_valid <= 1'b0;
      next_valid <= 1'b0;
      list_index <= 9'd0;
    end
    else begin
      if (text_claim && text_grant)
        list_index <= list_index + 9'd1;
      if (list_arriving)
        next_valid <= 1'b1;
      if (write_valid && cursor == region_last)
        region_valid <= 1'b0;
      if (region_refill) begin
        region_valid <= 1'b1;
        next_valid <= 1'b0;
      end
      if (queue_pop && !region_valid)
        slot_error <= 1'b1;
      if (last_seen && queue_count == 4'd0 && in_flight == 4'd0 && !accept)
        active <= 1'b0;
    end
  end

  // region registers: the next region as it arrives, the current one as it is taken
  logic next_clock;
  logic region_clock;
  logic cursor_clock;
  logic limit_clock;

  saca_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (~rst & ~start & list_arriving),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_first <= text_read_data[TEXT_FIELD0_LSB +: 10];
    next_last <= text_read_data[TEXT_FIELD1_LSB +: 10];
  end

  saca_clock_gate u_region_gate (
    .clk       (clk),
    .enable    (~rst & ~start & region_refill),
    .scan_en   (scan_en),
    .gated_clk (region_clock)
  );

  always_ff @(posedge region_clock)
    region_last <= next_last;

  saca_clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (~rst & ~start & (write_valid | region_refill)),
    .scan_en   (scan_en),
    .gated_clk (cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    if (region_refill)
      cursor <= next_first;
    else
      cursor <= cursor + 10'd1;
  end

  // limit of the placed seeds
  saca_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (~rst & (start | write_valid)),
    .scan_en   (scan_en),
    .gated_clk (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (start)
      placed_limit <= -12'sd1;
    else
      placed_limit <= $signed({2'b00, cursor});
  end

  assign seeding = active;
  assign seed_limit = region_valid ? $signed({2'b00, cursor}) - 12'sd1 : placed_limit;
  assign done = ~active & ~start;

endmodule
