module saca_egress
  import saca_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             port_enable,

  // egress port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic             out_last,

  // order queue entries from the dispatch
  input  logic             order_push,
  input  logic [1:0]       order_lane,

  // west merge of lanes 0 and 1
  output logic             west_start,
  output logic             west_lane,
  input  logic             west_valid,
  output logic             west_ready,
  input  logic [63:0]      west_data,
  input  logic             west_last,

  // lanes 2 and 3
  input  logic [1:0]       drain_valid,
  output logic [1:0]       drain_ready,
  input  logic [63:0]      drain_data_2,
  input  logic [63:0]      drain_data_3,
  input  logic [1:0]       drain_last,

  // events
  output logic             block_out,
  output logic             inside_block,
  output logic [LANES-1:0] lane_busy
);

  logic        pending;
  logic [1:0]  head_lane;
  logic        start;
  logic        retire;
  logic        active;
  logic        active_next;
  logic [1:0]  source;
  logic        source_valid;
  logic        source_ready;
  logic [63:0] source_data;
  logic        source_last;
  logic        last_taken;
  logic        head_valid;
  logic        head_taken;

  saca_order_queue u_order_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (order_push),
    .push_lane (order_lane),
    .pending   (pending),
    .head_lane (head_lane),
    .start     (start),
    .retire    (retire),
    .lane_busy (lane_busy)
  );

  // block sequence
  assign start = !active && pending;

  always_comb begin
    case (source)
      2'd2: begin
        source_valid = drain_valid[0];
        source_data = drain_data_2;
        source_last = drain_last[0];
      end
      2'd3: begin
        source_valid = drain_valid[1];
        source_data = drain_data_3;
        source_last = drain_last[1];
      end
      default: begin
        source_valid = west_valid;
        source_data = west_data;
        source_last = west_last;
      end
    endcase
  end

  assign last_taken = source_valid && source_ready && source_last;
  assign active_next = start || (active && !last_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      source <= 2'd0;
      west_start <= 1'b0;
    end else begin
      active <= active_next;
      if (start)
        source <= head_lane;
      west_start <= start && !head_lane[1];
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      west_lane <= head_lane[0];
  end

  assign west_ready = source_ready && !source[1];
  assign drain_ready[0] = source_ready && source == 2'd2;
  assign drain_ready[1] = source_ready && source == 2'd3;

  // output buffer
  saca_skid_buffer #(
    .WIDTH (65),
    .FLAGS ({1'b1, 64'd0})
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .allow     (active_next),
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_data   ({source_last, source_data}),
    .out_valid (head_valid),
    .out_ready (out_ready),
    .out_data  ({out_last, out_data})
  );

  assign out_valid = head_valid && port_enable;
  assign head_taken = head_valid && out_ready;
  assign retire = head_taken && out_last;

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      block_out <= 1'b0;
      inside_block <= 1'b0;
    end else begin
      block_out <= retire;
      if (head_taken)
        inside_block <= !out_last;
    end
  end

endmodule
