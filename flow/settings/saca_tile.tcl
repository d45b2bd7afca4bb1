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

# scan: clock domains and their chains, in the order of scan_in; the top's
# chains are the last scan ports, the partitions' come before them
set scan_domains {clk 2 reg_clk 1}
