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

# each memory's clock pin is fed by its own clock gate; the gates leave
# the clock net while the tree is built, since the builder would put them
# and their memories on a tree of their own, clocked well before the
# registers
set memory_gates {}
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
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "memory [$inst getName] has its clock pin [[$pin getMTerm] getName] on no net"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      fail "memory [$inst getName] has its clock pin [[$pin getMTerm] getName] on [$net getName], not alone behind a clock gate"
    }
    lappend memory_gates [list $gate $pin]
    [$gate findITerm CLK] disconnect
    incr found
  }
  if {$found == 0} {
    fail "memory [$inst getName] has no clock pin"
  }
}
puts "memory clock gates off the clock net: [llength $memory_gates]"

set clock_tree_options {}
run_hook cts_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster {*}$clock_tree_options
run_hook cts

# each memory's clock gate stands beside its clock pin, sized like a clock
# buffer, and is fed from the net that feeds the nearest leaf buffer of the
# free-running tree (a leaf below a register group's gate would gate the
# memory too), so the memory is clocked with the registers around it; its
# 25 fF on a leaf net would slow that leaf's edge
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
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
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
        && ![behind_gate [[$driver findITerm A] getNet]]} {
      dict set leaves [$net getName] [list [center_of [$driver getBBox]] [[$driver findITerm A] getNet]]
    }
  }
}
if {[llength $memory_gates] > 0 && [dict size $leaves] == 0} {
  fail "the tree has no buffered leaf net for the memories"
}
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $memory_clock_gate]
foreach entry $memory_gates {
  lassign $entry gate pin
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

  # the gate stands just outside the memory's edge that holds the pin
  $gate swapMaster $gate_master
  set macro [[$pin getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set gate_x [expr {[$macro xMin] - $units - [$gate_master getWidth]}]
  } else {
    set gate_x [expr {[$macro xMax] + $units}]
  }
  [$gate findITerm CLK] connect $feed
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  puts [format "memory pin %s/%s through %s from %s, %.1f um from the nearest leaf buffer" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$gate getName] [$feed getName] [expr {$best_distance / double($units)}]]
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
