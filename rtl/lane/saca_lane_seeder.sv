module saca_lane_seeder (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [9:0]  lms_count,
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

  // seed placement
  output logic        place_valid,
  output logic [9:0]  place_position
);

  logic       active;
  logic       accept;
  logic [9:0] received;

  // the port goes to a register first
  logic       rank_valid;
  logic [8:0] rank;
  logic       rank_last;

  assign accept = order_valid & order_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      order_ready <= 1'b0;
      rank_valid <= 1'b0;
    end
    else begin
      rank_valid <= accept;
      if (start) begin
        active <= 1'b1;
        order_ready <= 1'b1;
      end
      else if (accept && order_last) begin
        order_ready <= 1'b0;
      end
      else if (rank_valid && rank_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rank <= order_data;
      rank_last <= order_last;
    end
  end

  // ranks out of range or a count other than m are errors, and such ranks place nothing
  logic in_range;

  assign in_range = ({1'b0, rank} < lms_count) & (received < lms_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      received <= 10'd0;
      error <= 1'b0;
    end
    else if (start) begin
      received <= 10'd0;
    end
    else if (rank_valid) begin
      received <= received + 10'd1;
      if (!in_range)
        error <= 1'b1;
      if (rank_last && received + 10'd1 != lms_count)
        error <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      reverse_valid <= 1'b0;
      third_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end
    else begin
      reverse_valid <= rank_valid & in_range;
      third_valid <= reverse_valid;
      stage1_valid <= third_valid;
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
  end

  assign counts_enable = stage1_valid;
  assign counts_address = stage1_address;

  // map word registered, then the position goes to the placement pipeline
  logic        stage2_valid;
  logic [1:0]  stage2_field;
  logic        stage3_valid;
  logic [1:0]  stage3_field;
  logic [31:0] map_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_field <= stage1_field;
    stage3_field <= stage2_field;
    map_word <= counts_read_data;
  end

  assign place_valid = stage3_valid;
  always_comb begin
    case (stage3_field)
      2'd0: place_position = map_word[9:0];
      2'd1: place_position = map_word[19:10];
      2'd2: place_position = map_word[29:20];
      default: place_position = map_word[31:22];
    endcase
  end

  assign done = ~active & ~start & ~rank_valid & ~reverse_valid & ~third_valid & ~stage1_valid & ~stage2_valid
                & ~stage3_valid;

endmodule
