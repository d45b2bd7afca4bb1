source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]

proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::level_dir/$::stage.spef
  read_spef $::level_dir/$::stage.spef
}

proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  regexp -all {VIOLATED} $text
}

# routed parasitics decide whether a round is needed; extraction drops the
# router's patches from the session, so a database without a round is the
# routed one unchanged
extract_routed
report_stage eco_before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [limit_violations]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

proc drive_resistance {master} {
  foreach lib_pin [get_lib_pins */$master/*] {
    if {[get_property $lib_pin direction] eq "output"} {
      return [get_property $lib_pin drive_resistance]
    }
  }
  fail "no output pin on $master"
}

# drivers of the nets that the second revision moves, sized for its wires
set drive_sizes {}
if {$cede_drive_target > 0} {
  set channel [open $level_dir/cede_estimate/drive.tsv]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] net driver from to
    if {$to ne "-" && $to ne $from} {
      lappend drive_sizes $driver $from $to
    }
  }
  close $channel
}

if {$setup < $setup_floor_eco || $hold < $hold_floor_eco || $limits > 0 || [llength $drive_sizes] > 0} {
  # unchanged cells stay where they are; new and resized cells move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_eco
  repair_timing -hold -setup_margin $setup_margin_eco -hold_margin $hold_margin_eco

  # a driver that the repair made as strong already keeps its size
  set sized 0
  foreach {driver from to} $drive_sizes {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      fail "the drive estimate names $driver, which the database does not hold"
    }
    if {[drive_resistance [[$inst getMaster] getName]] > [drive_resistance $to]} {
      replace_cell [get_cells $driver] $to
      incr sized
    }
  }
  if {[llength $drive_sizes] > 0} {
    puts "eco: $sized of [expr {[llength $drive_sizes] / 3}] drivers sized for the second revision"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets of every new, resized or moved cell lose their wires and are
  # routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  run_hook eco
  save_stage
  extract_routed
  report_stage eco
} else {
  report_stage eco
  file copy -force $::env(INPUT) $level_dir/$stage.odb
  file mtime $level_dir/$stage.odb [clock seconds]
}
