source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
run_hook route_detail
check_antennas -report_file $level_dir/reports/antenna_detail.rpt

save_stage
