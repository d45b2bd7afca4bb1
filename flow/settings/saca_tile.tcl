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
