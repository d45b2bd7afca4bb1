module saca_lane_prefix (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // 0: counts in the bucket file to ends, 1: heads from the ends, 2: tails from the ends
  input  logic        start,
  input  logic [1:0]  operation,
  input  logic [7:0]  lowest,
  input  logic [7:0]  highest,
  output logic        done,

  // pair select through the bucket-loop symbol register
  output logic        select_valid,
  output logic [7:0]  select_symbol,
  input  logic [10:0] even_pointer,
  input  logic [10:0] odd_pointer,

  // bucket file reload
  output logic        reload_valid,
  output logic [6:0]  reload_pair,
  output logic [10:0] reload_even,
  output logic [10:0] reload_odd,

  // bucket ends, two a word in words 0 to 127
  output logic        counts_enable,
  output logic        counts_write,
  output logic [7:0]  counts_address,
  output logic [31:0] counts_write_data,
  input  logic [31:0] counts_read_data
);

  localparam logic [1:0] FROM_COUNTS = 2'd0;
  localparam logic [1:0] HEADS = 2'd1;

  logic       active;
  logic [1:0] kind;
  logic [6:0] pair;
  logic [6:0] last_pair;
  logic       issue;
  logic [2:0] pipe_valid;
  logic [6:0] pipe_pair [3];
  logic [10:0] sum;
  logic [10:0] count_even;
  logic [10:0] count_odd;
  logic [21:0] ends;

  assign issue = active;

  // pair selection (counts) or ends read
  assign select_valid = issue & (kind == FROM_COUNTS);
  assign select_symbol = {pair, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pipe_valid <= 3'b000;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        pair <= lowest[7:1];
      end
      else if (active) begin
        if (pair == last_pair)
          active <= 1'b0;
        pair <= pair + 7'd1;
      end
      pipe_valid <= {pipe_valid[1:0], issue};
      if (pipe_valid[2] && !pipe_valid[1] && !active)
        done <= 1'b1;
    end
  end

  // operation and last pair, taken at the start
  logic command_clock;

  saca_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (~rst & start),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    kind <= operation;
    last_pair <= highest[7:1];
  end

  always_ff @(posedge clk) begin
    pipe_pair[0] <= pair;
    pipe_pair[1] <= pipe_pair[0];
    pipe_pair[2] <= pipe_pair[1];
  end

  // counts come out of the bucket file, ends out of the counts memory, one cycle after selection
  logic count_clock;

  saca_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (kind == FROM_COUNTS),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_even <= even_pointer;
    count_odd <= odd_pointer;
  end

  always_ff @(posedge clk)
    ends <= counts_read_data[21:0];

  // running sum of the counts below the pair, and the ends of the pair before
  logic [10:0] end_even;
  logic [10:0] end_odd;

  assign end_even = sum + count_even;
  assign end_odd = sum + count_even + count_odd;

  logic sum_clock;

  saca_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (start | pipe_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (start)
      sum <= 11'd0;
    else if (kind == FROM_COUNTS)
      sum <= end_odd;
    else
      sum <= ends[21:11];
  end

  always_comb begin
    reload_valid = pipe_valid[1];
    reload_pair = pipe_pair[1];
    if (kind == FROM_COUNTS) begin
      reload_even = end_even;
      reload_odd = end_odd;
    end
    else if (kind == HEADS) begin
      reload_even = sum;
      reload_odd = ends[10:0];
    end
    else begin
      reload_even = ends[10:0];
      reload_odd = ends[21:11];
    end
  end

  // counts memory: ends written as they are made, read one pair ahead otherwise
  always_comb begin
    counts_enable = 1'b0;
    counts_write = 1'b0;
    counts_address = {1'b0, pair};
    counts_write_data = {10'd0, end_odd, end_even};
    if (kind == FROM_COUNTS) begin
      counts_enable = pipe_valid[1];
      counts_write = pipe_valid[1];
      counts_address = {1'b0, pipe_pair[1]};
    end
    else begin
      counts_enable = issue;
    end
  end

endmodule
