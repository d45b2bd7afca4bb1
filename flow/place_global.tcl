source flow/open.tcl
load_stage
check_timing_setup

# timing-driven placement of the stitched netlist
global_placement -timing_driven -skip_io -density $place_density -pad_left 1 -pad_right 1
run_hook place_global

save_stage
write_def $level_dir/$stage.def
write_verilog $level_dir/$stage.v
