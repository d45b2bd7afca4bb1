# outline: tall, two columns of three 42 um memories; the core holds the
# synthesized cells, scan flip-flops and memories at this utilization
set target_utilization 0.46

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
