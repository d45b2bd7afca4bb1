module saca_lane_write_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [7:0]  push_word,
  input  logic [31:0] push_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_word,
  output logic [31:0] head_data,
  output logic [2:0]  count,

  // newest queued value for one word
  input  logic [7:0]  search_word,
  output logic        search_hit,
  output logic [31:0] search_data
);

  logic [7:0]  word [4];
  logic [31:0] data [4];
  logic [1:0]  read_index;
  logic [1:0]  write_index;

  assign head_valid = count != 3'd0;
  assign head_word = word[read_index];
  assign head_data = data[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      word[write_index] <= push_word;
      data[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      count <= 3'd0;
    end
    else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // entries are visited oldest first, so a later hit overrides an earlier one
  always_comb begin
    logic [1:0] index;
    search_hit = 1'b0;
    search_data = data[read_index];
    for (int k = 0; k < 4; k++) begin
      index = read_index + 2'(k);
      if (3'(k) < count && word[index] == search_word) begin
        search_hit = 1'b1;
        search_data = data[index];
      end
    end
  end

endmodule
