module saca_lane_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [63:0] load_data,
  input  logic [7:0]  load_keep,
  input  logic        load_last,

  // block start and end
  output logic        started,
  output logic        done,
  output logic [10:0] length,
  output logic        truncated,
  output logic [7:0]  lowest,
  output logic [7:0]  highest,

  // counting step
  output logic        count_valid,
  output logic [7:0]  count_symbol,

  // text write
  output logic        text_write,
  output logic [7:0]  text_address,
  output logic [63:0] text_data
);

  // beat queue, two deep
  logic [63:0] beat_data [2];
  logic [3:0]  beat_count [2];
  logic        beat_last [2];
  logic [1:0]  beats;
  logic        head;
  logic        tail;
  logic        accept;
  logic [3:0]  keep_count;

  always_comb begin
    keep_count = 4'd8;
    if (load_last) begin
      for (int k = 7; k >= 0; k--)
        if (!load_keep[k])
          keep_count = 4'(k);
    end
  end

  assign accept = load_valid & load_ready;

  for (genvar e = 0; e < 2; e++) begin : g_beat
    logic beat_clock;

    saca_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (accept & (tail == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    logic [63:0] data;
    logic [3:0]  count;
    logic        last;

    always_ff @(posedge beat_clock) begin
      data <= load_data;
      count <= keep_count;
      last <= load_last;
    end

    assign beat_data[e] = data;
    assign beat_count[e] = count;
    assign beat_last[e] = last;
  end

  // one symbol a cycle, and once 1,024 are in, one dropped beat a cycle
  logic       full;
  logic       head_valid;
  logic [3:0] head_count;
  logic [2:0] symbol_index;
  logic       symbol_valid;
  logic [7:0] symbol;
  logic       pop;
  logic       block_end;

  assign full = length == 11'd1024;
  assign head_valid = beats != 2'd0;
  assign head_count = beat_count[head];
  assign symbol_valid = head_valid & ~full & ({1'b0, symbol_index} < head_count);
  assign symbol = beat_data[head][8 * symbol_index +: 8];
  assign pop = head_valid & (~symbol_valid | ({1'b0, symbol_index} + 4'd1 >= head_count));
  assign block_end = pop & beat_last[head];

  logic [1:0] beats_next;
  logic       in_block;
  logic       in_block_next;
  logic       block_active;

  assign beats_next = beats + 2'(accept) - 2'(pop);
  assign in_block_next = accept ? ~load_last : in_block;
  assign started = accept & ~in_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
      symbol_index <= 3'd0;
      in_block <= 1'b0;
      block_active <= 1'b0;
      load_ready <= 1'b0;
    end
    else begin
      beats <= beats_next;
      in_block <= in_block_next;
      if (accept)
        tail <= ~tail;
      if (pop) begin
        head <= ~head;
        symbol_index <= 3'd0;
      end
      else if (symbol_valid) begin
        symbol_index <= symbol_index + 3'd1;
      end
      if (started)
        block_active <= 1'b1;
      else if (block_end)
        block_active <= 1'b0;
      load_ready <= (beats_next != 2'd2)
                    & (in_block_next | (enable & ~accept & ~block_active & (beats == 2'd0)));
    end
  end

  // length, range of symbols, truncation
  always_ff @(posedge clk) begin
    if (rst) begin
      truncated <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= block_end;
      if (started)
        truncated <= 1'b0;
      else if (head_valid && full && {1'b0, symbol_index} < head_count)
        truncated <= 1'b1;
    end
  end

  logic length_clock;

  saca_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (rst | started | symbol_valid),
    .scan_en   (scan_en),
    .gated_clk (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (rst || started)
      length <= 11'd0;
    else
      length <= length + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (started) begin
      lowest <= 8'hFF;
      highest <= 8'h00;
    end
    else if (symbol_valid) begin
      if (symbol < lowest)
        lowest <= symbol;
      if (symbol > highest)
        highest <= symbol;
    end
  end

  assign count_valid = symbol_valid;
  assign count_symbol = symbol;

  // text words: T[4w-1] and the four symbols of word w
  logic [10:0] length_next;
  logic        word_complete;
  logic        word_partial;
  logic [7:0]  word_buffer [5];

  assign length_next = length + 11'(symbol_valid);
  assign word_complete = symbol_valid & (length[1:0] == 2'd3);
  assign word_partial = block_end & (length_next[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      word_buffer[{1'b0, length[1:0]} + 3'd1] <= symbol;
      if (length[1:0] == 2'd3)
        word_buffer[0] <= symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      text_write <= 1'b0;
    else
      text_write <= word_complete | word_partial;
  end

  logic word_clock;

  saca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_complete | word_partial),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    text_address <= length[9:2];
    text_data <= '0;
    for (int t = 0; t < 5; t++) begin
      if (symbol_valid && 3'(t) == {1'b0, length[1:0]} + 3'd1)
        text_data[8 * t +: 8] <= symbol;
      else
        text_data[8 * t +: 8] <= word_buffer[t];
    end
  end

endmodule
