module saca_engine_table
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  table_cmd_t              command,
  input  logic                    background,
  input  logic                    upper_half,
  input  logic                    level_zero,
  input  logic [POS_BITS-1:0]     text_base,
  input  logic [6:0]              table_base,
  input  logic                    table_stored,
  input  logic [POINTER_BITS-1:0] bucket_count,
  input  logic [POINTER_BITS-1:0] length,
  output logic                    busy,

  // bucket starts in the counts memory
  output logic                    counts_enable,
  output logic                    counts_write,
  output logic [6:0]              counts_address,
  output logic [63:0]             counts_write_data,
  input  logic [63:0]             counts_q,

  // bucket starts in the text entries of a deeper level
  output logic [1:0]              sa_read_enable,
  output logic [7:0]              sa_read_address,
  input  logic [31:0]             sa_q [2],

  // bucket pointers
  output logic                    rf_read_enable,
  output logic [6:0]              rf_read_address,
  input  logic [63:0]             rf_q,
  output logic                    rf_write_enable,
  output logic [6:0]              rf_write_address,
  output logic [63:0]             rf_write_data,

  // the counts port and the pointer file's write port taken by a scan this cycle
  input  logic                    counts_taken,
  input  logic                    rf_write_taken
);

  table_cmd_t command_held;
  logic       pair_source;
  logic       shifted;
  logic [7:0] word_total;
  logic [8:0] arrival_total;
  logic [8:0] issue_index;
  logic [8:0] arrival_index;
  logic [7:0] word_index;
  logic [1:0] read_pipe;
  logic       issue;
  logic       arrival;

  // prefix sums
  logic                    sum_valid;
  logic [7:0]              sum_word;
  logic [POINTER_BITS-1:0] sum_partial [4];
  logic [POINTER_BITS-1:0] sum_last;
  logic [POINTER_BITS-1:0] accumulator;
  logic [POINTER_BITS-1:0] bucket_size [4];

  // the last three starts read, newest last, and the window of seven that
  // they and the arriving starts make; no slot reaches further back
  logic [POINTER_BITS-1:0] history [3];
  logic [POINTER_BITS-1:0] window [7];
  logic [8:0]              arrival_for_word;

  // In the background of a scan, one word is read at a time and waits in a
  // register until the scan leaves the pointer file's write port free.
  logic                    background_held;
  logic                    upper_half_held;
  logic                    pending_valid;
  logic [6:0]              pending_address;
  logic [63:0]             pending_data;
  logic                    pending_clk;
  logic [63:0]             word_data;
  logic                    word_due;
  logic [POINTER_BITS-1:0] slot_value [4];
  logic [POINTER_BITS:0]   slot_index [4];

  logic start_clk;

  saca_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  // read source and offset, fixed for a command
  always_ff @(posedge start_clk) begin
    pair_source <= !level_zero && !table_stored && (command != TABLE_PREFIX);
    shifted <= (command == TABLE_TAILS);
    background_held <= background;
    upper_half_held <= upper_half;
  end

  // words to write and arrivals to read
  always_ff @(posedge start_clk) begin
    command_held <= command;
    if (command == TABLE_CLEAR)
      word_total <= 8'd128;
    else
      word_total <= 8'((bucket_count + 3) >> 2);
  end

  always_comb begin
    if (word_total == '0)
      arrival_total = '0;
    else if (command_held == TABLE_PREFIX)
      arrival_total = {1'b0, word_total};
    else if (pair_source)
      arrival_total = {word_total, 1'b0} + shifted;
    else
      arrival_total = {1'b0, word_total} + shifted;
  end

  assign issue = busy && (command_held != TABLE_CLEAR) && (issue_index < arrival_total)
                 && (!background_held || ((read_pipe == '0) && (!pending_valid || !rf_write_taken)
                                          && !counts_taken));
  assign arrival = read_pipe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      read_pipe <= '0;
    end
    else begin
      read_pipe <= {read_pipe[0], issue};
      if (start)
        busy <= 1'b1;
      else if ((word_index == word_total) && !pending_valid)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      issue_index <= '0;
    else if (issue)
      issue_index <= issue_index + 1'b1;
  end

  logic arrival_index_clk;

  saca_clock_gate u_arrival_index_gate (
    .clk       (clk),
    .enable    (start || arrival),
    .scan_en   (scan_en),
    .gated_clk (arrival_index_clk)
  );

  always_ff @(posedge arrival_index_clk) begin
    if (start)
      arrival_index <= '0;
    else
      arrival_index <= arrival_index + 1'b1;
  end

  // reads
  assign rf_read_enable = issue && (command_held == TABLE_PREFIX);
  assign rf_read_address = issue_index[6:0];
  assign sa_read_enable = {2{issue && pair_source}};
  assign sa_read_address = text_base[8:1] | issue_index[7:0];

  // prefix sums of the counts, two stages
  always_comb begin
    for (int s = 0; s < 4; s++)
      bucket_size[s] = rf_q[16*s +: POINTER_BITS];
  end

  always_ff @(posedge clk) begin
    sum_word <= arrival_index[7:0];
    sum_partial[0] <= '0;
    sum_partial[1] <= bucket_size[0];
    sum_partial[2] <= bucket_size[0] + bucket_size[1];
    sum_partial[3] <= bucket_size[0] + bucket_size[1] + bucket_size[2];
    sum_last <= bucket_size[3];
  end

  logic accumulator_clk;

  saca_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (start || sum_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (start)
      accumulator <= '0;
    else
      accumulator <= accumulator + sum_partial[3] + sum_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= arrival && (command_held == TABLE_PREFIX);
  end

  assign counts_enable = sum_valid || (issue && !pair_source && (command_held != TABLE_PREFIX));
  assign counts_write = sum_valid;
  assign counts_address = sum_valid ? sum_word[6:0] : table_base + issue_index[6:0];

  always_comb begin
    for (int s = 0; s < 4; s++)
      counts_write_data[16*s +: 16] = {{(16-POINTER_BITS){1'b0}}, accumulator + sum_partial[s]};
  end

  // history and the word it completes
  always_comb begin
    window[0] = history[0];
    window[1] = history[1];
    if (pair_source) begin
      window[2] = history[0];
      window[3] = history[1];
      window[4] = history[2];
      window[5] = {1'b0, sa_q[0][TEXT_START_LSB +: 9]};
      window[6] = {1'b0, sa_q[1][TEXT_START_LSB +: 9]};
    end
    else begin
      window[2] = history[2];
      for (int h = 0; h < 4; h++)
        window[h+3] = counts_q[16*h +: POINTER_BITS];
    end
  end

  logic history_clk;

  saca_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (arrival),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= window[4];
    history[1] <= window[5];
    history[2] <= window[6];
  end

  always_comb begin
    if (pair_source)
      arrival_for_word = {word_index, 1'b1} + shifted;
    else
      arrival_for_word = {1'b0, word_index} + shifted;
  end

  assign word_due = arrival && (command_held != TABLE_PREFIX) && (arrival_index == arrival_for_word);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_index[s] = {word_index, 2'(s)} + shifted;
      if (!shifted)
        slot_value[s] = window[s+3];
      else if (pair_source)
        slot_value[s] = window[s+2];
      else
        slot_value[s] = window[s];
      if (slot_index[s] >= {1'b0, bucket_count})
        slot_value[s] = length;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      word_data[16*s +: 16] = (command_held == TABLE_CLEAR) ? 16'd0
                              : {{(16-POINTER_BITS){1'b0}}, slot_value[s]};
  end

  always_comb begin
    if (background_held) begin
      rf_write_enable = pending_valid && !rf_write_taken;
      rf_write_address = pending_address;
      rf_write_data = pending_data;
    end
    else begin
      rf_write_enable = busy && ((command_held == TABLE_CLEAR) || word_due);
      rf_write_address = {upper_half_held, word_index[5:0]} | word_index[6:0];
      rf_write_data = word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      pending_valid <= 1'b0;
    else if (background_held && word_due)
      pending_valid <= 1'b1;
    else if (rf_write_enable)
      pending_valid <= 1'b0;
  end

  saca_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (word_due),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= {upper_half_held, word_index[5:0]} | word_index[6:0];
    pending_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (start)
      word_index <= '0;
    else if ((busy && ((command_held == TABLE_CLEAR) || word_due)) || (sum_valid && busy))
      word_index <= word_index + 1'b1;
  end

endmodule
