module saca_lane_typing
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] length,
  output logic        done,
  output logic [9:0]  lms_count,

  // text read and write back
  output logic        text_enable,
  output logic        text_write,
  output logic [7:0]  text_address,
  output logic [63:0] text_write_data,
  input  logic [63:0] text_read_data,

  // LMS seeds at the bucket tails
  output logic        seed_valid,
  output logic [7:0]  seed_symbol,
  output logic [9:0]  seed_position,

  // map from reverse LMS index to position, in the counts memory
  output logic        counts_enable,
  output logic        counts_write,
  output logic [7:0]  counts_address,
  output logic [31:0] counts_write_data,
  input  logic [31:0] counts_read_data
);

  // groups of up to three words: three reads, then the three write backs, each word typed the
  // cycle after its read data are registered, so the write data come from a register
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [7:0]  word;
  logic [7:0]  last_word;
  logic [1:0]  group;
  logic [2:0]  step;
  logic        more_words;

  // carry from the word to the right: T[4w+4] and its type
  logic [7:0]  carry_symbol;
  logic        carry_type;
  logic        carry_sentinel;
  logic [7:0]  last_symbol;
  logic [9:0]  rank;
  logic [9:0]  rank_next;
  logic [9:0]  rank_second;

  // read data of the word being typed, and its index
  logic        typed_valid;
  logic [7:0]  typed_word;
  logic [63:0] typed_data;
  logic        read_valid;
  logic [7:0]  read_word;

  // types of one word by a prefix over (generate, propagate) from the right
  logic [7:0]  symbol [5];
  logic [3:0]  lane_valid;
  logic [3:0]  generate_s;
  logic [3:0]  propagate;
  logic [3:0]  stype;
  logic [3:0]  lms;
  logic        left_type;

  always_comb begin
    logic [7:0] next_symbol;
    logic       next_sentinel;
    for (int t = 0; t < 5; t++)
      symbol[t] = typed_data[8 * t +: 8];
    for (int k = 0; k < 4; k++) begin
      lane_valid[k] = {1'b0, typed_word, 2'(k)} < length;
      next_symbol = (k == 3) ? carry_symbol : symbol[k + 2];
      next_sentinel = (k == 3) ? carry_sentinel : ({1'b0, typed_word, 2'(k)} + 11'd1 == length);
      if (next_sentinel) begin
        generate_s[k] = 1'b0;
        propagate[k] = 1'b0;
      end
      else begin
        generate_s[k] = symbol[k + 1] < next_symbol;
        propagate[k] = symbol[k + 1] == next_symbol;
      end
    end
  end

  // two-level prefix: pairs first, then across the pairs
  logic generate_high;
  logic propagate_high;

  always_comb begin
    generate_high = generate_s[2] | (propagate[2] & generate_s[3]);
    propagate_high = propagate[2] & propagate[3];
    stype[3] = generate_s[3] | (propagate[3] & carry_type);
    stype[2] = generate_high | (propagate_high & carry_type);
    stype[1] = generate_s[1] | (propagate[1] & stype[2]);
    stype[0] = (generate_s[0] | (propagate[0] & generate_s[1])) | (propagate[0] & propagate[1] & stype[2]);
    left_type = (symbol[0] < symbol[1]) | ((symbol[0] == symbol[1]) & stype[0]);
    lms[0] = stype[0] & ~left_type & (typed_word != 8'd0);
    for (int k = 1; k < 4; k++)
      lms[k] = stype[k] & ~stype[k - 1];
    lms = lms & lane_valid;
  end

  // reverse ranks: the half with lanes 2 and 3 is found first, right to left
  logic [2:0]  last_index;
  logic        high_lms;
  logic [9:0]  rank_of [4];
  logic [63:0] write_back;
  logic [1:0]  pushes;

  assign last_index = (length[1:0] == 2'd0) ? 3'd4 : {1'b0, length[1:0]};
  assign high_lms = lms[2] | lms[3];
  assign pushes = 2'(high_lms) + 2'(lms[0] | lms[1]);


  always_comb begin
    rank_of[3] = rank;
    rank_of[2] = rank;
    rank_of[1] = high_lms ? rank_next : rank;
    rank_of[0] = high_lms ? rank_next : rank;
    write_back = typed_data;
    if (typed_word == 8'd0)
      write_back[7:0] = (typed_word == last_word) ? symbol[last_index] : last_symbol;
    write_back[TEXT_TYPE_LSB +: 4] = stype & lane_valid;
    write_back[TEXT_FIELD0_LSB +: 10] = rank_of[0];
    write_back[TEXT_FIELD1_LSB +: 10] = rank_of[3];
  end

  // seed and map queue, eight deep, with room for a whole group before the group starts
  logic [9:0] queue_position [8];
  logic [7:0] queue_symbol [8];
  logic [3:0] queue_count;
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic       queue_pop;

  // a word holds at most one LMS position in each half; the upper one is found first
  logic       low_lms;
  logic [1:0] high_lane;
  logic [1:0] low_lane;
  logic [2:0] low_slot;

  assign low_lms = lms[0] | lms[1];
  assign high_lane = lms[3] ? 2'd3 : 2'd2;
  assign low_lane = lms[1] ? 2'd1 : 2'd0;
  assign low_slot = queue_write + 3'(high_lms);

  for (genvar e = 0; e < 8; e++) begin : g_queue
    always_ff @(posedge clk) begin
      if (typed_valid && high_lms && queue_write == 3'(e)) begin
        queue_position[e] <= {typed_word, high_lane};
        queue_symbol[e] <= symbol[{1'b0, high_lane} + 3'd1];
      end
      else if (typed_valid && low_lms && low_slot == 3'(e)) begin
        queue_position[e] <= {typed_word, low_lane};
        queue_symbol[e] <= symbol[{1'b0, low_lane} + 3'd1];
      end
    end
  end

  // the map writer takes one entry when the seed leaves
  logic        map_busy;
  logic        map_ready;

  assign queue_pop = (queue_count != 4'd0) & map_ready;
  assign seed_valid = queue_pop;
  assign seed_symbol = queue_symbol[queue_read];
  assign seed_position = queue_position[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
    end
    else begin
      queue_count <= queue_count + (typed_valid ? 4'(pushes) : 4'd0) - 4'(queue_pop);
      if (typed_valid)
        queue_write <= queue_write + 3'(pushes);
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
    end
  end

  // map words: three positions a word in words 128 to 255, the rest in bits 31:22 of words 0 to 127
  logic [29:0] map_word;
  logic [1:0]  map_fill;
  logic [6:0]  map_index;
  logic        map_high;
  logic [1:0]  map_phase;
  logic [9:0]  map_position;
  logic [6:0]  map_low_word;
  logic        map_flush;
  logic        map_pending;
  logic [21:0] read_low;

  assign map_ready = ~map_busy;
  assign map_busy = map_high & (map_phase != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_fill <= 2'd0;
      map_index <= 7'd0;
      map_high <= 1'b0;
      map_phase <= 2'd0;
      counts_enable <= 1'b0;
      counts_write <= 1'b0;
      map_pending <= 1'b0;
    end
    else begin
      counts_enable <= 1'b0;
      counts_write <= 1'b0;
      if (start) begin
        map_fill <= 2'd0;
        map_index <= 7'd0;
        map_high <= 1'b0;
        map_phase <= 2'd0;
        map_pending <= 1'b0;
      end
      else if (map_high) begin
        case (map_phase)
          2'd0: begin
            if (queue_pop) begin
              counts_enable <= 1'b1;
              map_phase <= 2'd1;
              map_index <= map_index + 7'd1;
            end
          end
          2'd1: map_phase <= 2'd2;
          2'd2: map_phase <= 2'd3;
          default: begin
            counts_enable <= 1'b1;
            counts_write <= 1'b1;
            map_phase <= 2'd0;
          end
        endcase
      end
      else begin
        if (queue_pop) begin
          map_pending <= 1'b1;
          if (map_fill == 2'd2) begin
            map_fill <= 2'd0;
            map_pending <= 1'b0;
            counts_enable <= 1'b1;
            counts_write <= 1'b1;
            if (map_index == 7'd127) begin
              map_high <= 1'b1;
              map_index <= 7'd0;
            end
            else begin
              map_index <= map_index + 7'd1;
            end
          end
          else begin
            map_fill <= map_fill + 2'd1;
          end
        end
        else if (map_flush && map_pending) begin
          map_pending <= 1'b0;
          counts_enable <= 1'b1;
          counts_write <= 1'b1;
        end
      end
    end
  end

  // map accesses that load the counts port registers, outside a reset or start
  logic map_running;
  logic map_high_read;
  logic map_high_write;
  logic map_low_write;

  assign map_running = ~rst & ~start;
  assign map_high_read = map_high & (map_phase == 2'd0) & queue_pop;
  assign map_high_write = map_high & (map_phase == 2'd3);
  assign map_low_write = ~map_high & (queue_pop ? (map_fill == 2'd2) : (map_flush & map_pending));

  // counts address
  logic address_clock;

  saca_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (map_running & (map_high_read | map_high_write | map_low_write)),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!map_high)
      counts_address <= {1'b1, map_index};
    else if (map_phase == 2'd0)
      counts_address <= {1'b0, map_index};
    else
      counts_address <= {1'b0, map_low_word};
  end

  // counts write data
  logic data_clock;

  saca_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (map_running & (map_high_write | map_low_write)),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (map_high)
      counts_write_data <= {map_position, read_low};
    else if (queue_pop)
      counts_write_data <= {2'b00, seed_position, map_word[19:0]};
    else
      counts_write_data <= {2'b00, map_word};
  end

  // low-map word, one field a seed
  logic low_fill;

  assign low_fill = map_running & ~map_high & queue_pop;

  for (genvar f = 0; f < 3; f++) begin : g_field
    logic field_clock;

    saca_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (low_fill & ((f == 2) ? (map_fill >= 2'd2) : (map_fill == 2'(f)))),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock)
      map_word[10 * f +: 10] <= seed_position;
  end

  // position and word of a high-map entry
  logic position_clock;

  saca_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (map_running & map_high_read),
    .scan_en   (scan_en),
    .gated_clk (position_clock)
  );

  always_ff @(posedge position_clock) begin
    map_position <= seed_position;
    map_low_word <= map_index;
  end

  // low-map field read back
  logic low_clock;

  saca_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (map_phase == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  always_ff @(posedge low_clock)
    read_low <= counts_read_data[21:0];

  // group sequencing
  assign last_word = 8'(({1'b0, length} - 12'd1) >> 2);
  assign map_flush = state == FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      read_valid <= 1'b0;
      typed_valid <= 1'b0;
    end
    else begin
      done <= 1'b0;
      read_valid <= text_enable & ~text_write;
      typed_valid <= read_valid;
      case (state)
        IDLE: begin
          if (start) begin
            more_words <= 1'b1;
            step <= 3'd0;
            rank <= 10'd0;
            rank_next <= 10'd1;
            rank_second <= 10'd2;
            state <= RUN;
          end
        end
        RUN: begin
          if (step == 3'd0) begin
            // a group starts only with room for six seeds
            if (queue_count <= 4'd2) begin
              group <= (word >= 8'd2) ? 2'd3 : 2'(word + 8'd1);
              step <= 3'd1;
            end
          end
          else if (step == 3'(group) + 3'd3) begin
            step <= 3'd0;
            if (!more_words) begin
              state <= FINISH;
            end
            else if (queue_count <= 4'd2) begin
              group <= (word >= 8'd2) ? 2'd3 : 2'(word + 8'd1);
              step <= 3'd1;
            end
          end
          else begin
            step <= step + 3'd1;
          end
        end
        default: begin
          if (queue_count == 4'd0 && !map_busy && !map_pending) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase

      // read addresses move down one word a read
      if (state == RUN && step != 3'd0 && step <= 3'(group) && word == 8'd0)
        more_words <= 1'b0;

      // typing of the word whose data are registered
      if (typed_valid) begin
        if (typed_word == last_word)
          last_symbol <= symbol[last_index];
        case (pushes)
          2'd0: ;
          2'd1: begin
            rank <= rank_next;
            rank_next <= rank_second;
            rank_second <= rank_second + 10'd1;
          end
          default: begin
            rank <= rank_second;
            rank_next <= rank_second + 10'd1;
            rank_second <= rank_second + 10'd2;
          end
        endcase
      end
    end
  end

  // read word, from the last word down
  logic word_clock;

  saca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (~rst & (((state == IDLE) & start)
                        | ((state == RUN) & (step != 3'd0) & (step <= 3'(group)) & (word != 8'd0)))),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (state == IDLE)
      word <= last_word;
    else
      word <= word - 8'd1;
  end

  // carry from the word to the right
  logic carry_clock;

  saca_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (~rst & (((state == IDLE) & start) | typed_valid)),
    .scan_en   (scan_en),
    .gated_clk (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (typed_valid) begin
      carry_symbol <= symbol[1];
      carry_type <= stype[0];
      carry_sentinel <= 1'b0;
    end
    else begin
      carry_symbol <= 8'd0;
      carry_type <= 1'b1;
      carry_sentinel <= 1'b1;
    end
  end

  // text port: reads in steps 1 to the group size, writes three steps after their reads
  logic [63:0] write_register [3];
  logic [7:0]  write_word [3];
  logic [1:0]  typed_slot;
  logic [1:0]  typed_slot_hold;
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic [1:0]  hold_index;
  logic [1:0]  write_index;

  assign read_slot = 2'(step - 3'd1);
  assign write_slot = 2'(step - 3'd4);

  // slot 3 occurs only outside the reads and writes, and is folded onto slot 2 so that no index
  // leaves the three entries
  assign hold_index = (typed_slot_hold == 2'd3) ? 2'd2 : typed_slot_hold;
  assign write_index = (write_slot == 2'd3) ? 2'd2 : write_slot;

  always_ff @(posedge clk) begin
    read_word <= word;
    typed_word <= read_word;
    typed_data <= text_read_data;
    typed_slot <= read_slot;
  end

  for (genvar e = 0; e < 3; e++) begin : g_write
    logic write_clock;

    saca_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (typed_valid & (hold_index == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    logic [63:0] register_value;
    logic [7:0]  word_value;

    always_ff @(posedge write_clock) begin
      register_value <= write_back;
      word_value <= typed_word;
    end

    assign write_register[e] = register_value;
    assign write_word[e] = word_value;
  end

  always_ff @(posedge clk)
    typed_slot_hold <= typed_slot;

  always_comb begin
    text_enable = 1'b0;
    text_write = 1'b0;
    text_address = word;
    text_write_data = write_register[write_index];
    if (state == RUN && step != 3'd0) begin
      if (step <= 3'(group)) begin
        text_enable = 1'b1;
      end
      else if (step >= 3'd4 && step <= 3'(group) + 3'd3) begin
        text_enable = 1'b1;
        text_write = 1'b1;
        text_address = write_word[write_index];
      end
    end
  end

  assign lms_count = rank;

endmodule
