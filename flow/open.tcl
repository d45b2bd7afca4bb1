set level $::env(LEVEL)
set top $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source flow/settings/common.tcl
source flow/settings/$level.tcl

# the level's settings for a speed grade other than the released one
if {$::env(GRADE) ne ""} {
  source flow/settings/${level}_$::env(GRADE).tcl
}

# views at the corner of this session; the macros' Liberty comes last
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(PARTITION_DIR)/$partition/abstract/${partition}_$corner.lib
}

proc load_stage {} {
  read_db $::env(INPUT)
  load_constraints $::env(SDC)
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# a constraint that names nothing stops the flow
proc load_constraints {files} {
  set ::constraints_read 0
  set commands {}
  foreach sdc $files {
    lappend commands [list read_sdc $sdc]
  }
  lappend commands {set ::constraints_read 1}

  # the capture runs its script in a scope of its own and drops its errors
  with_output_to_variable messages [join $commands \n]
  puts -nonewline $messages
  if {!$::constraints_read} {
    fail "the constraints could not be read: $files"
  }
  foreach line [split $messages \n] {
    if {[string match "*not found*" $line]} {
      fail "constraint matches nothing: $line"
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# an endpoint without a setup check, an unclocked register or a loop stops
# the flow; asynchronous inputs bounded by a maximum delay alone keep no hold
# check, which is meant
proc check_timing_setup {} {
  with_output_to_variable report {
    check_setup -verbose -no_clock -multiple_clock -loops
  }
  if {[string trim $report] ne ""} {
    puts $report
    fail "unclocked registers, registers on several clocks or loops (above)"
  }
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  set untimed {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    puts "unconstrained endpoints:\n  [join $untimed "\n  "]"
    fail "[llength $untimed] unconstrained endpoints"
  }
}

proc save_stage {} {
  write_db $::level_dir/$::stage.odb
}

# the tool's own settings for a stage, kept apart from the flow
proc run_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# a partition's abstract: each layer that it uses is blocked over the die,
# and beyond the die only where its own metal lies (rails, strap ends and
# their vias on the pin edge); a whole layer blocked past the edge would
# also close the way into the pins from outside
proc write_partition_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x1 [$die xMax]
  set y1 [$die yMax]

  # shapes of the supply nets outside the die, by layer
  set outside {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            lappend shapes [$box getTechLayer] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
              [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]
          }
        } else {
          lappend shapes [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        foreach {layer bx0 by0 bx1 by1} $shapes {
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          foreach part [list [list $bx0 $by0 $bx1 [expr {min($by1, 0)}]] [list $bx0 [expr {max($by0, $y1)}] $bx1 $by1] \
                             [list $bx0 $by0 [expr {min($bx1, 0)}] $by1] [list [expr {max($bx0, $x1)}] $by0 $bx1 $by1]] {
            lassign $part px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
              dict lappend outside [$layer getName] [lmap value $part {format %.3f [expr {$value / double($units)}]}]
            }
          }
        }
      }
    }
  }

  # the obstruction of each routing layer becomes the die and those shapes
  set die_rect [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
  set text [read [set channel [open $file]]]
  close $channel
  set result {}
  set layer ""
  set in_obstruction 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        lappend result "${indent}RECT  $die_rect ;"
        foreach rect [lsort -unique [expr {[dict exists $outside $layer] ? [dict get $outside $layer] : {}}]] {
          lappend result "${indent}RECT  [join $rect] ;"
        }
        continue
      }
    }
    lappend result $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
