module saca_engine_build
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    packed_text,
  input  logic                    text_in_counts,
  input  logic [POS_BITS-1:0]     text_base,
  input  logic [POS_BITS-1:0]     child_base,
  input  logic [POINTER_BITS-1:0] length,
  input  logic [POINTER_BITS-1:0] lms_count,
  input  logic [6:0]              child_table_base,
  input  logic                    child_table_stored,
  input  logic                    child_text_in_counts,
  input  logic [6:0]              child_text_word_base,
  output logic                    busy,

  // the next level's bucket starts and text words, when they fit in the
  // counts memory beside those of the levels above
  output logic                    counts_enable,
  output logic                    counts_write,
  output logic [6:0]              counts_address,
  output logic [63:0]             counts_write_data,

  // text of the level
  output logic                    text_read_enable,
  output logic [6:0]              text_read_address,
  input  logic [63:0]             text_q,
  output logic [1:0]              sa_enable,
  output logic [1:0]              sa_write,
  output logic [7:0]              sa_address [2],
  output logic [31:0]             sa_write_data,
  input  logic [31:0]             sa_q [2],

  // names and bucket starts left by the naming unit
  output logic                    rf_read_enable,
  output logic [6:0]              rf_read_address,
  input  logic [63:0]             rf_q
);

  localparam int GROUP_BITS = 8 + 4;

  // LMS positions of the level from the top down
  logic       scan_active;
  logic [8:0] scan_group;
  logic       scan_issue;
  logic [1:0] scan_pipe;
  logic [7:0] scan_arrival_group [2];
  logic [3:0] scan_lms;
  logic       scan_push;
  logic       scan_pop;
  logic [GROUP_BITS-1:0] scan_head;
  logic       scan_empty;
  logic [2:0] scan_count;
  logic [3:0] scan_taken;
  logic [3:0] scan_left;
  logic [1:0] scan_slot;
  logic [POS_BITS-1:0] scan_position;

  // register-file requests, in order
  logic                    request_active;
  logic [POINTER_BITS-1:0] request_k;
  logic [7:0]              request_block;
  logic                    request_block_loaded;
  logic                    request_start;
  logic                    request_name;
  logic [1:0]              tag_valid;
  logic [1:0]              tag_start;
  logic [POS_BITS-1:0]     tag_p [2];
  logic [POS_BITS-1:0]     tag_k [2];

  // entries, written once the left neighbour's type is known
  logic [8:0]              start_word [4];
  logic                    arrival_name;
  logic [8:0]              name_now;
  logic                    stype_now;
  logic                    pending_valid;
  logic [POS_BITS-1:0]     pending_k;
  logic [8:0]              pending_name;
  logic                    pending_stype;
  logic [8:0]              pending_start;
  logic [POS_BITS-1:0]     pending_pos;
  logic                    write_now;
  logic                    write_lms;
  logic                    final_write;

  // text words of the next level for the counts memory
  logic                    start_copy;
  logic                    counts_busy;
  logic [SLOT_WIDTH-1:0]   word_slot [4];
  logic                    word_pending;
  logic [6:0]              word_index;
  logic [63:0]             word_data;
  logic                    have_lms;
  logic [POS_BITS-1:0]     next_lms;
  logic [DISTANCE_BITS-1:0] write_distance;
  logic [8:0]              lms_gap;

  // scanner
  logic scan_group_clk;

  saca_clock_gate u_scan_group_gate (
    .clk       (clk),
    .enable    (start || scan_issue),
    .scan_en   (scan_en),
    .gated_clk (scan_group_clk)
  );

  always_ff @(posedge scan_group_clk) begin
    if (start)
      scan_group <= packed_text ? 9'((length + 3) >> 2) : 9'((length + 1) >> 1);
    else
      scan_group <= scan_group - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      scan_active <= 1'b0;
    else if (start)
      scan_active <= 1'b1;
    else if (scan_group == '0)
      scan_active <= 1'b0;
  end

  assign scan_issue = scan_active && (scan_group != '0)
                      && ((scan_pipe[0] + scan_pipe[1] + scan_count) < 3'd4)
                      && (packed_text ? !(text_in_counts && counts_busy) : !write_now);

  assign text_read_enable = scan_issue && packed_text;
  assign text_read_address = 7'(scan_group - 1'b1);

  always_ff @(posedge clk) begin
    if (rst)
      scan_pipe <= '0;
    else
      scan_pipe <= {scan_pipe[0], scan_issue};
  end

  always_ff @(posedge clk) begin
    scan_arrival_group[0] <= 8'(scan_group - 1'b1);
    scan_arrival_group[1] <= scan_arrival_group[0];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      text_fields_t fields;
      logic [POINTER_BITS:0] position;
      if (packed_text)
        position = {1'b0, scan_arrival_group[1], 2'(s)};
      else
        position = {2'b0, scan_arrival_group[1], 1'(s)};
      fields = text_decode(packed_text, text_q, sa_q[s % 2], 2'(s));
      scan_lms[s] = fields.lms && (position < {1'b0, length}) && (packed_text || (s < 2));
    end
  end

  assign scan_push = scan_pipe[1] && (scan_lms != '0);

  saca_engine_queue #(
    .WIDTH (GROUP_BITS),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_scan_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .push      (scan_push),
    .push_data ({scan_arrival_group[1], scan_lms}),
    .pop       (scan_pop),
    .head      (scan_head),
    .empty     (scan_empty),
    .count     (scan_count)
  );

  // highest position of the group first
  assign scan_left = scan_head[3:0] & ~scan_taken;

  always_comb begin
    scan_slot = 2'd0;
    for (int s = 0; s < 4; s++)
      if (scan_left[s])
        scan_slot = 2'(s);
  end

  assign scan_position = packed_text ? {scan_head[10:4], scan_slot} : {scan_head[11:4], scan_slot[0]};
  assign scan_pop = request_name && ((scan_left & ~(4'b0001 << scan_slot)) == '0);

  always_ff @(posedge clk) begin
    if (start || scan_pop)
      scan_taken <= '0;
    else if (request_name)
      scan_taken[scan_slot] <= 1'b1;
  end

  // requests: the start word of each block of four, then one name for each k
  always_ff @(posedge clk) begin
    if (rst)
      request_active <= 1'b0;
    else if (start)
      request_active <= (lms_count != '0);
    else if (request_name && (request_k == '0))
      request_active <= 1'b0;
  end

  assign request_start = request_active && !(request_block_loaded && (request_block == request_k[9:2]));
  assign request_name = request_active && !request_start && !scan_empty;

  always_ff @(posedge clk) begin
    if (start)
      request_block_loaded <= 1'b0;
    else if (request_start)
      request_block_loaded <= 1'b1;
  end

  // block of the start word, and the count of names
  logic request_block_clk;
  logic request_k_clk;

  saca_clock_gate u_request_block_gate (
    .clk       (clk),
    .enable    (request_start && !start),
    .scan_en   (scan_en),
    .gated_clk (request_block_clk)
  );

  saca_clock_gate u_request_k_gate (
    .clk       (clk),
    .enable    (start || request_name),
    .scan_en   (scan_en),
    .gated_clk (request_k_clk)
  );

  always_ff @(posedge request_block_clk)
    request_block <= request_k[9:2];

  always_ff @(posedge request_k_clk) begin
    if (start)
      request_k <= lms_count - 1'b1;
    else
      request_k <= request_k - 1'b1;
  end

  assign rf_read_enable = request_start || request_name;
  assign rf_read_address = request_start ? 7'(64 + request_k[9:2]) : 7'(scan_position >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_start <= '0;
    end
    else begin
      tag_valid <= {tag_valid[0], rf_read_enable};
      tag_start <= {tag_start[0], request_start};
    end
  end

  always_ff @(posedge clk) begin
    tag_p[0] <= scan_position;
    tag_p[1] <= tag_p[0];
    tag_k[0] <= request_k[POS_BITS-1:0];
    tag_k[1] <= tag_k[0];
  end

  // Start words are copied as they arrive from the register file. A finished
  // text word waits a cycle when a start word takes the port.
  assign start_copy = tag_valid[1] && tag_start[1] && child_table_stored;
  assign counts_busy = start_copy || word_pending;
  assign counts_enable = start_copy || word_pending;
  assign counts_write = counts_enable;
  assign counts_address = start_copy ? child_table_base + 7'(tag_k[1] >> 2)
                                     : child_text_word_base + word_index;
  assign counts_write_data = start_copy ? rf_q : word_data;

  logic start_word_clk;

  saca_clock_gate u_start_word_gate (
    .clk       (clk),
    .enable    (tag_valid[1] && tag_start[1]),
    .scan_en   (scan_en),
    .gated_clk (start_word_clk)
  );

  always_ff @(posedge start_word_clk) begin
    for (int s = 0; s < 4; s++)
      start_word[s] <= rf_q[16*s +: 9];
  end

  assign arrival_name = tag_valid[1] && !tag_start[1];
  assign name_now = rf_q[16*tag_p[1][2:1] +: 9];
  assign stype_now = pending_valid && ((name_now < pending_name) || ((name_now == pending_name) && pending_stype));

  assign write_now = (arrival_name && pending_valid) || final_write;
  assign write_lms = final_write ? 1'b0 : (pending_stype && !stype_now);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending_valid <= 1'b0;
      final_write <= 1'b0;
    end
    else begin
      if (arrival_name)
        pending_valid <= 1'b1;
      else if (final_write)
        pending_valid <= 1'b0;
      final_write <= arrival_name && (tag_k[1] == '0);
    end
  end

  logic pending_clk;

  saca_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (arrival_name),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_k <= tag_k[1];
    pending_name <= name_now;
    pending_stype <= stype_now;
    pending_start <= start_word[tag_k[1][1:0]];
    pending_pos <= tag_p[1];
  end

  // distance of the entry being written to the next LMS entry above it
  assign lms_gap = next_lms - pending_k;

  always_comb begin
    if (!have_lms)
      write_distance = DISTANCE_NONE;
    else if (lms_gap > 9'd7)
      write_distance = DISTANCE_LONG;
    else
      write_distance = lms_gap[DISTANCE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (start)
      have_lms <= 1'b0;
    else if (write_now && write_lms)
      have_lms <= 1'b1;
    if (write_now && write_lms)
      next_lms <= pending_k;
  end

  // the entry joins its word, which is written once its lowest position is in
  // slot 0 goes straight into the word, so it has no register
  assign word_slot[0] = '0;

  for (genvar s = 1; s < 4; s++) begin : g_word_slot
    logic                  slot_clk;
    logic [SLOT_WIDTH-1:0] value;

    saca_clock_gate u_gate (
      .clk       (clk),
      .enable    (start || (write_now && (pending_k[1:0] == 2'(s)))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (start)
        value <= '0;
      else
        value <= {1'b0, write_distance, final_write ? 1'b0 : stype_now, write_lms, pending_stype, pending_name};
    end

    assign word_slot[s] = value;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      word_pending <= 1'b0;
    else if (write_now && (pending_k[1:0] == 2'd0) && child_text_in_counts)
      word_pending <= 1'b1;
    else if (!start_copy)
      word_pending <= 1'b0;
  end

  logic word_clk;

  saca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (write_now && (pending_k[1:0] == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= 7'(pending_k >> 2);
    for (int s = 0; s < 4; s++)
      word_data[SLOT_WIDTH*s +: SLOT_WIDTH] <= (s == 0)
        ? {1'b0, write_distance, final_write ? 1'b0 : stype_now, write_lms, pending_stype, pending_name}
        : word_slot[s];
  end

  always_comb begin
    logic [POS_BITS-1:0] entry;
    entry = child_base | pending_k;
    sa_enable = '0;
    sa_write = '0;
    sa_address[0] = text_base[8:1] | 8'(scan_group - 1'b1);
    sa_address[1] = text_base[8:1] | 8'(scan_group - 1'b1);
    sa_write_data = '0;
    sa_write_data[8:0] = pending_name;
    sa_write_data[TEXT_STYPE_BIT] = pending_stype;
    sa_write_data[TEXT_LMS_BIT] = write_lms;
    sa_write_data[TEXT_LEFT_BIT] = final_write ? 1'b0 : stype_now;
    sa_write_data[TEXT_START_LSB +: 9] = pending_start;
    sa_write_data[TEXT_POS_LSB +: 9] = pending_pos;
    if (write_now) begin
      sa_enable[entry[0]] = 1'b1;
      sa_write[entry[0]] = 1'b1;
      sa_address[entry[0]] = entry[8:1];
    end
    else if (scan_issue && !packed_text)
      sa_enable = 2'b11;
  end

  assign busy = scan_active || (scan_pipe != '0) || request_active || (tag_valid != '0)
                || final_write || word_pending;

endmodule
