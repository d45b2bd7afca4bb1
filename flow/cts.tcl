source flow/scenes.tcl
load_scenes
estimate_parasitics -placement

set block [ord::get_db_block]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# memories leave the clock net while the tree is built: the builder would
# put them on a tree of their own, clocked well before the registers
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(PARTITIONS)} {
    continue
  }
  set found 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni $memory_clock_pins} {
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      fail "memory [$inst getName] has its clock pin [[$pin getMTerm] getName] on no net"
    }
    lappend memory_clocks $pin
    $pin disconnect
    incr found
  }
  if {$found == 0} {
    fail "memory [$inst getName] has no clock pin"
  }
}
puts "memory clock pins off the clock net: [llength $memory_clocks]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
run_hook cts

# each memory hangs on the leaf net whose buffer is nearest its clock pin,
# so it is clocked with the registers around it
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves [$net getName] [center_of [$driver getBBox]]
    }
  }
}
if {[llength $memory_clocks] > 0 && [dict size $leaves] == 0} {
  fail "the tree has no buffered leaf net for the memories"
}
foreach pin $memory_clocks {
  lassign [center_of [$pin getBBox]] x y
  set best ""
  foreach {name place} $leaves {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]
  puts [format "memory %s on %s, %.1f um from its buffer" [[$pin getInst] getName] $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# latencies now propagate, and the port budgets follow the tree
read_modes_after_tree
estimate_parasitics -placement
report_stage cts_before_repair

# setup and hold at both corners in both modes, shift hold at the fast
# corner among them, then legal rows
repair_timing -setup -setup_margin $setup_margin_tree
repair_timing -hold -setup_margin $setup_margin_tree -hold_margin $hold_margin_tree
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage
