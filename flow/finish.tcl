source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

# every row filled, supplies of the new cells joined
filler_placement $fill_cells
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
run_hook finish

# the final database, its DEF and netlist, written ahead of extraction,
# which drops the router's patches from the session
save_stage
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# routed timing at both corners in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_stage final
check_antennas -report_file $level_dir/reports/antenna_final.rpt
