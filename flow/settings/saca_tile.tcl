# floorplan frozen with the RTL (um): outline, partition origins, the
# keep-out's side and the channels; pins in flow/floorplan/pins/saca_tile.tcl
set outline {351.984 270.810}
set partition_origins {
  u_lane0     {11.664 74.520 R0}
  u_lane1     {93.744 74.520 R0}
  u_lane2     {175.824 74.520 R0}
  u_lane3     {257.904 74.520 R0}
  u_recursion {25.920 7.290 R0}
}
set keepout_side 42.336

# the dispatch region west of the recursion partition is at least this wide
set dispatch_width_least 20.0

# top logic regions, by the hierarchy of the top's own cells
set regions {
  dispatch {u_dispatch.* u_order_queue.*}
  egress {u_egress.*}
}

# routing
set min_routing_layer M2
set max_routing_layer M7

# pins: ingest west and egress east on M4 and M6 inside the height common to
# both revisions, the register port north and clock and scan south on M7
set side_layers {M4 M6}
set edge_layer M7

# placement
set place_density 0.55

# scan: the top's chains by clock domain, in the order of their scan ports;
# the register port front end is the last chain
set scan_chain_parameter TOP_SCAN_CHAINS
set scan_domains {clk rest reg_clk 1}
