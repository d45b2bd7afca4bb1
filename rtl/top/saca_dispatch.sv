module saca_dispatch
  import saca_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             port_enable,

  // ingest port
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic [7:0]       in_keep,
  input  logic             in_last,

  input  logic [LANES-1:0] lane_enable,

  // dispatch bus, lanes 0 and 1 directly and lanes 2 and 3 through the channel stage
  output logic [63:0]      load_data,
  output logic [7:0]       load_keep,
  output logic             load_last,
  output logic [1:0]       near_valid,
  input  logic [1:0]       near_ready,
  output logic             far_valid,
  output logic             far_lane,
  input  logic             far_ready,
  input  logic [1:0]       far_load_ready,
  input  logic [1:0]       far_delivered,

  // order queue
  output logic             order_push,
  output logic [1:0]       order_lane,
  input  logic             block_retired,

  // counter events
  output logic [3:0]       symbols_taken,
  output logic             block_taken,
  output logic             truncated_taken,
  output logic             empty_taken,
  output logic             inside_block,
  output logic             beat_taken
);

  localparam int BEAT_WIDTH = 2 + 1 + 8 + 64;
  localparam int HELD_LIMIT = 2 * LANES;

  logic                  beat_ready;
  logic                  accept;
  logic                  first_beat;
  logic                  in_block;
  logic [1:0]            block_lane;
  logic [1:0]            choice;
  logic [1:0]            choice_next;
  logic [1:0]            beat_lane;
  logic [LANES-1:0]      lane_open;
  logic [LANES-1:0]      assign_mask;
  logic [LANES-1:0]      close_mask;
  logic [LANES-1:0]      ready_view;
  logic [LANES-1:0]      eligible_base;
  logic [LANES-1:0]      eligible_idle;
  logic [LANES-1:0]      eligible_given;
  logic [LANES-1:0]      eligible;
  logic [1:0]            choice_idle;
  logic [1:0]            choice_given;
  logic                  in_block_next;
  logic [3:0]            held;
  logic [3:0]            held_next;
  logic [2:0]            settle_count;
  logic                  allow;

  logic                  head_valid;
  logic                  head_ready;
  logic [BEAT_WIDTH-1:0] head;
  logic [1:0]            head_lane;
  logic                  head_taken;

  logic                  taken;
  logic                  taken_first;
  logic                  taken_last;
  logic [7:0]            taken_keep;
  logic [3:0]            count;
  logic [10:0]           block_symbols;
  logic [10:0]           symbol_sum;
  logic                  over;
  logic                  over_now;

  // port handshake
  assign in_ready = beat_ready && port_enable;
  assign accept = in_valid && beat_ready;
  assign first_beat = accept && !in_block;
  assign in_block_next = accept ? !in_last : in_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_block <= 1'b0;
      block_lane <= 2'd0;
    end else begin
      in_block <= in_block_next;
      if (first_beat)
        block_lane <= choice;
    end
  end

  // lane choice for the next block
  assign assign_mask = first_beat ? LANES'(1) << choice : '0;
  assign held_next = held + 4'(first_beat) - 4'(block_retired);
  assign ready_view = {far_load_ready, near_ready};

  // a lane with a block still in flight on the bus is left out until its last beat has been
  // delivered, because its load_ready means the next beat until then
  assign eligible_base = lane_enable & ~lane_open & ready_view;

  // both outcomes of the port are formed ahead and selected last, because in_valid arrives late
  assign eligible_idle = eligible_base & {LANES{held - 4'(block_retired) < 4'(HELD_LIMIT)}};
  assign eligible_given = eligible_base & ~(LANES'(1) << choice)
                          & {LANES{held - 4'(block_retired) < 4'(HELD_LIMIT - 1)}};
  assign eligible = first_beat ? eligible_given : eligible_idle;

  always_comb begin
    choice_idle = 2'd0;
    choice_given = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (eligible_idle[l])
        choice_idle = 2'(l);
      if (eligible_given[l])
        choice_given = 2'(l);
    end
  end

  assign choice_next = first_beat ? choice_given : choice_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      choice <= 2'd0;
      held <= 4'd0;
    end else begin
      choice <= choice_next;
      held <= held_next;
    end
  end

  // in_ready stays low for the first cycles after a reset, while the lanes leave their registered
  // reset one and two edges after the top
  always_ff @(posedge clk) begin
    if (reset)
      settle_count <= 3'd0;
    else if (!(&settle_count))
      settle_count <= settle_count + 3'd1;
  end

  assign allow = (&settle_count) && (in_block_next || (|eligible));

  // ingest buffer
  assign beat_lane = in_block ? block_lane : choice;

  saca_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .allow     (allow),
    .in_valid  (in_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_lane, in_last, in_keep, in_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // dispatch bus
  assign head_lane = head[BEAT_WIDTH-1 -: 2];
  assign load_last = head[72];
  assign load_keep = head[71:64];
  assign load_data = head[63:0];
  assign near_valid[0] = head_valid && head_lane == 2'd0;
  assign near_valid[1] = head_valid && head_lane == 2'd1;
  assign far_valid = head_valid && head_lane[1];
  assign far_lane = head_lane[0];

  always_comb begin
    case (head_lane)
      2'd0:    head_ready = near_ready[0];
      2'd1:    head_ready = near_ready[1];
      default: head_ready = far_ready;
    endcase
  end

  assign head_taken = head_valid && head_ready;

  // open blocks
  always_comb begin
    close_mask = {far_delivered, 2'b00};
    if (head_taken && load_last && !head_lane[1])
      close_mask[head_lane] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_open <= '0;
    else
      lane_open <= (lane_open | assign_mask) & ~close_mask;
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert ((assign_mask & (lane_open | close_mask)) == '0)
        else $error("block given to a lane that holds an open block");
  end

  // order queue entry
  always_ff @(posedge clk) begin
    if (reset)
      order_push <= 1'b0;
    else
      order_push <= first_beat;
  end

  always_ff @(posedge clk) begin
    if (first_beat)
      order_lane <= choice;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset)
      taken <= 1'b0;
    else
      taken <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_first <= !in_block;
      taken_last <= in_last;
      taken_keep <= in_keep;
    end
  end

  // symbols of a beat: all eight, or the run of keep bits from bit 0 on the last beat
  always_comb begin
    count = 4'd8;
    if (taken_last)
      for (int k = BEAT_SYMBOLS - 1; k >= 0; k--)
        if (!taken_keep[k])
          count = 4'(k);
  end

  assign symbol_sum = (taken_first ? 11'd0 : block_symbols) + 11'(count);
  assign over_now = (!taken_first && over) || symbol_sum > 11'(MAX_SYMBOLS);

  always_ff @(posedge clk) begin
    if (taken) begin
      block_symbols <= symbol_sum;
      over <= over_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbols_taken <= 4'd0;
      block_taken <= 1'b0;
      truncated_taken <= 1'b0;
      empty_taken <= 1'b0;
    end else begin
      symbols_taken <= taken ? count : 4'd0;
      block_taken <= taken && taken_last;
      truncated_taken <= taken && taken_last && over_now;
      empty_taken <= taken && taken_first && taken_last && count == 4'd0;
    end
  end

  assign inside_block = in_block;
  assign beat_taken = taken;

endmodule
