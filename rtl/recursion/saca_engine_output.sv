module saca_engine_output
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [POINTER_BITS-1:0] length,
  output logic                    busy,

  // suffix array of level 0, from the smallest suffix up
  output logic [1:0]              sa_read_enable,
  output logic [7:0]              sa_read_address,
  input  logic [31:0]             sa_q [2],

  // sorted order
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [POS_BITS-1:0]     out_index,
  output logic                    out_last
);

  localparam int DEPTH = 4;

  logic                    issuing;
  logic [POINTER_BITS-1:0] issue_slot;
  logic                    issue;
  logic [1:0]              read_pipe;
  logic [1:0]              read_last;
  logic                    read_bank [2];
  logic                    queue_pop;
  logic [POS_BITS:0]       queue_head;
  logic                    queue_empty;
  logic [$clog2(DEPTH):0]  queue_count;

  always_ff @(posedge clk) begin
    if (rst)
      issuing <= 1'b0;
    else if (start)
      issuing <= (length != '0);
    else if (issue && (issue_slot == length - 1'b1))
      issuing <= 1'b0;
  end

  logic issue_clk;

  saca_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (start || issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start)
      issue_slot <= '0;
    else
      issue_slot <= issue_slot + 1'b1;
  end

  assign issue = issuing && ((read_pipe[0] + read_pipe[1] + queue_count) < DEPTH);
  assign sa_read_enable = {issue && issue_slot[0], issue && !issue_slot[0]};
  assign sa_read_address = issue_slot[8:1];

  always_ff @(posedge clk) begin
    if (rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[0], issue};
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[0], issue_slot == length - 1'b1};
    read_bank[0] <= issue_slot[0];
    read_bank[1] <= read_bank[0];
  end

  saca_engine_queue #(
    .WIDTH (POS_BITS + 1),
    .DEPTH (DEPTH),
    .GATED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .push      (read_pipe[1]),
    .push_data ({read_last[1], sa_q[read_bank[1]][POS_BITS-1:0]}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign out_valid = !queue_empty;
  assign out_index = queue_head[POS_BITS-1:0];
  assign out_last = queue_head[POS_BITS];
  assign queue_pop = out_valid && out_ready;
  assign busy = issuing || (read_pipe != '0) || !queue_empty;

endmodule
