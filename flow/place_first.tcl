source flow/open.tcl
load_stage

# a quick placement, only to order the scan chains by location
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
run_hook place_first

save_stage
