source flow/open.tcl
load_stage

# supplies of every cell and memory
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

source flow/settings/${level}_grid.tcl
pdngen
run_hook pdn

# every supply pin on its net, and each net joined to its pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $level_dir/reports/grid_$net.rpt} message]} {
    fail "supply net $net: $message"
  }
}

save_stage
