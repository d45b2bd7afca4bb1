module saca_engine_seed
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    packed_text,
  input  logic [POS_BITS-1:0]     text_base,
  input  logic [POINTER_BITS-1:0] length,
  output logic                    busy,

  // text of the level
  output logic                    text_read_enable,
  output logic [6:0]              text_read_address,
  input  logic [63:0]             text_q,
  output logic [1:0]              sa_read_enable,
  output logic [7:0]              sa_read_address,
  input  logic [31:0]             sa_q [2],
  input  logic                    write_valid,

  // seeds to the bucket unit
  output logic                    step_valid,
  output logic [8:0]              step_bucket,
  output logic [POS_BITS-1:0]     step_value
);

  localparam int GROUP_BITS = 8 + 4 + 4*9;

  logic       issuing;
  logic [8:0] issue_group;
  logic [8:0] group_total;
  logic       issue;
  logic [1:0] read_pipe;
  logic [7:0] arrival_group [2];
  logic       arrival;

  logic [3:0] arrival_lms;
  logic [8:0] arrival_name [4];

  logic                    queue_push;
  logic                    queue_pop;
  logic [GROUP_BITS-1:0]   queue_head;
  logic                    queue_empty;
  logic [1:0]              queue_count;
  logic [3:0]              head_lms;
  logic [3:0]              head_taken;
  logic [3:0]              head_left;
  logic [1:0]              head_slot;
  logic [7:0]              head_group;

  // groups of four positions (text slots) or two (text entries in the banks)
  logic start_clk;
  logic issue_clk;

  saca_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  saca_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (start || issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge start_clk)
    group_total <= packed_text ? 9'((length + 3) >> 2) : 9'((length + 1) >> 1);

  always_ff @(posedge issue_clk) begin
    if (start)
      issue_group <= '0;
    else
      issue_group <= issue_group + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      issuing <= 1'b0;
    else if (start)
      issuing <= 1'b1;
    else if (issue_group == group_total)
      issuing <= 1'b0;
  end

  assign issue = issuing && (issue_group != group_total)
                 && ((read_pipe[0] + read_pipe[1] + queue_count) < 3'd3)
                 && (packed_text || !write_valid);

  assign text_read_enable = issue && packed_text;
  assign text_read_address = issue_group[6:0];
  assign sa_read_enable = {2{issue && !packed_text}};
  assign sa_read_address = text_base[8:1] | issue_group[7:0];

  always_ff @(posedge clk) begin
    if (rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[0], issue};
  end

  always_ff @(posedge clk) begin
    arrival_group[0] <= issue_group[7:0];
    arrival_group[1] <= arrival_group[0];
  end

  assign arrival = read_pipe[1];

  // LMS positions of the group inside the string
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      text_fields_t fields;
      logic [POINTER_BITS:0] position;
      if (packed_text)
        position = {1'b0, arrival_group[1], 2'(s)};
      else
        position = {2'b0, arrival_group[1], 1'(s)};
      fields = text_decode(packed_text, text_q, sa_q[s % 2], 2'(s));
      arrival_name[s] = fields.name;
      arrival_lms[s] = fields.lms && (position < {1'b0, length}) && (packed_text || (s < 2));
    end
  end

  assign queue_push = arrival && (arrival_lms != '0);

  saca_engine_queue #(
    .WIDTH (GROUP_BITS),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .push      (queue_push),
    .push_data ({arrival_group[1], arrival_lms, arrival_name[3], arrival_name[2],
                 arrival_name[1], arrival_name[0]}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // one seed a cycle, lowest position of the group first
  assign head_group = queue_head[GROUP_BITS-1 -: 8];
  assign head_lms = queue_head[4*9 +: 4];
  assign head_left = head_lms & ~head_taken;

  always_comb begin
    head_slot = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (head_left[s])
        head_slot = 2'(s);
  end

  assign queue_pop = !queue_empty && ((head_left & ~(4'b0001 << head_slot)) == '0);

  always_ff @(posedge clk) begin
    if (start || queue_pop)
      head_taken <= '0;
    else if (!queue_empty)
      head_taken[head_slot] <= 1'b1;
  end

  assign step_valid = !queue_empty;
  assign step_bucket = queue_head[9*head_slot +: 9];
  assign step_value = packed_text ? {head_group[6:0], head_slot} : {head_group, head_slot[0]};

  assign busy = issuing || (read_pipe != '0) || !queue_empty;

endmodule
