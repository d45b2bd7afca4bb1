source flow/open.tcl

proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# place_macro puts the pins on tracks and may move a macro by up to a track
# pitch; read back where it landed
proc place_macro_at {inst x y orientation} {
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]
}

# a macro placed with its top edge at or below a given height
proc place_macro_below {inst x top orientation} {
  set y [expr {$top - [macro_height $inst]}]
  while {[lindex [place_macro_at $inst $x $y $orientation] 3] > $top + 1e-6} {
    set y [expr {$y - 0.048}]
  }
  lindex [place_macro_at $inst $x $y $orientation] 1
}

# outline: core and die coincide, so memories and pins sit on the edge
proc make_outline {width height} {
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
  source $::platform/openRoad/make_tracks.tcl
  set ::core_width $width
  set ::core_height $height
}

# area that the core holds: cells and memories as synthesized, each
# flip-flop counted as the scan flip-flop that replaces it
proc floorplan_area {} {
  set db [ord::get_db]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavour]} {
      set master [$db findMaster [dict get $::scan_swap $kind]_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  }
  return $area
}

# the frozen outline was sized for release 1.4's synthesized area at the
# start utilization; a later base that needs less area keeps the outline
# and reports its own utilization beside it, and one that needs more than
# the margin allows fails
proc check_start_utilization {area} {
  lassign $::outline width height
  set reference [expr {$::reference_area / ($width * $height)}]
  set utilization [expr {$area / ($width * $height)}]
  puts [format "start utilization %.3f of release 1.4's %.1f um2 in the frozen outline, target %.2f; this base %.1f um2, %.3f" \
    $reference $::reference_area $::target_utilization $area $utilization]
  if {abs($reference - $::target_utilization) > $::utilization_margin + 1e-9} {
    fail [format "release 1.4's synthesized area of %.1f um2 gives %.1f%% in the frozen outline, not %.0f%% within %.0f points" \
      $::reference_area [expr {100 * $reference}] [expr {100 * $::target_utilization}] [expr {100 * $::utilization_margin}]]
  }
  if {$utilization > $::target_utilization + $::utilization_margin + 1e-9} {
    fail [format "the synthesized area of %.1f um2 gives %.1f%% in the frozen outline, over %.0f%% by more than %.0f points" \
      $area [expr {100 * $utilization}] [expr {100 * $::target_utilization}] [expr {100 * $::utilization_margin}]]
  }
}

# distance from an x position to the nearest M5 strap pair of a partition
proc strap_clearance {x} {
  dict with ::partition_m5_straps {
    set start [expr {$offset - $width / 2.0}]
    set span [expr {2 * $width + $spacing}]
    set phase [expr {fmod($x - $start, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase <= $span} {
      return 0.0
    }
    return [expr {min($phase - $span, $pitch - $phase)}]
  }
}

# each memory at its frozen origin, with its pin edge clear of the straps
proc place_memories {} {
  set block [ord::get_db_block]
  set named {}
  foreach {name origin} $::memory_origins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "memory $name not found"
    }
    lappend named $name
    lassign $origin x y orientation
    lassign [place_macro_at $inst $x $y $orientation] x0 y0 x1 y1
    if {abs($x0 - $x) > 0.0005 || abs($y0 - $y) > 0.0005} {
      fail [format "memory %s landed at (%.3f, %.3f), not at its origin (%.3f, %.3f)" $name $x0 $y0 $x $y]
    }
    set edge [expr {$orientation in {R0 MX} ? $x0 : $x1}]
    set clearance [strap_clearance $edge]
    puts [format "memory %s at (%.3f, %.3f) %s, pin edge %.3f, %.3f um from the M5 straps" $name $x0 $y0 $orientation $edge $clearance]
    if {$clearance < $::memory_strap_clearance - 1e-6} {
      fail [format "memory %s has its pin edge %.3f um from an M5 strap, under %.1f um" $name $clearance $::memory_strap_clearance]
    }
  }
  foreach inst [find_macros fake*] {
    if {[string map {\\ {}} [$inst getName]] ni $named} {
      fail "memory [$inst getName] has no frozen origin"
    }
  }
}

read_verilog $::env(INPUT)
link_design $top
load_constraints $::env(SDC)
check_timing_setup

source flow/floorplan/$level.tcl
run_hook floorplan

# every memory placed whole, unrotated, inside the core and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# taps, kept off the memories' edges
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage
