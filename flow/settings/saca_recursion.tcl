# outline: wide, one row of memories along the south edge; the core holds
# the synthesized cells, scan flip-flops and memories at this utilization
set target_utilization 0.52
# release 1.4's synthesized area (um2), from which the outline was sized
set reference_area 7891.329

# floorplan frozen with the RTL (um): outline, and each memory's lower left
# corner and orientation; pins in flow/floorplan/pins/saca_recursion.tcl
set outline {271.728 55.350}
set memory_origins {
  {g_engine[0].u_engine.u_counts.u_macro}              {1.296 0.000 MY}
  {g_engine[0].u_engine.u_text.u_macro}                {1.296 22.176 MY}
  {g_engine[0].u_engine.g_bank[0].u_array.u_macro}     {56.032 0.000 R0}
  {g_engine[0].u_engine.g_bank[1].u_array.u_macro}     {64.392 0.000 MY}
  {g_engine[0].u_engine.u_pointers.u_macro}            {109.904 0.000 R0}
  {g_engine[1].u_engine.u_pointers.u_macro}            {155.416 0.000 MY}
  {g_engine[1].u_engine.g_bank[1].u_array.u_macro}     {202.224 0.000 R0}
  {g_engine[1].u_engine.g_bank[0].u_array.u_macro}     {210.584 0.000 MY}
  {g_engine[1].u_engine.u_counts.u_macro}              {252.848 0.000 R0}
  {g_engine[1].u_engine.u_text.u_macro}                {252.848 22.176 R0}
}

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
