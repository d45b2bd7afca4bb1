module saca_engine_pack
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [POINTER_BITS-1:0] length,
  output logic                    busy,

  // received names, two a cycle from the top down
  output logic [1:0]              sa_read_enable,
  output logic [7:0]              sa_read_address,
  input  logic [31:0]             sa_q [2],

  // typed text
  output logic                    text_write_enable,
  output logic [6:0]              text_write_address,
  output logic [63:0]             text_write_data
);

  logic       issuing;
  logic [8:0] issue_pair;
  logic [1:0] read_pipe;
  logic [7:0] arrival_pair [2];
  logic       arrival;
  logic [7:0] pair;

  // right neighbour of the next pair
  logic       have_next;
  logic [8:0] next_name;
  logic       next_stype;

  // word being assembled
  logic       buffer_started;
  logic [8:0] buffer_name [4];
  logic [3:0] buffer_stype;
  logic [3:0] buffer_lms;
  logic [3:0] buffer_left;
  logic [DISTANCE_BITS-1:0] buffer_distance [4];

  // nearest LMS position to the right
  logic       have_lms;
  logic [8:0] next_lms;
  logic       lms_above;
  logic       have_lms_high;
  logic [8:0] next_lms_high;
  logic       have_lms_low;
  logic [8:0] next_lms_low;
  logic [DISTANCE_BITS-1:0] high_distance;
  logic [DISTANCE_BITS-1:0] low_distance;

  logic [8:0] high_name;
  logic [8:0] low_name;
  logic       high_exists;
  logic       high_stype;
  logic       low_stype;
  logic       high_lms;
  logic       pair_zero_done;

  // issue
  always_ff @(posedge clk) begin
    if (rst)
      issuing <= 1'b0;
    else if (start)
      issuing <= (length != '0);
    else if (issuing && (issue_pair == '0))
      issuing <= 1'b0;
  end

  logic issue_clk;

  saca_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (start || issuing),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start)
      issue_pair <= 9'((length + 1) >> 1) - 1'b1;
    else
      issue_pair <= issue_pair - 1'b1;
  end

  assign sa_read_enable = {2{issuing}};
  assign sa_read_address = issue_pair[7:0];

  always_ff @(posedge clk) begin
    if (rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[0], issuing};
  end

  always_ff @(posedge clk) begin
    arrival_pair[0] <= issue_pair[7:0];
    arrival_pair[1] <= arrival_pair[0];
  end

  assign arrival = read_pipe[1];
  assign pair = arrival_pair[1];
  assign busy = issuing || (read_pipe != '0) || pair_zero_done;

  // the lowest word is written the cycle after its last pair
  always_ff @(posedge clk) begin
    if (rst)
      pair_zero_done <= 1'b0;
    else
      pair_zero_done <= arrival && (pair == '0);
  end

  // types from right to left
  assign high_name = sa_q[1][8:0];
  assign low_name = sa_q[0][8:0];
  assign high_exists = ({pair, 1'b1} < length);

  always_comb begin
    high_stype = 1'b0;
    if (high_exists && have_next)
      high_stype = (high_name < next_name) || ((high_name == next_name) && next_stype);
    low_stype = 1'b0;
    if (high_exists)
      low_stype = (low_name < high_name) || ((low_name == high_name) && high_stype);
    high_lms = high_exists && high_stype && !low_stype;
  end

  // distances to the next LMS position, known once the pair above is typed
  function automatic logic [DISTANCE_BITS-1:0] distance_code(input logic valid,
                                                             input logic [8:0] target,
                                                             input logic [8:0] position);
    logic [8:0] gap;
    gap = target - position;
    if (!valid)
      return DISTANCE_NONE;
    else if (gap > 9'd7)
      return DISTANCE_LONG;
    else
      return gap[DISTANCE_BITS-1:0];
  endfunction

  always_comb begin
    lms_above = have_next && next_stype && !high_stype;
    have_lms_high = lms_above || have_lms;
    next_lms_high = lms_above ? {pair, 1'b0} + 9'd2 : next_lms;
    high_distance = distance_code(have_lms_high, next_lms_high, {pair, 1'b1});
    have_lms_low = high_lms || have_lms_high;
    next_lms_low = high_lms ? {pair, 1'b1} : next_lms_high;
    low_distance = distance_code(have_lms_low, next_lms_low, {pair, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (start)
      have_lms <= 1'b0;
    else if (arrival)
      have_lms <= have_lms_low;
  end

  always_ff @(posedge clk) begin
    if (start)
      have_next <= 1'b0;
    else if (arrival)
      have_next <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start)
      buffer_started <= 1'b0;
    else if (arrival)
      buffer_started <= 1'b1;
  end

  // neighbours and the word being assembled load only on an arrival
  logic arrival_clk;

  saca_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (arrival),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    next_lms <= next_lms_low;
    next_name <= low_name;
    next_stype <= low_stype;
  end

  // word assembly, written once its lowest position knows its left neighbour
  always_ff @(posedge arrival_clk) begin
    if (pair[0]) begin
      buffer_name[0] <= '0;
      buffer_name[1] <= '0;
      buffer_name[2] <= low_name;
      buffer_name[3] <= high_exists ? high_name : '0;
      buffer_stype <= {high_stype, low_stype, 2'b00};
      buffer_lms <= {high_lms, 3'b000};
      buffer_left <= {low_stype, 3'b000};
      buffer_distance[2] <= low_distance;
      buffer_distance[3] <= high_distance;
    end
    else begin
      if (!buffer_started) begin
        buffer_name[2] <= '0;
        buffer_name[3] <= '0;
        buffer_stype[3:2] <= 2'b00;
        buffer_lms[3:2] <= 2'b00;
        buffer_left[3:2] <= 2'b00;
      end
      else begin
        buffer_lms[2] <= buffer_stype[2] && !high_stype;
        buffer_left[2] <= high_stype;
      end
      buffer_name[0] <= low_name;
      buffer_name[1] <= high_exists ? high_name : '0;
      buffer_stype[1:0] <= {high_stype, low_stype};
      buffer_lms[1:0] <= {high_lms, 1'b0};
      buffer_left[1:0] <= {low_stype, 1'b0};
      buffer_distance[0] <= low_distance;
      buffer_distance[1] <= high_distance;
      if (!buffer_started) begin
        buffer_distance[2] <= DISTANCE_NONE;
        buffer_distance[3] <= DISTANCE_NONE;
      end
    end
  end

  always_comb begin
    text_write_enable = 1'b0;
    text_write_address = pair[7:1];
    for (int s = 0; s < 4; s++)
      text_write_data[16*s +: 16] = {1'b0, buffer_distance[s], buffer_left[s], buffer_lms[s],
                                     buffer_stype[s], buffer_name[s]};
    if (arrival && pair[0] && buffer_started) begin
      text_write_enable = 1'b1;
      text_write_address = pair[7:1] + 1'b1;
      text_write_data[TEXT_LMS_BIT] = buffer_stype[0] && !high_stype;
      text_write_data[SLOT_LEFT_BIT] = high_stype;
    end
    else if (pair_zero_done) begin
      text_write_enable = 1'b1;
      text_write_address = '0;
    end
  end

endmodule
