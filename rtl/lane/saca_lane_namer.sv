module saca_lane_namer
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] length,
  input  logic [9:0]  lms_count,
  output logic        done,
  output logic [9:0]  name_count,

  // LMS entries in sorted order
  input  logic        stream_valid,
  input  logic [9:0]  stream_slot,
  input  logic [31:0] stream_entry,
  output logic        stream_ready,

  // text reads
  output logic        text_enable,
  output logic [7:0]  text_address,
  input  logic [63:0] text_read_data,

  // entry written back with its name
  output logic        write_valid,
  output logic [9:0]  write_slot,
  output logic [31:0] write_data
);

  localparam int WINDOW = 12;

  typedef enum logic [2:0] {
    TAG_FIRST,
    TAG_SECOND,
    TAG_EXTEND,
    TAG_SLOW_CURRENT,
    TAG_SLOW_PREVIOUS
  } tag_t;

  // local queue of LMS entries, popped when the substring is complete; it is deep enough to carry
  // the naming through the rows of L entries, which hold no LMS entry
  logic [9:0]  queue_slot [8];
  logic [9:0]  queue_position [8];
  logic [8:0]  queue_rank [8];
  logic        queue_left [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign stream_ready = queue_count < 4'd8;
  assign queue_push = stream_valid & stream_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= stream_slot;
      queue_position[queue_tail] <= stream_entry[9:0];
      queue_rank[queue_tail] <= stream_entry[SLOT_RANK_LSB +: 9];
      queue_left[queue_tail] <= stream_entry[SLOT_LEFT_S];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end
    else begin
      if (queue_push)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // an LMS entry of the first pass: valid, LMS, with its reverse index and left type
  function automatic logic [31:0] lms_entry(logic [9:0] position, logic [8:0] rank, logic left, logic [8:0] name);
    logic [31:0] entry;
    entry = '0;
    entry[9:0] = position;
    entry[SLOT_VALID] = 1'b1;
    entry[SLOT_LMS] = 1'b1;
    entry[SLOT_NAME_LSB +: 9] = name;
    entry[SLOT_RANK_LSB +: 9] = rank;
    entry[SLOT_LEFT_S] = left;
    return entry;
  endfunction

  logic [9:0] head_position;

  assign head_position = queue_position[queue_head];

  // modes shared by the read issue and the word processing
  typedef enum logic [1:0] {
    MODE_NORMAL,
    MODE_EXTEND,
    MODE_SLOW
  } mode_t;

  mode_t      mode;
  logic       epoch;
  logic [1:0] issue_index;
  logic       issue_second;
  logic [7:0] extend_word;

  // slow comparison of long substrings of equal length, one symbol at a time
  typedef enum logic [2:0] {
    SLOW_READ_CURRENT,
    SLOW_READ_PREVIOUS,
    SLOW_WAIT,
    SLOW_CHECK,
    SLOW_IDLE
  } slow_state_t;

  slow_state_t slow_state;
  logic [9:0]  slow_offset;
  logic [7:0]  slow_symbol;

  // read issue
  logic       issue;
  tag_t       issue_tag;
  logic [2:0] issue_entry;
  logic [9:0] issue_position;

  logic [9:0] compare_position;
  logic [9:0] previous_position;

  assign issue_entry = queue_head + 3'(issue_index);
  assign issue_position = queue_position[issue_entry];

  always_comb begin
    issue = 1'b0;
    issue_tag = TAG_FIRST;
    text_address = issue_position[9:2];
    case (mode)
      MODE_NORMAL: begin
        issue = {2'b00, issue_index} < queue_count;
        issue_tag = issue_second ? TAG_SECOND : TAG_FIRST;
        text_address = issue_position[9:2] + 8'(issue_second);
      end
      MODE_EXTEND: begin
        issue = 1'b1;
        issue_tag = TAG_EXTEND;
        text_address = extend_word;
      end
      default: begin
        if (slow_state == SLOW_READ_CURRENT) begin
          issue = 1'b1;
          issue_tag = TAG_SLOW_CURRENT;
          text_address = 8'((compare_position + slow_offset) >> 2);
        end
        else if (slow_state == SLOW_READ_PREVIOUS) begin
          issue = 1'b1;
          issue_tag = TAG_SLOW_PREVIOUS;
          text_address = 8'((previous_position + slow_offset) >> 2);
        end
      end
    endcase
  end

  assign text_enable = issue;

  // read data come back registered two cycles after the issue
  logic        tag1_valid;
  tag_t        tag1;
  logic        tag1_epoch;
  logic        tag2_valid;
  tag_t        tag2;
  logic        tag2_epoch;
  logic [63:0] word_data;
  logic [7:0]  word_index;
  logic [7:0]  tag1_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end
    else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= issue_tag;
    tag1_epoch <= epoch;
    tag1_word <= text_address;
    tag2 <= tag1;
    tag2_epoch <= tag1_epoch;
    word_index <= tag1_word;
    word_data <= text_read_data;
  end

  logic arrival;

  assign arrival = tag2_valid & (tag2_epoch == epoch);

  // substring of the head entry, built word by word
  logic [7:0]  window [WINDOW];
  logic        found;
  logic [9:0]  end_position;
  logic        step_found;
  logic [9:0]  step_end;
  logic [7:0]  step_window [WINDOW];
  logic        complete;

  always_comb begin
    position_info_t info;
    logic [9:0] q;
    logic [9:0] offset;
    step_found = found;
    step_end = end_position;
    for (int i = 0; i < WINDOW; i++)
      step_window[i] = window[i];
    for (int k = 0; k < 4; k++) begin
      q = {word_index, 2'(k)};
      info = text_position(word_data, 2'(k), q == 10'd0);
      offset = q - head_position;
      if (q >= head_position && !step_found) begin
        if (offset < 10'(WINDOW))
          step_window[offset[3:0]] = info.symbol;
        if (q > head_position && ({1'b0, q} >= length || info.lms)) begin
          step_found = 1'b1;
          step_end = q;
        end
      end
      // the last symbol closes the sentinel's substring without a read past the text
      if ({1'b0, q} + 11'd1 == length && q >= head_position && !step_found) begin
        step_found = 1'b1;
        step_end = q + 10'd1;
      end
    end
  end

  // the substring is complete when its end is seen after at least the first two words
  logic first_pair_done;

  assign first_pair_done = (tag2 == TAG_SECOND) | (tag2 == TAG_EXTEND);
  assign complete = arrival & (tag2 != TAG_SLOW_CURRENT) & (tag2 != TAG_SLOW_PREVIOUS)
                    & first_pair_done & step_found & (mode != MODE_SLOW);

  // a completed substring is registered, then compared with the previous one in the next cycle
  logic        compare_valid;
  logic [7:0]  compare_window [WINDOW];
  logic [9:0]  compare_length;
  logic        compare_last;
  logic [9:0]  compare_slot;
  logic [8:0]  compare_rank;
  logic        compare_left;
  logic [7:0]  previous_window [WINDOW];
  logic [9:0]  previous_length;
  logic        previous_last;
  logic        previous_valid;
  logic        window_equal;
  logic        short_equal;
  logic        need_slow;

  always_comb begin
    window_equal = 1'b1;
    for (int i = 0; i < WINDOW; i++)
      if (10'(i) <= compare_length && compare_window[i] != previous_window[i])
        window_equal = 1'b0;
  end

  assign short_equal = previous_valid & ~compare_last & ~previous_last & (compare_length == previous_length)
                       & window_equal;
  assign need_slow = short_equal & (compare_length >= 10'(WINDOW));

  // names
  logic [9:0] names;
  logic [9:0] processed;
  logic [8:0] name;
  logic       finishing;
  logic       slow_mismatch;
  logic [8:0] slow_name;

  assign name = short_equal ? 9'(names - 10'd1) : 9'(names);
  assign slow_mismatch = text_symbol(word_data, {1'b0, 2'(previous_position + slow_offset)} + 3'd1) != slow_symbol;
  assign slow_name = slow_mismatch ? 9'(names) : 9'(names - 10'd1);

  logic [9:0]  slow_length;

  // word processing of the head entry, and the comparison that follows it
  logic word_step;
  logic compare_step;

  assign word_step = arrival & (mode != MODE_SLOW) & (tag2 != TAG_SLOW_CURRENT) & (tag2 != TAG_SLOW_PREVIOUS);
  assign compare_step = compare_valid & (mode != MODE_SLOW);

  // substring window
  logic window_clock;

  saca_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (~rst & ~start & word_step),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int i = 0; i < WINDOW; i++)
      window[i] <= step_window[i];
    end_position <= step_end;
  end

  // previous substring
  logic previous_clock;

  saca_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (~rst & ~start & compare_step),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    for (int i = 0; i < WINDOW; i++)
      previous_window[i] <= compare_window[i];
    previous_length <= compare_length;
    previous_last <= compare_last;
  end

  // symbol of the current substring in the slow comparison
  logic slow_clock;

  saca_clock_gate u_slow_gate (
    .clk       (clk),
    .enable    (~rst & ~start & (mode == MODE_SLOW) & (slow_state == SLOW_WAIT)),
    .scan_en   (scan_en),
    .gated_clk (slow_clock)
  );

  always_ff @(posedge slow_clock)
    slow_symbol <= text_symbol(word_data, {1'b0, 2'(compare_position + slow_offset)} + 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_NORMAL;
      epoch <= 1'b0;
      issue_index <= 2'd0;
      issue_second <= 1'b0;
      found <= 1'b0;
      compare_valid <= 1'b0;
      previous_valid <= 1'b0;
      names <= 10'd0;
      processed <= 10'd0;
      slow_state <= SLOW_IDLE;
      write_valid <= 1'b0;
      done <= 1'b0;
      finishing <= 1'b0;
    end
    else begin
      write_valid <= 1'b0;
      done <= 1'b0;
      if (start) begin
        mode <= MODE_NORMAL;
        epoch <= ~epoch;
        issue_index <= 2'd0;
        issue_second <= 1'b0;
        found <= 1'b0;
        compare_valid <= 1'b0;
        previous_valid <= 1'b0;
        names <= 10'd0;
        processed <= 10'd0;
        finishing <= 1'b1;
      end
      else begin
        // issue bookkeeping
        if (issue && mode == MODE_NORMAL) begin
          if (issue_second) begin
            issue_second <= 1'b0;
            issue_index <= issue_index + 2'd1;
          end
          else begin
            issue_second <= 1'b1;
          end
        end
        if (issue && mode == MODE_EXTEND)
          extend_word <= extend_word + 8'd1;

        // word processing for the head entry
        if (word_step) begin
          found <= step_found;
          if (complete) begin
            found <= 1'b0;
            compare_valid <= 1'b1;
            for (int i = 0; i < WINDOW; i++)
              compare_window[i] <= step_window[i];
            compare_length <= step_end - head_position;
            compare_last <= {1'b0, step_end} >= length;
            compare_slot <= queue_slot[queue_head];
            compare_rank <= queue_rank[queue_head];
            compare_left <= queue_left[queue_head];
            compare_position <= head_position;
            if (mode == MODE_EXTEND) begin
              mode <= MODE_NORMAL;
              epoch <= ~epoch;
              issue_index <= 2'd0;
              issue_second <= 1'b0;
            end
            else begin
              issue_index <= (issue && issue_second) ? issue_index : issue_index - 2'd1;
            end
          end
          else if (tag2 == TAG_SECOND && !step_found && mode == MODE_NORMAL) begin
            mode <= MODE_EXTEND;
            epoch <= ~epoch;
            extend_word <= word_index + 8'd1;
          end
        end

        // comparison, or the slow comparison of long substrings of equal length
        if (compare_step) begin
          compare_valid <= 1'b0;
          previous_valid <= 1'b1;
          if (need_slow) begin
            compare_valid <= 1'b1;
            mode <= MODE_SLOW;
            epoch <= ~epoch;
            found <= 1'b0;
            issue_index <= 2'd0;
            issue_second <= 1'b0;
            slow_state <= SLOW_READ_CURRENT;
            slow_offset <= 10'(WINDOW);
            slow_length <= compare_length;
          end
          else begin
            write_valid <= 1'b1;
            write_slot <= compare_slot;
            write_data <= lms_entry(compare_position, compare_rank, compare_left, name);
            if (!short_equal)
              names <= names + 10'd1;
            processed <= processed + 10'd1;
            previous_position <= compare_position;
          end
        end

        if (mode == MODE_SLOW) begin
          case (slow_state)
            SLOW_READ_CURRENT: slow_state <= SLOW_READ_PREVIOUS;
            SLOW_READ_PREVIOUS: slow_state <= SLOW_WAIT;
            SLOW_WAIT: slow_state <= SLOW_CHECK;
            SLOW_CHECK: begin
              if (slow_mismatch || slow_offset == slow_length) begin
                compare_valid <= 1'b0;
                write_valid <= 1'b1;
                write_slot <= compare_slot;
                write_data <= lms_entry(compare_position, compare_rank, compare_left, slow_name);
                if (slow_mismatch)
                  names <= names + 10'd1;
                processed <= processed + 10'd1;
                slow_state <= SLOW_IDLE;
                mode <= MODE_NORMAL;
                epoch <= ~epoch;
                found <= 1'b0;
                issue_index <= 2'd0;
                issue_second <= 1'b0;
                previous_position <= compare_position;
              end
              else begin
                slow_offset <= slow_offset + 10'd1;
                slow_state <= SLOW_READ_CURRENT;
              end
            end
            default: ;
          endcase
        end

        if (finishing && processed == lms_count && !write_valid && !compare_valid) begin
          finishing <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign queue_pop = complete;
  assign name_count = names;

endmodule
