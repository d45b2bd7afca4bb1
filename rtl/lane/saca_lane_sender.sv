module saca_lane_sender
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  lms_count,
  output logic        done,

  // named LMS entries in sorted order
  input  logic        stream_valid,
  input  logic [31:0] stream_entry,
  output logic        stream_ready,

  output logic        reduce_valid,
  input  logic        reduce_ready,
  output logic [17:0] reduce_data,
  output logic        reduce_last
);

  // two-entry output queue, its head on the port
  logic [18:0] held_pair;
  logic        held_valid;
  logic [9:0]  sent;
  logic        push;
  logic        pop;
  logic        pushed_last;
  logic [18:0] pushed_pair;
  logic [8:0]  index;

  assign stream_ready = ~held_valid;
  assign push = stream_valid & stream_ready;
  assign pop = reduce_valid & reduce_ready;
  assign index = 9'(lms_count - 10'd1 - {1'b0, stream_entry[SLOT_RANK_LSB +: 9]});
  assign pushed_last = sent + 10'd1 == lms_count;
  assign pushed_pair = {pushed_last, index, stream_entry[SLOT_NAME_LSB +: 9]};

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
      reduce_last <= 1'b0;
      held_valid <= 1'b0;
      sent <= 10'd0;
      done <= 1'b0;
    end
    else begin
      done <= pop & reduce_last;
      if (start)
        sent <= 10'd0;
      else if (push)
        sent <= sent + 10'd1;
      if (pop || !reduce_valid) begin
        if (held_valid) begin
          reduce_valid <= 1'b1;
          reduce_last <= held_pair[18];
          held_valid <= push;
          held_pair <= pushed_pair;
        end
        else begin
          reduce_valid <= push;
          reduce_last <= push & pushed_last;
        end
      end
      else if (push) begin
        held_valid <= 1'b1;
        held_pair <= pushed_pair;
      end
    end
  end

  // output data, clocked when the head moves
  logic output_clock;

  saca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (~rst & (pop | ~reduce_valid)),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (held_valid)
      reduce_data <= held_pair[17:0];
    else
      reduce_data <= pushed_pair[17:0];
  end

endmodule
