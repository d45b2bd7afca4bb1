# rows and tracks
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# the tile plan: partition outlines and the top's channels
set lane_width 80.784
set lane_height 180.630
set recursion_width 252.288
set recursion_height 55.350
set channel 12.0

# partitions sit at the top on a grid of sites and M5 tracks, so that their
# M5 pins meet the top's tracks; their widths are multiples of it
set partition_grid_x 0.432
set partition_grid_y 0.270

# taps, as the kit's rule of 30 um allows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# memories keep their pins on M4 at the west edge
set macro_orientations {R0 MY MX R180}

# scan flip-flops replace the plain ones of the same drive
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# the plan asks for chains of about 1,000 flip-flops; 10% over is let pass
set scan_chain_limit 1100

# setup repair after placement aims this far past the constraints (ps)
set setup_margin 0

# supplies
set power_net VDD
set ground_net VSS
set synchronizer_first_stage *first_stage*
set scan_out_buffer BUFx2_ASAP7_75t_R
