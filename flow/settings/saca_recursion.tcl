# outline: wide, one row of memories along the south edge; the core holds
# the synthesized cells, scan flip-flops and memories at this utilization
set target_utilization 0.52

# routing
set min_routing_layer M2
set max_routing_layer M6

# pins, all on the north edge toward the spine
set pin_edge top
set pin_layer M5

# placement
set place_density 0.65

# scan: one clock domain on every chain of the level
set scan_chain_parameter RECURSION_SCAN_CHAINS
set scan_domains {clk rest}
