# rows and tracks
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# partitions are placed at the top on this grid, so that their pins sit on the
# top's tracks (M5 0.048, M7 0.064, rows 0.270, M4 0.048)
set partition_grid_x 1.728
set partition_grid_y 2.160

# taps, as the kit's rule of 30 um allows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# memories keep their pins on M4 at the west edge
set macro_orientations {R0 MY MX R180}

# scan flip-flops replace the plain ones of the same drive
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_limit 1000

# supplies
set power_net VDD
set ground_net VSS
set synchronizer_first_stage *first_stage*
set scan_out_buffer BUFx2_ASAP7_75t_R
