# outline: tall, two columns of three 42 um memories; the core holds the
# synthesized cells, scan flip-flops and memories at this utilization
set target_utilization 0.46
# release 1.4's synthesized area (um2), from which the outline was sized
set reference_area 6996.055

# floorplan frozen with the RTL (um): outline, and each memory's lower left
# corner and orientation; pins in flow/floorplan/pins/saca_lane.tcl
set outline {82.080 184.410}
set memory_origins {
  {g_bank[0].u_bank.u_macro} {0.000 142.368 MY}
  {g_bank[1].u_bank.u_macro} {0.000 99.792 MY}
  {u_text.u_macro}           {1.296 57.216 MY}
  {g_bank[2].u_bank.u_macro} {73.720 142.368 R0}
  {g_bank[3].u_bank.u_macro} {73.720 99.792 R0}
  {u_counts.u_macro}         {73.720 57.216 R0}
}

# routing
set min_routing_layer M2
set max_routing_layer M6

# pins, all on the south edge toward the spine
set pin_edge bottom
set pin_layer M5

# placement
set place_density 0.60

# scan: one clock domain on every chain of the level
set scan_chain_parameter LANE_SCAN_CHAINS
set scan_domains {clk rest}
