source flow/scenes.tcl
load_scenes

# a buffer at every port that switches, so no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement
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

set clock_tree_options {}
run_hook cts_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster {*}$clock_tree_options
run_hook cts

# each memory clock pin gets a buffer of its own beside it, fed from the
# net that feeds the nearest leaf buffer, so it is clocked with the
# registers around it; its 25 fF on a leaf net would slow that leaf's edge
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
      dict set leaves [$net getName] [list [center_of [$driver getBBox]] [[$driver findITerm A] getNet]]
    }
  }
}
if {[llength $memory_clocks] > 0 && [dict size $leaves] == 0} {
  fail "the tree has no buffered leaf net for the memories"
}
set units [$block getDbUnitsPerMicron]
set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
foreach pin $memory_clocks {
  lassign [center_of [$pin getBBox]] x y
  set best ""
  foreach {name leaf} $leaves {
    lassign [lindex $leaf 0] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
      set feed [lindex $leaf 1]
    }
  }

  # the buffer stands just outside the memory's edge that holds the pin
  set macro [[$pin getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] - $units - [$memory_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + $units}]
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "memory pin %s/%s through %s from %s, %.1f um from the nearest leaf buffer" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$buffer getName] [$feed getName] [expr {$best_distance / double($units)}]]
  incr count
}
detailed_placement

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
