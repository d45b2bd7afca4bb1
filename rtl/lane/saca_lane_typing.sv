module saca_lane_typing
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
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
  output logic [8:0]  seed_rank,

  // map from reverse LMS index to position, in the counts memory
  output logic        counts_enable,
  output logic        counts_write,
  output logic [7:0]  counts_address,
  output logic [31:0] counts_write_data,
  input  logic [31:0] counts_read_data
);

  // words are read twice ahead of their write backs: read w, read w-1, write w, write w-1
  typedef enum logic [2:0] {
    IDLE,
    READ_FIRST,
    READ_SECOND,
    WRITE_FIRST,
    WRITE_SECOND,
    FINISH
  } state_t;

  state_t      state;
  logic [7:0]  word;
  logic [7:0]  last_word;
  logic        second_valid;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        read_pending;
  logic        read_slot;
  logic        stall;

  // carry from the word to the right: T[4w+4] and its type
  logic [7:0]  carry_symbol;
  logic        carry_type;
  logic        carry_sentinel;
  logic [7:0]  last_symbol;
  logic [9:0]  rank;

  // types of one word by a prefix over (generate, propagate) from the right
  logic [63:0] current;
  logic [7:0]  symbol [5];
  logic [3:0]  lane_valid;
  logic [3:0]  generate_s;
  logic [3:0]  propagate;
  logic [3:0]  stype;
  logic [3:0]  lms;
  logic        left_type;

  assign current = (state == WRITE_FIRST) ? first_data : second_data;

  always_comb begin
    logic [7:0] next_symbol;
    logic       next_sentinel;
    for (int t = 0; t < 5; t++)
      symbol[t] = current[8 * t +: 8];
    for (int k = 0; k < 4; k++) begin
      lane_valid[k] = {1'b0, word, 2'(k)} < length;
      next_symbol = (k == 3) ? carry_symbol : symbol[k + 2];
      next_sentinel = (k == 3) ? carry_sentinel : ({1'b0, word, 2'(k)} + 11'd1 == length);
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
    lms[0] = stype[0] & ~left_type & (word != 8'd0);
    for (int k = 1; k < 4; k++)
      lms[k] = stype[k] & ~stype[k - 1];
    lms = lms & lane_valid;
  end

  // reverse ranks, right to left inside the word
  logic [2:0]  last_index;
  logic [9:0]  rank_of [4];

  assign last_index = (length[1:0] == 2'd0) ? 3'd4 : {1'b0, length[1:0]};
  logic [9:0]  rank_after;
  logic [63:0] write_back;

  always_comb begin
    logic [9:0] next_rank;
    next_rank = rank;
    for (int k = 3; k >= 0; k--) begin
      rank_of[k] = next_rank;
      if (lms[k])
        next_rank = next_rank + 10'd1;
    end
    rank_after = next_rank;
    write_back = current;
    if (word == 8'd0)
      write_back[7:0] = (word == last_word) ? symbol[last_index] : last_symbol;
    write_back[TEXT_TYPE_LSB +: 4] = stype & lane_valid;
    write_back[TEXT_FIELD0_LSB +: 10] = lms[0] ? rank_of[0] : rank_of[1];
    write_back[TEXT_FIELD1_LSB +: 10] = lms[2] ? rank_of[2] : rank_of[3];
  end

  // seed and map queue, four deep
  logic [9:0] queue_position [4];
  logic [7:0] queue_symbol [4];
  logic [9:0] queue_rank [4];
  logic [2:0] queue_count;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] pushes;
  logic       queue_pop;
  logic       writing;

  assign writing = (state == WRITE_FIRST) || (state == WRITE_SECOND && second_valid);

  always_comb begin
    pushes = '0;
    if (writing)
      for (int k = 0; k < 4; k++)
        pushes = pushes + 3'(lms[k]);
  end

  assign stall = writing && (queue_count + pushes > 3'd4);

  always_ff @(posedge clk) begin
    logic [1:0] index;
    index = queue_write;
    if (writing && !stall) begin
      for (int k = 3; k >= 0; k--) begin
        if (lms[k]) begin
          queue_position[index] <= {word, 2'(k)};
          queue_symbol[index] <= symbol[k + 1];
          queue_rank[index] <= rank_of[k];
          index = index + 2'd1;
        end
      end
    end
  end

  // the map writer takes one entry when the seed leaves
  logic        map_busy;
  logic        map_ready;

  assign queue_pop = (queue_count != 3'd0) & map_ready;
  assign seed_valid = queue_pop;
  assign seed_symbol = queue_symbol[queue_read];
  assign seed_position = queue_position[queue_read];
  assign seed_rank = queue_rank[queue_read][8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end
    else begin
      queue_count <= queue_count + ((writing && !stall) ? pushes : 3'd0) - 3'(queue_pop);
      if (writing && !stall)
        queue_write <= queue_write + 2'(pushes);
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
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
  logic [31:0] read_low;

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
              map_position <= seed_position;
              map_low_word <= map_index;
              counts_enable <= 1'b1;
              counts_address <= {1'b0, map_index};
              map_phase <= 2'd1;
              map_index <= map_index + 7'd1;
            end
          end
          2'd1: map_phase <= 2'd2;
          2'd2: map_phase <= 2'd3;
          default: begin
            counts_enable <= 1'b1;
            counts_write <= 1'b1;
            counts_address <= {1'b0, map_low_word};
            counts_write_data <= {map_position, read_low[21:0]};
            map_phase <= 2'd0;
          end
        endcase
      end
      else begin
        if (queue_pop) begin
          map_word[10 * map_fill +: 10] <= seed_position;
          map_pending <= 1'b1;
          if (map_fill == 2'd2) begin
            map_fill <= 2'd0;
            map_pending <= 1'b0;
            counts_enable <= 1'b1;
            counts_write <= 1'b1;
            counts_address <= {1'b1, map_index};
            counts_write_data <= {2'b00, seed_position, map_word[19:0]};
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
          counts_address <= {1'b1, map_index};
          counts_write_data <= {2'b00, map_word};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_phase == 2'd2)
      read_low <= counts_read_data;
  end

  // word sequencing
  assign last_word = 8'(({1'b0, length} - 12'd1) >> 2);
  assign map_flush = state == FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            word <= last_word;
            carry_sentinel <= 1'b1;
            carry_type <= 1'b1;
            carry_symbol <= 8'd0;
            rank <= 10'd0;
            state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          state <= READ_SECOND;
        end
        READ_SECOND: begin
          second_valid <= word != 8'd0;
          state <= WRITE_FIRST;
        end
        WRITE_FIRST, WRITE_SECOND: begin
          if (!stall) begin
            if (state == WRITE_FIRST || second_valid) begin
              carry_symbol <= symbol[1];
              carry_type <= stype[0];
              carry_sentinel <= 1'b0;
              rank <= rank_after;
              if (word == last_word && state == WRITE_FIRST)
                last_symbol <= symbol[last_index];
            end
            if (state == WRITE_FIRST) begin
              state <= WRITE_SECOND;
              if (word != 8'd0)
                word <= word - 8'd1;
            end
            else if (word == 8'd0 || !second_valid) begin
              state <= FINISH;
            end
            else begin
              word <= word - 8'd1;
              state <= READ_FIRST;
            end
          end
        end
        default: begin
          if (queue_count == 3'd0 && !map_busy && !map_pending) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // text port
  always_comb begin
    text_enable = 1'b0;
    text_write = 1'b0;
    text_address = word;
    text_write_data = write_back;
    case (state)
      READ_FIRST: text_enable = 1'b1;
      READ_SECOND: begin
        text_enable = word != 8'd0;
        text_address = word - 8'd1;
      end
      WRITE_FIRST, WRITE_SECOND: begin
        text_enable = ~stall & ((state == WRITE_FIRST) | second_valid);
        text_write = text_enable;
      end
      default: ;
    endcase
  end

  // read data arrive the cycle after each read
  always_ff @(posedge clk) begin
    read_pending <= (state == READ_FIRST) || (state == READ_SECOND);
    read_slot <= state == READ_SECOND;
    if (read_pending) begin
      if (read_slot)
        second_data <= text_read_data;
      else
        first_data <= text_read_data;
    end
  end

  assign lms_count = rank;

endmodule
