source flow/open.tcl
load_stage

# spare cells, before repair and legalization
source flow/spares.tcl

# electrical repair: slew, capacitance and fan-out, the scan enable's tree
# among them; then setup repair against the placed wires
estimate_parasitics -placement
repair_design
run_hook place_detail
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

# slack at the slow corner, ideal clocks before the tree
estimate_parasitics -placement
set report $level_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# the worst paths by start, end, logic depth and unit, for the RTL's authors
set summary [open $level_dir/reports/place_worst_paths.tsv w]
puts $summary "slack_ps\tdepth\tstart\tend\tstart_unit\tend_unit"
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20] {
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set units [lmap name [list $start $end] {
    set register [regsub {/[^/]*$} $name {}]
    expr {[string first . $register] < 0 ? "top" : [regsub {\.[^.]*$} $register {}]}
  }]
  puts $summary [format "%.1f\t%d\t%s\t%s\t%s\t%s" [expr {[$path_end slack] * 1e12}] $depth $start $end {*}$units]
}
close $summary

save_stage

# the views of this stage join the spare cells to the supplies, which the
# finishing stage does in the database; the saved database stays as the
# stages after it have read it since release 1.3
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
write_def $level_dir/$stage.def
write_verilog $level_dir/$stage.v
