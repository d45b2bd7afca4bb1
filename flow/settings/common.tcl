# rows and tracks
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# top-level channels are at most this wide
set channel 12.0

# taps, as the kit's rule of 30 um allows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# memories keep their pins on M4 at the west edge
set macro_orientations {R0 MY MX R180}

# a partition's M5 straps stand in VDD and VSS pairs at this offset and
# pitch; every memory's pin edge keeps this clearance from each pair, so
# that the router finds an access point on every pin beside the straps'
# via stacks
set partition_m5_straps {offset 0.3 width 0.12 spacing 0.072 pitch 5.4}
set memory_strap_clearance 1.0

# a frozen outline holds the synthesized area at its start utilization
# within this margin
set utilization_margin 0.03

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
