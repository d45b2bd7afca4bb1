source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

# global routes, then repair on their estimates; the cells that repair
# moves or adds are routed again incrementally
foreach {layer adjustment} $layer_adjustments {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose -congestion_report_file $level_dir/reports/congestion.rpt
run_hook route_global
estimate_parasitics -global_routing
report_stage route_global_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -setup_margin $setup_margin_route -hold_margin $hold_margin_route
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt

# antennas, by the technology LEF's rules
check_antennas -report_file $level_dir/reports/antenna_global.rpt
repair_antennas

estimate_parasitics -global_routing
report_stage route_global
save_stage
