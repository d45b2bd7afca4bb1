source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes
estimate_parasitics -global_routing

set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

# the moved nets: those of the cells placed again and of the north pins
set nets {}
set channel [open $level_dir/reports/cede_moves.txt]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] name - - - - - how
  if {$how ne "placed again"} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [[$bterm getBBox] yMax] >= $die_top} {
    dict set nets [[$bterm getNet] getName] 1
  }
}
if {[dict size $nets] == 0} {
  fail "no moved net found"
}

# worst slew at the slow corner on each, from the global routes
set slews {}
foreach name [dict keys $nets] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  lappend slews [list $name $worst]
}
set slews [lsort -real -decreasing -index 1 $slews]
set report [open $level_dir/reports/cede_global_route_slew.tsv w]
puts $report "net\tslew_ps"
foreach entry $slews {
  puts $report [format "%s\t%.1f" {*}$entry]
}
close $report
puts [format "global route: %d moved nets, worst slew %.1f ps on %s" [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0]]
