# outline: four abutting lanes between the ingest and egress channels give the
# width, 1.3 times the height; the first lane stands on the site and track grid
set ingest_channel [expr {floor($channel / $partition_grid_x) * $partition_grid_x}]
set core_width [expr {$ingest_channel + 4 * $lane_width + $channel}]
set core_height [expr {round($core_width / 1.3 / $row_height) * $row_height}]

# the strip ceded later along the north edge, and the process monitor's
# keep-out square in the south-east corner
set strip_share 0.07
set keepout_side [expr {ceil(0.12 * $core_width / $partition_grid_x) * $partition_grid_x}]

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
