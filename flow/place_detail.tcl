source flow/open.tcl
load_stage

# electrical repair: slew, capacitance and fan-out, the scan enable's tree among them
estimate_parasitics -placement
repair_design
run_hook place_detail

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

# slack at the slow corner, ideal clocks before the tree
estimate_parasitics -placement
set report $level_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

save_stage
write_def $level_dir/$stage.def
write_verilog $level_dir/$stage.v
