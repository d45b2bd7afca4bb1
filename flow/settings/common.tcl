# rows and tracks
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# the tile plan: a rectangle 1.3 times as wide as high, top channels of at
# most 12 um, a strip of 0.07 x height ceded later at the north, and the
# keep-out square of 0.12 x width; the recursion row is two stacked 21.6 um
# memories high with a 12 um strip for the pins and port logic above them
set aspect_ratio 1.3
set channel 12.0
set strip_share 0.07
set keepout_share 0.12
set recursion_height 55.350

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

# scan flip-flops replace the plain ones of the same drive; the chain counts
# are the RTL package's
set scan_package rtl/common/saca_pkg.sv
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
