module saca_tile
  import saca_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingest
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_data,
  input  logic [7:0]             in_keep,
  input  logic                   in_last,

  // egress
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic                   out_last,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RECURSION_SCAN_FIRST = LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_FIRST = RECURSION_SCAN_FIRST + RECURSION_SCAN_CHAINS;

  // resets
  logic             port_enable;
  logic             reset;
  logic [LANES-1:0] lane_reset;
  logic             recursion_reset;

  // dispatch bus
  logic [63:0]      dispatch_data;
  logic [7:0]       dispatch_keep;
  logic             dispatch_last;
  logic             far_valid;
  logic             far_lane;
  logic             far_ready;
  logic [1:0]       far_load_ready;
  logic [1:0]       far_delivered;
  logic [63:0]      far_data;
  logic [7:0]       far_keep;
  logic             far_last;

  // order queue entries
  logic             order_push;
  logic [1:0]       order_lane;
  logic             relayed_push;
  logic [1:0]       relayed_lane;

  // drain merge
  logic             west_start;
  logic             west_lane;
  logic             west_valid;
  logic             west_ready;
  logic [63:0]      west_data;
  logic             west_last;

  // events
  logic [3:0]       symbols_taken;
  logic             block_taken;
  logic             truncated_taken;
  logic             empty_taken;
  logic             ingest_block;
  logic             beat_taken;
  logic             block_out;
  logic             egress_block;
  logic [LANES-1:0] lane_busy;
  logic             relayed_block_out;
  logic             relayed_egress_block;
  logic [LANES-1:0] relayed_lane_busy;
  logic [1:0]       relayed_error;
  logic [1:0]       relayed_holding;
  logic [LANES-1:0] lane_enable;

  // register crossing
  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             answer;
  logic [31:0]      answer_data;

  // lane ports
  logic [LANES-1:0] load_valid;
  logic [LANES-1:0] load_ready;
  logic [63:0]      load_data [LANES];
  logic [7:0]       load_keep [LANES];
  logic [LANES-1:0] load_last;
  logic [LANES-1:0] drain_valid;
  logic [LANES-1:0] drain_ready;
  logic [63:0]      drain_data [LANES];
  logic [LANES-1:0] drain_last;
  logic [LANES-1:0] status_busy;
  logic [LANES-1:0] status_error;

  // lane to recursion
  logic [LANES-1:0]             reduce_valid;
  logic [LANES-1:0]             reduce_ready;
  logic [LANES*18-1:0]          reduce_data;
  logic [LANES-1:0]             reduce_last;
  logic [LANES-1:0]             order_valid;
  logic [LANES-1:0]             order_ready;
  logic [LANES*NAME_BITS-1:0]   order_data;
  logic [LANES-1:0]             order_last;

  saca_core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_enable     (port_enable),
    .reset           (reset),
    .lane_reset      (lane_reset),
    .recursion_reset (recursion_reset)
  );

  // ingest and dispatch
  saca_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .port_enable     (port_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .lane_enable     (lane_enable),
    .load_data       (dispatch_data),
    .load_keep       (dispatch_keep),
    .load_last       (dispatch_last),
    .near_valid      (load_valid[1:0]),
    .near_ready      (load_ready[1:0]),
    .far_valid       (far_valid),
    .far_lane        (far_lane),
    .far_ready       (far_ready),
    .far_load_ready  (far_load_ready),
    .far_delivered   (far_delivered),
    .order_push      (order_push),
    .order_lane      (order_lane),
    .block_retired   (relayed_block_out),
    .symbols_taken   (symbols_taken),
    .block_taken     (block_taken),
    .truncated_taken (truncated_taken),
    .empty_taken     (empty_taken),
    .inside_block    (ingest_block),
    .beat_taken      (beat_taken)
  );

  saca_dispatch_channel u_dispatch_channel (
    .clk              (clk),
    .reset            (reset),
    .beat_valid       (far_valid),
    .beat_ready       (far_ready),
    .beat_lane        (far_lane),
    .beat_data        (dispatch_data),
    .beat_keep        (dispatch_keep),
    .beat_last        (dispatch_last),
    .load_valid       (load_valid[3:2]),
    .load_ready       (load_ready[3:2]),
    .load_data        (far_data),
    .load_keep        (far_keep),
    .load_last        (far_last),
    .load_ready_seen  (far_load_ready),
    .delivered        (far_delivered),
    .order_push_in    (order_push),
    .order_lane_in    (order_lane),
    .order_push_out   (relayed_push),
    .order_lane_out   (relayed_lane),
    .lane_error_in    (status_error[3:2]),
    .lane_error_out   (relayed_error),
    .lane_holding_in  (status_busy[3:2]),
    .lane_holding_out (relayed_holding)
  );

  assign load_data[0] = dispatch_data;
  assign load_data[1] = dispatch_data;
  assign load_data[2] = far_data;
  assign load_data[3] = far_data;
  assign load_keep[0] = dispatch_keep;
  assign load_keep[1] = dispatch_keep;
  assign load_keep[2] = far_keep;
  assign load_keep[3] = far_keep;
  assign load_last = {far_last, far_last, dispatch_last, dispatch_last};

  // egress
  saca_drain_channel u_drain_channel (
    .clk              (clk),
    .reset            (reset),
    .start            (west_start),
    .start_lane       (west_lane),
    .drain_valid      (drain_valid[1:0]),
    .drain_ready      (drain_ready[1:0]),
    .drain_data_0     (drain_data[0]),
    .drain_data_1     (drain_data[1]),
    .drain_last       (drain_last[1:0]),
    .beat_valid       (west_valid),
    .beat_ready       (west_ready),
    .beat_data        (west_data),
    .beat_last        (west_last),
    .block_out_in     (block_out),
    .egress_block_in  (egress_block),
    .lane_busy_in     (lane_busy),
    .block_out_out    (relayed_block_out),
    .egress_block_out (relayed_egress_block),
    .lane_busy_out    (relayed_lane_busy)
  );

  saca_egress u_egress (
    .clk          (clk),
    .reset        (reset),
    .port_enable  (port_enable),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .order_push   (relayed_push),
    .order_lane   (relayed_lane),
    .west_start   (west_start),
    .west_lane    (west_lane),
    .west_valid   (west_valid),
    .west_ready   (west_ready),
    .west_data    (west_data),
    .west_last    (west_last),
    .drain_valid  (drain_valid[3:2]),
    .drain_ready  (drain_ready[3:2]),
    .drain_data_2 (drain_data[2]),
    .drain_data_3 (drain_data[3]),
    .drain_last   (drain_last[3:2]),
    .block_out    (block_out),
    .inside_block (egress_block),
    .lane_busy    (lane_busy)
  );

  // register port
  saca_register_front u_register_front (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer          (answer),
    .answer_data     (answer_data)
  );

  saca_register_core u_register_core (
    .clk             (clk),
    .reset           (reset),
    .reg_rst_n       (reg_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer          (answer),
    .answer_data     (answer_data),
    .symbols_taken   (symbols_taken),
    .block_taken     (block_taken),
    .truncated_taken (truncated_taken),
    .empty_taken     (empty_taken),
    .ingest_block    (ingest_block),
    .beat_taken      (beat_taken),
    .block_out       (relayed_block_out),
    .egress_block    (relayed_egress_block),
    .lane_busy       (relayed_lane_busy),
    .lane_error      ({relayed_error, status_error[1:0]}),
    .lane_holding    ({relayed_holding, status_busy[1:0]}),
    .lane_enable     (lane_enable)
  );

  // lanes
  saca_lane u_lane0 (
    .clk          (clk),
    .rst          (lane_reset[0]),
    .load_valid   (load_valid[0]),
    .load_ready   (load_ready[0]),
    .load_data    (load_data[0]),
    .load_keep    (load_keep[0]),
    .load_last    (load_last[0]),
    .drain_valid  (drain_valid[0]),
    .drain_ready  (drain_ready[0]),
    .drain_data   (drain_data[0]),
    .drain_last   (drain_last[0]),
    .reduce_valid (reduce_valid[0]),
    .reduce_ready (reduce_ready[0]),
    .reduce_data  (reduce_data[0*18 +: 18]),
    .reduce_last  (reduce_last[0]),
    .order_valid  (order_valid[0]),
    .order_ready  (order_ready[0]),
    .order_data   (order_data[0*NAME_BITS +: NAME_BITS]),
    .order_last   (order_last[0]),
    .status_busy  (status_busy[0]),
    .status_error (status_error[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  saca_lane u_lane1 (
    .clk          (clk),
    .rst          (lane_reset[1]),
    .load_valid   (load_valid[1]),
    .load_ready   (load_ready[1]),
    .load_data    (load_data[1]),
    .load_keep    (load_keep[1]),
    .load_last    (load_last[1]),
    .drain_valid  (drain_valid[1]),
    .drain_ready  (drain_ready[1]),
    .drain_data   (drain_data[1]),
    .drain_last   (drain_last[1]),
    .reduce_valid (reduce_valid[1]),
    .reduce_ready (reduce_ready[1]),
    .reduce_data  (reduce_data[1*18 +: 18]),
    .reduce_last  (reduce_last[1]),
    .order_valid  (order_valid[1]),
    .order_ready  (order_ready[1]),
    .order_data   (order_data[1*NAME_BITS +: NAME_BITS]),
    .order_last   (order_last[1]),
    .status_busy  (status_busy[1]),
    .status_error (status_error[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  saca_lane u_lane2 (
    .clk          (clk),
    .rst          (lane_reset[2]),
    .load_valid   (load_valid[2]),
    .load_ready   (load_ready[2]),
    .load_data    (load_data[2]),
    .load_keep    (load_keep[2]),
    .load_last    (load_last[2]),
    .drain_valid  (drain_valid[2]),
    .drain_ready  (drain_ready[2]),
    .drain_data   (drain_data[2]),
    .drain_last   (drain_last[2]),
    .reduce_valid (reduce_valid[2]),
    .reduce_ready (reduce_ready[2]),
    .reduce_data  (reduce_data[2*18 +: 18]),
    .reduce_last  (reduce_last[2]),
    .order_valid  (order_valid[2]),
    .order_ready  (order_ready[2]),
    .order_data   (order_data[2*NAME_BITS +: NAME_BITS]),
    .order_last   (order_last[2]),
    .status_busy  (status_busy[2]),
    .status_error (status_error[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  saca_lane u_lane3 (
    .clk          (clk),
    .rst          (lane_reset[3]),
    .load_valid   (load_valid[3]),
    .load_ready   (load_ready[3]),
    .load_data    (load_data[3]),
    .load_keep    (load_keep[3]),
    .load_last    (load_last[3]),
    .drain_valid  (drain_valid[3]),
    .drain_ready  (drain_ready[3]),
    .drain_data   (drain_data[3]),
    .drain_last   (drain_last[3]),
    .reduce_valid (reduce_valid[3]),
    .reduce_ready (reduce_ready[3]),
    .reduce_data  (reduce_data[3*18 +: 18]),
    .reduce_last  (reduce_last[3]),
    .order_valid  (order_valid[3]),
    .order_ready  (order_ready[3]),
    .order_data   (order_data[3*NAME_BITS +: NAME_BITS]),
    .order_last   (order_last[3]),
    .status_busy  (status_busy[3]),
    .status_error (status_error[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // recursion partition, pins of each lane's ports under that lane
  saca_recursion u_recursion (
    .clk          (clk),
    .rst          (recursion_reset),
    .reduce_valid (reduce_valid),
    .reduce_ready (reduce_ready),
    .reduce_data  (reduce_data),
    .reduce_last  (reduce_last),
    .order_valid  (order_valid),
    .order_ready  (order_ready),
    .order_data   (order_data),
    .order_last   (order_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in[RECURSION_SCAN_FIRST +: RECURSION_SCAN_CHAINS]),
    .scan_out     (scan_out[RECURSION_SCAN_FIRST +: RECURSION_SCAN_CHAINS])
  );

  // own chains, stitched after placement
  assign scan_out[TOP_SCAN_FIRST +: TOP_SCAN_CHAINS] = '0;

endmodule
