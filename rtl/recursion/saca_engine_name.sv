module saca_engine_name
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    packed_text,
  input  logic [POS_BITS-1:0]     text_base,
  input  logic [POINTER_BITS-1:0] length,
  input  logic [ROUND_BITS-1:0]   round,
  output logic                    busy,
  output logic [POINTER_BITS-1:0] lms_count,
  output logic [POINTER_BITS-1:0] name_count,

  // suffix array and text
  output logic [1:0]              sa_read_enable,
  output logic [7:0]              sa_read_address,
  input  logic [31:0]             sa_q [2],
  output logic                    text_read_enable,
  output logic [6:0]              text_read_address,
  input  logic [63:0]             text_q,

  // names at slot p/2, bucket starts of the next level at slot 256 + name
  output logic                    rf_write_enable,
  output logic [6:0]              rf_write_address,
  output logic [63:0]             rf_write_mask,
  output logic [63:0]             rf_write_data
);

  localparam int BUFFER = 8;
  localparam int OUTSTANDING = 4;

  typedef enum logic [1:0] {
    KIND_SHORT    = 2'd0,
    KIND_LONG     = 2'd1,
    KIND_SENTINEL = 2'd2
  } kind_t;

  typedef enum logic {
    DECIDE_IDLE = 1'b0,
    DECIDE_SLOW = 1'b1
  } decide_t;

  typedef enum logic [2:0] {
    SLOW_IDLE   = 3'd0,
    SLOW_READ_Q = 3'd1,
    SLOW_WAIT_Q = 3'd2,
    SLOW_READ_P = 3'd3,
    SLOW_WAIT_P = 3'd4,
    SLOW_CHECK  = 3'd5
  } slow_t;

  logic group_width_two;

  // scanner of the sorted entries, two a cycle
  logic       scan_active;
  logic [8:0] scan_pair;
  logic [8:0] scan_total;
  logic       scan_issue;
  logic [1:0] scan_pipe;
  logic [7:0] scan_arrival_pair [2];
  logic [1:0] scan_lms;
  logic       scan_push;
  logic       scan_pop;
  logic [25:0] scan_head;
  logic       scan_empty;
  logic [2:0] scan_count;
  logic [1:0] scan_taken;
  logic [1:0] scan_left;
  logic       scan_slot;
  logic [POS_BITS-1:0]      scan_p;
  logic [DISTANCE_BITS-1:0] scan_distance;

  // reader of the substrings
  logic                    reader_active;
  logic [POS_BITS-1:0]     reader_p;
  logic [7:0]              reader_group;
  logic [7:0]              reader_last_group;
  logic                    reader_first;
  logic                    reader_skip;
  kind_t                   reader_skip_kind;
  logic                    reader_next;
  logic                    reader_take;
  logic                    reader_issue;
  logic [2:0]              outstanding;
  logic                    outstanding_done;

  // read tags, two stages
  logic [1:0]              tag_valid;
  logic [1:0]              tag_slow;
  logic [1:0]              tag_skip;
  kind_t                   tag_skip_kind [2];
  logic [1:0]              tag_first;
  logic [1:0]              tag_last;
  logic [POS_BITS-1:0]     tag_p [2];
  logic [7:0]              tag_group [2];

  // substring processor
  logic                    process_valid;
  logic                    process_done;
  logic signed [4:0]       k_base;
  logic signed [4:0]       k_first;
  logic [8:0]              current [BUFFER];
  logic [8:0]              previous [BUFFER];
  logic [8:0]              slot_name [4];
  logic [3:0]              slot_lms;
  logic [3:0]              slot_exists;
  logic [3:0]              slot_end;
  logic [3:0]              slot_term;
  logic [3:0]              slot_keep;
  logic [3:0]              slot_relevant;
  logic signed [4:0]       slot_k [4];
  logic                    group_term;
  logic                    group_sentinel;
  logic [2:0]              group_length;
  logic                    finished_valid;
  logic [POS_BITS-1:0]     finished_p;
  kind_t                   finished_kind;
  logic [2:0]              finished_length;
  logic                    finished_equal;
  logic                    finish;
  kind_t                   finish_kind;

  // results between processor and decision
  logic                    result_push;
  logic                    result_pop;
  logic [POS_BITS+2+3+1-1:0] result_head;
  logic                    result_empty;
  logic [2:0]              result_count;
  logic [POS_BITS-1:0]     result_p;
  kind_t                   result_kind;
  logic [2:0]              result_length;
  logic                    result_equal;
  logic [2:0]              finish_length;

  // decision
  decide_t                 decide;
  logic                    needs_slow;
  logic                    slow_ready;
  logic                    decide_now;
  logic                    scan_done;
  logic [7:0]              start_buffer [4];
  logic                    start_pending;
  logic                    start_dirty;
  logic                    start_flush;
  logic                    have_previous;
  kind_t                   previous_kind;
  logic [2:0]              previous_length;
  logic [POS_BITS-1:0]     previous_p;
  logic [7:0]              name;
  logic [7:0]              lms_index;
  logic                    different;
  logic [7:0]              name_assigned;

  // lockstep comparison of two long substrings
  slow_t                   slow;
  logic [3:0]              slow_wait;
  logic [POS_BITS:0]       slow_k;
  logic [POS_BITS:0]       slow_position;
  logic                    slow_issue;
  logic [POS_BITS:0]       slow_read_position;
  logic [8:0]              slow_name_q;
  logic                    slow_lms_q;
  logic                    slow_end_q;
  logic [8:0]              slow_name_p;
  logic                    slow_lms_p;
  logic                    slow_end_p;
  logic                    slow_result_valid;
  logic                    slow_result_equal;

  assign group_width_two = !packed_text;

  // scanner
  logic start_clk;
  logic scan_pair_clk;

  saca_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  saca_clock_gate u_scan_pair_gate (
    .clk       (clk),
    .enable    (start || scan_issue),
    .scan_en   (scan_en),
    .gated_clk (scan_pair_clk)
  );

  always_ff @(posedge start_clk)
    scan_total <= 9'((length + 1) >> 1);

  always_ff @(posedge scan_pair_clk) begin
    if (start)
      scan_pair <= '0;
    else
      scan_pair <= scan_pair + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      scan_active <= 1'b0;
    else if (start)
      scan_active <= 1'b1;
    else if (scan_pair == scan_total)
      scan_active <= 1'b0;
  end

  // text entries in the banks are read ahead of the scanner
  assign scan_issue = scan_active && (scan_pair != scan_total)
                      && ((scan_pipe[0] + scan_pipe[1] + scan_count) < 3'd4)
                      && (packed_text || !(reader_issue || slow_issue));

  always_ff @(posedge clk) begin
    if (rst)
      scan_pipe <= '0;
    else
      scan_pipe <= {scan_pipe[0], scan_issue};
  end

  always_ff @(posedge clk) begin
    scan_arrival_pair[0] <= scan_pair[7:0];
    scan_arrival_pair[1] <= scan_arrival_pair[0];
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      scan_lms[s] = entry_current(sa_q[s], round) && sa_q[s][ENTRY_LMS_BIT]
                    && ({1'b0, scan_arrival_pair[1], 1'(s)} < length);
  end

  assign scan_push = scan_pipe[1] && (scan_lms != '0);

  saca_engine_queue #(
    .WIDTH (26),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_scan_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .push      (scan_push),
    .push_data ({scan_lms, sa_q[1][ENTRY_DISTANCE_LSB +: DISTANCE_BITS], sa_q[1][8:0],
                 sa_q[0][ENTRY_DISTANCE_LSB +: DISTANCE_BITS], sa_q[0][8:0]}),
    .pop       (scan_pop),
    .head      (scan_head),
    .empty     (scan_empty),
    .count     (scan_count)
  );

  assign scan_left = scan_head[25:24] & ~scan_taken;
  assign scan_p = scan_head[12*scan_slot +: 9];
  assign scan_distance = scan_head[12*scan_slot + 9 +: DISTANCE_BITS];
  assign scan_slot = !scan_left[0];
  assign scan_pop = reader_take && ((scan_left & ~(2'b01 << scan_slot)) == '0);

  always_ff @(posedge clk) begin
    if (start || scan_pop)
      scan_taken <= '0;
    else if (reader_take)
      scan_taken[scan_slot] <= 1'b1;
  end

  // Reader: the groups that hold the substring. In text slots the distance to
  // the next LMS position bounds them, and a substring that ends at the
  // sentinel or runs past the buffer needs no read at all. Text entries in the
  // banks are read for the first eight symbols.
  assign reader_next = !reader_active || (reader_issue && (reader_group == reader_last_group));
  assign reader_take = reader_next && !scan_empty && (outstanding < OUTSTANDING) && (slow == SLOW_IDLE);
  assign reader_issue = reader_active && (slow == SLOW_IDLE);

  always_ff @(posedge clk) begin
    if (rst || start)
      reader_active <= 1'b0;
    else if (reader_take)
      reader_active <= 1'b1;
    else if (reader_issue && (reader_group == reader_last_group))
      reader_active <= 1'b0;
  end

  // the substring's bounds load on a take, its group on a take or an issue
  logic reader_take_clk;
  logic reader_group_clk;

  saca_clock_gate u_reader_take_gate (
    .clk       (clk),
    .enable    (reader_take),
    .scan_en   (scan_en),
    .gated_clk (reader_take_clk)
  );

  saca_clock_gate u_reader_group_gate (
    .clk       (clk),
    .enable    (reader_take || reader_issue),
    .scan_en   (scan_en),
    .gated_clk (reader_group_clk)
  );

  always_ff @(posedge reader_take_clk) begin
    reader_p <= scan_p;
    reader_skip <= packed_text && ((scan_distance == DISTANCE_NONE) || (scan_distance == DISTANCE_LONG));
    reader_skip_kind <= (scan_distance == DISTANCE_NONE) ? KIND_SENTINEL : KIND_LONG;
    if (group_width_two)
      reader_last_group <= 8'(({1'b0, scan_p} + 10'd7) >> 1);
    else if ((scan_distance == DISTANCE_NONE) || (scan_distance == DISTANCE_LONG))
      reader_last_group <= 8'(scan_p >> 2);
    else
      reader_last_group <= 8'(({1'b0, scan_p} + 10'(scan_distance)) >> 2);
  end

  always_ff @(posedge reader_group_clk) begin
    if (reader_take) begin
      reader_first <= 1'b1;
      if (group_width_two)
        reader_group <= 8'(scan_p >> 1);
      else
        reader_group <= 8'(scan_p >> 2);
    end
    else begin
      reader_group <= reader_group + 1'b1;
      reader_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      outstanding <= '0;
    else
      outstanding <= outstanding + reader_take - outstanding_done;
  end

  // text port: reader or lockstep comparison
  always_comb begin
    logic [7:0] group;
    group = (slow_issue) ? slow_position[8:1] : reader_group;
    if (packed_text)
      group = (slow_issue) ? {1'b0, slow_position[8:2]} : reader_group;
    text_read_enable = packed_text && ((reader_issue && !reader_skip) || slow_issue);
    text_read_address = group[6:0];
    sa_read_enable = '0;
    sa_read_address = scan_pair[7:0];
    if (!packed_text && ((reader_issue && !reader_skip) || slow_issue)) begin
      sa_read_enable = 2'b11;
      sa_read_address = text_base[8:1] | group;
    end
    else if (scan_issue)
      sa_read_enable = 2'b11;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_slow <= '0;
    end
    else begin
      tag_valid <= {tag_valid[0], reader_issue || slow_issue};
      tag_slow <= {tag_slow[0], slow_issue};
      tag_skip <= {tag_skip[0], reader_skip};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[0], reader_first};
    tag_last <= {tag_last[0], reader_group == reader_last_group};
    tag_skip_kind[0] <= reader_skip_kind;
    tag_skip_kind[1] <= tag_skip_kind[0];
    tag_p[0] <= reader_p;
    tag_p[1] <= tag_p[0];
    tag_group[0] <= reader_group;
    tag_group[1] <= tag_group[0];
  end

  // processor: symbols of one substring against those of the one before
  assign process_valid = tag_valid[1] && !tag_slow[1];
  assign k_first = group_width_two ? -$signed({4'b0, tag_p[1][0]}) : -$signed({3'b0, tag_p[1][1:0]});

  always_comb begin
    logic signed [4:0] base;
    logic done;
    base = tag_first[1] ? k_first : k_base;
    done = !tag_first[1] && process_done;
    group_term = 1'b0;
    group_sentinel = 1'b0;
    group_length = '0;
    for (int s = 0; s < 4; s++) begin
      text_fields_t fields;
      logic [POS_BITS+1:0] position;
      fields = text_decode(packed_text, text_q, sa_q[s % 2], 2'(s));
      if (group_width_two)
        position = {2'b0, tag_group[1], 1'(s)};
      else
        position = {1'b0, tag_group[1], 2'(s)};
      slot_k[s] = base + 5'(s);
      slot_exists[s] = (!group_width_two || (s < 2)) && !tag_skip[1];
      slot_relevant[s] = slot_exists[s] && (slot_k[s] >= 0) && (slot_k[s] < BUFFER) && !done;
      slot_end[s] = (position >= {1'b0, length});
      slot_name[s] = slot_end[s] ? '0 : fields.name;
      slot_lms[s] = !slot_end[s] && fields.lms;
      slot_term[s] = slot_relevant[s] && (slot_end[s] || ((slot_k[s] != 0) && slot_lms[s]));
      slot_keep[s] = slot_relevant[s] && !group_term && !slot_end[s];
      if (slot_term[s] && !group_term) begin
        group_sentinel = slot_end[s];
        group_length = slot_k[s][2:0];
      end
      group_term = group_term || slot_term[s];
    end
  end

  assign finish = process_valid && !(!tag_first[1] && process_done) && (group_term || tag_last[1]);

  always_comb begin
    if (tag_skip[1])
      finish_kind = tag_skip_kind[1];
    else if (group_term && group_sentinel)
      finish_kind = KIND_SENTINEL;
    else if (group_term)
      finish_kind = KIND_SHORT;
    else
      finish_kind = KIND_LONG;
  end

  assign finish_length = group_length;

  always_ff @(posedge clk) begin
    if (process_valid)
      k_base <= (tag_first[1] ? k_first : k_base) + (group_width_two ? 5'sd2 : 5'sd4);
  end

  // one gate per buffer entry, whose enable is the kept slot that lands on it
  for (genvar k = 0; k < BUFFER; k++) begin : g_current
    logic       current_load;
    logic [8:0] current_next;
    logic       current_clk;

    always_comb begin
      current_load = 1'b0;
      current_next = slot_name[0];
      for (int s = 0; s < 4; s++)
        if (slot_keep[s] && (slot_k[s][2:0] == 3'(k))) begin
          current_load = process_valid;
          current_next = slot_name[s];
        end
    end

    saca_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (current_load),
      .scan_en   (scan_en),
      .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk)
      current[k] <= current_next;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      process_done <= 1'b0;
    else if (process_valid) begin
      if (tag_first[1])
        process_done <= finish;
      else
        process_done <= process_done || finish;
    end
  end

  // A finished substring is compared with the one before in the next cycle,
  // once its last names are in the buffer, and then becomes the reference.
  always_ff @(posedge clk) begin
    finished_p <= tag_p[1];
    finished_kind <= finish_kind;
    finished_length <= finish_length;
  end

  logic previous_clk;

  saca_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (finished_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk)
    previous <= current;

  always_ff @(posedge clk) begin
    if (rst || start)
      finished_valid <= 1'b0;
    else
      finished_valid <= finish;
  end

  always_comb begin
    finished_equal = 1'b1;
    for (int k = 0; k < BUFFER; k++)
      if ((k <= finished_length) && (current[k] != previous[k]))
        finished_equal = 1'b0;
  end

  assign result_push = finished_valid;

  saca_engine_queue #(
    .WIDTH (POS_BITS + 2 + 3 + 1),
    .DEPTH (OUTSTANDING),
    .GATED (1'b1)
  ) u_result_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .push      (result_push),
    .push_data ({finished_p, finished_kind, finished_length, finished_equal}),
    .pop       (result_pop),
    .head      (result_head),
    .empty     (result_empty),
    .count     (result_count)
  );

  assign result_p = result_head[6 +: POS_BITS];
  assign result_kind = kind_t'(result_head[4 +: 2]);
  assign result_length = result_head[1 +: 3];
  assign result_equal = result_head[0];

  // decision and names
  assign needs_slow = have_previous && (result_kind == KIND_LONG) && (previous_kind == KIND_LONG);

  always_comb begin
    different = 1'b1;
    if (have_previous && (result_kind == previous_kind)) begin
      if (result_kind == KIND_SHORT)
        different = (result_length != previous_length) || !result_equal;
      else if (result_kind == KIND_LONG)
        different = !slow_result_equal;
    end
  end

  assign name_assigned = !have_previous ? 8'd0 : (different ? name + 1'b1 : name);
  assign start_flush = scan_done && (outstanding == '0) && start_dirty && !start_pending;
  assign decide_now = (decide == DECIDE_IDLE) && !start_pending && !start_flush && !result_empty
                      && (!needs_slow || slow_ready);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      decide <= DECIDE_IDLE;
      slow_ready <= 1'b0;
    end
    else begin
      case (decide)
        DECIDE_IDLE:
          if (!start_pending && !start_flush && !result_empty && needs_slow && !slow_ready)
            decide <= DECIDE_SLOW;
          else if (decide_now)
            slow_ready <= 1'b0;
        default:
          if (slow_result_valid) begin
            decide <= DECIDE_IDLE;
            slow_ready <= 1'b1;
          end
      endcase
    end
  end

  assign result_pop = decide_now;
  assign outstanding_done = decide_now;

  // the name and the index also clear on a reset and on a start
  logic name_clk;

  saca_clock_gate u_name_gate (
    .clk       (clk),
    .enable    (rst || start || decide_now),
    .scan_en   (scan_en),
    .gated_clk (name_clk)
  );

  always_ff @(posedge name_clk) begin
    if (rst || start) begin
      have_previous <= 1'b0;
      name <= '0;
      lms_index <= '0;
    end
    else begin
      have_previous <= 1'b1;
      name <= name_assigned;
      lms_index <= lms_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      start_pending <= 1'b0;
      start_dirty <= 1'b0;
    end
    else begin
      if (decide_now) begin
        if (different) begin
          start_dirty <= (name_assigned[1:0] != 2'd3);
          start_pending <= (name_assigned[1:0] == 2'd3);
        end
      end
      else if (start_pending || start_flush) begin
        start_pending <= 1'b0;
        start_dirty <= 1'b0;
      end
    end
  end

  logic decide_clk;

  saca_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide_now),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    previous_kind <= result_kind;
    previous_length <= result_length;
    previous_p <= result_p;
  end

  // bucket starts of the next level, four names to a register-file word
  for (genvar s = 0; s < 4; s++) begin : g_start_buffer
    logic       buffer_clk;
    logic [7:0] value;

    saca_clock_gate u_gate (
      .clk       (clk),
      .enable    (decide_now && different && (name_assigned[1:0] == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk)
      value <= lms_index;

    assign start_buffer[s] = value;
  end

  always_comb begin
    rf_write_enable = decide_now || start_pending || start_flush;
    if (start_pending || start_flush) begin
      rf_write_address = 7'(64 + (name >> 2));
      rf_write_mask = '1;
      for (int s = 0; s < 4; s++)
        rf_write_data[16*s +: 16] = {8'd0, start_buffer[s]};
    end
    else begin
      rf_write_address = 7'(result_p >> 3);
      rf_write_mask = 64'hFFFF << (16*result_p[2:1]);
      rf_write_data = {4{8'd0, name_assigned}};
    end
  end

  assign lms_count = {2'b0, lms_index};
  assign name_count = have_previous ? {2'b0, name} + 1'b1 : '0;
  assign scan_done = !scan_active && (scan_pipe == '0) && scan_empty;

  // lockstep comparison, one position of each substring at a time
  logic slow_begin;
  logic slow_next;

  assign slow_begin = (slow == SLOW_IDLE) && (decide == DECIDE_SLOW) && !slow_result_valid && !reader_active
                      && (tag_valid == '0);
  assign slow_next = (slow == SLOW_CHECK) && !slow_end_q && !slow_end_p && (slow_name_q == slow_name_p)
                     && !((slow_k != '0) && (slow_lms_q || slow_lms_p));
  assign slow_issue = (slow == SLOW_READ_Q) || (slow == SLOW_READ_P);
  assign slow_position = (slow == SLOW_READ_Q) ? {1'b0, previous_p} + slow_k : {1'b0, result_p} + slow_k;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slow <= SLOW_IDLE;
      slow_result_valid <= 1'b0;
    end
    else begin
      slow_result_valid <= 1'b0;
      case (slow)
        SLOW_IDLE:
          if (slow_begin)
            slow <= SLOW_READ_Q;
        SLOW_READ_Q: begin
          slow <= SLOW_WAIT_Q;
          slow_wait <= 4'd1;
        end
        SLOW_WAIT_Q:
          if (slow_wait == '0)
            slow <= SLOW_READ_P;
          else
            slow_wait <= slow_wait - 1'b1;
        SLOW_READ_P: begin
          slow <= SLOW_WAIT_P;
          slow_wait <= 4'd1;
        end
        SLOW_WAIT_P:
          if (slow_wait == '0)
            slow <= SLOW_CHECK;
          else
            slow_wait <= slow_wait - 1'b1;
        SLOW_CHECK: begin
          if (slow_end_q || slow_end_p || (slow_name_q != slow_name_p)) begin
            slow <= SLOW_IDLE;
            slow_result_valid <= 1'b1;
            slow_result_equal <= 1'b0;
          end
          else if ((slow_k != '0) && (slow_lms_q || slow_lms_p)) begin
            slow <= SLOW_IDLE;
            slow_result_valid <= 1'b1;
            slow_result_equal <= slow_lms_q && slow_lms_p;
          end
          else
            slow <= SLOW_READ_Q;
        end
        default:
          slow <= SLOW_IDLE;
      endcase
    end
  end

  // position within the substrings, cleared as a comparison begins
  logic slow_k_clk;

  saca_clock_gate u_slow_k_gate (
    .clk       (clk),
    .enable    (!rst && !start && (slow_begin || slow_next)),
    .scan_en   (scan_en),
    .gated_clk (slow_k_clk)
  );

  always_ff @(posedge slow_k_clk) begin
    if (slow_begin)
      slow_k <= '0;
    else
      slow_k <= slow_k + 1'b1;
  end

  // capture the symbol of the position read two cycles before
  logic slow_read_clk;
  logic slow_q_clk;
  logic slow_p_clk;
  text_fields_t slow_fields;

  saca_clock_gate u_slow_read_gate (
    .clk       (clk),
    .enable    (slow_issue),
    .scan_en   (scan_en),
    .gated_clk (slow_read_clk)
  );

  saca_clock_gate u_slow_q_gate (
    .clk       (clk),
    .enable    ((slow == SLOW_WAIT_Q) && (slow_wait == '0)),
    .scan_en   (scan_en),
    .gated_clk (slow_q_clk)
  );

  saca_clock_gate u_slow_p_gate (
    .clk       (clk),
    .enable    ((slow == SLOW_WAIT_P) && (slow_wait == '0)),
    .scan_en   (scan_en),
    .gated_clk (slow_p_clk)
  );

  always_ff @(posedge slow_read_clk)
    slow_read_position <= slow_position;

  assign slow_fields = text_decode(packed_text, text_q, sa_q[slow_read_position[0]], slow_read_position[1:0]);

  always_ff @(posedge slow_q_clk) begin
    slow_name_q <= slow_fields.name;
    slow_lms_q <= slow_fields.lms;
    slow_end_q <= (slow_read_position >= {1'b0, length});
  end

  always_ff @(posedge slow_p_clk) begin
    slow_name_p <= slow_fields.name;
    slow_lms_p <= slow_fields.lms;
    slow_end_p <= (slow_read_position >= {1'b0, length});
  end

  assign busy = !scan_done || reader_active || (outstanding != '0) || (tag_valid != '0)
                || finished_valid || start_pending || start_dirty;

endmodule
