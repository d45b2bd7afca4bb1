set level $::env(LEVEL)
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the specification's floorplan targets
set targets {
  saca_lane {utilization 0.46 pin_sides bottom top_layer M6}
  saca_recursion {utilization 0.52 pin_sides top top_layer M6}
  saca_tile {top_layer M7}
}
set utilization_tolerance 0.03
set aspect 1.3
set keepout_share 0.12
set strip_share 0.07
set channel_limit 12.0
set chain_limit 1100
set level_targets [dict get $targets $level]

# the flow's settings for this level
source flow/settings/common.tcl
source flow/settings/$level.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "" && [file exists flow/settings/${level}_$::env(GRADE).tcl]} {
  source flow/settings/${level}_$::env(GRADE).tcl
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# routing layers of the settings and the supply pins
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_layer [dict get $level_targets top_layer]
check {[lsearch $layer_order $max_routing_layer] <= [lsearch $layer_order $top_layer]} \
  "signal routing ends at $max_routing_layer, at most $top_layer"
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        check 0 "pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}

# macros: unrotated; a memory's pins (west edge in R0) face free core area
set rams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  check {$orient in {R0 MY MX R180}} "[$inst getName] placed $orient"
  if {![string match fake* [$master getName]]} {
    continue
  }
  incr rams
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 1.0]
  set x [expr {$orient in {R0 MX} ? [$box xMin] - $step : [$box xMax] + $step}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set facing_free [expr {$x > [$die xMin] && $x < [$die xMax]}]
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock]} {
      set o [$other getBBox]
      if {$x > [$o xMin] && $x < [$o xMax] && $y > [$o yMin] && $y < [$o yMax]} {
        set facing_free 0
      }
    }
  }
  check $facing_free "[$inst getName] pins face the logic"
}

# memories at their frozen origins, each pin edge clear of the M5 straps
if {[info exists memory_origins]} {
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDY] > [$sbox getDX]} {
          lappend straps [microns [$sbox xMin]] [microns [$sbox xMax]] [microns [$sbox yMin]] [microns [$sbox yMax]]
        }
      }
    }
  }
  check {[llength $straps] > 0} "M5 straps found"
  foreach {name origin} $memory_origins {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      check 0 "memory $name found"
      continue
    }
    lassign $origin x y orientation
    set box [$inst getBBox]
    check {abs([microns [$box xMin]] - $x) < 0.0005 && abs([microns [$box yMin]] - $y) < 0.0005 && [$inst getOrient] eq $orientation} \
      [format "%s at its frozen origin (%.3f, %.3f) %s" $name $x $y $orientation]
    set edge [microns [expr {$orientation in {R0 MX} ? [$box xMin] : [$box xMax]}]]
    set clearance 1e9
    foreach {x0 x1 y0 y1} $straps {
      if {$y1 <= [microns [$box yMin]] || $y0 >= [microns [$box yMax]]} {
        continue
      }
      set distance [expr {$edge < $x0 ? $x0 - $edge : ($edge > $x1 ? $edge - $x1 : 0.0)}]
      set clearance [expr {min($clearance, $distance)}]
    }
    check {$clearance >= $memory_strap_clearance - 1e-6} \
      [format "%s pin edge %.3f um from the nearest M5 strap, at least %.1f" $name $clearance $memory_strap_clearance]
  }
}
if {[info exists outline]} {
  lassign $outline frozen_width frozen_height
  check {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005} \
    [format "die %.3f x %.3f um, the frozen outline %.3f x %.3f" $width $height $frozen_width $frozen_height]
}

# utilization of a partition as floorplanned: the synthesized cells, scan
# flip-flops and memories over the core; taps, the spare cells and the
# buffers that placement adds (named by the resizer, as load_slew12) come on
# top, and the spares' area is reported beside it
if {[dict exists $level_targets utilization]} {
  set area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && [regexp {^[a-z]+[a-z_]*[0-9]+$} [$inst getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$area / ($width * $height)}]
  set target [dict get $level_targets utilization]
  set reference [expr {$reference_area / ($width * $height)}]
  check {abs($reference - $target) <= $utilization_tolerance} \
    [format "release 1.4's synthesized area %.1f um2 gives utilization %.3f, target %.2f" $reference_area $reference $target]
  check {$utilization <= $target + $utilization_tolerance} \
    [format "utilization %.3f, at most %.2f; spare cells %.3f um2 beside it (%.2f%% of the core)" \
      $utilization [expr {$target + $utilization_tolerance}] $spare_area [expr {100.0 * $spare_area / ($width * $height)}]]
}

# pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    return top
  } elseif {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  }
  return inside
}
proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

set side_rules {}
if {[dict exists $level_targets pin_sides]} {
  lappend side_rules * [dict get $level_targets pin_sides] {M5}
} else {
  lappend side_rules in_* left {M4 M6} out_* right {M4 M6} reg_* top {M7} clk bottom {M7} rst_n bottom {M7} scan_* bottom {M7}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side layers} $side_rules {
    if {[string match $pattern $name]} {
      if {[pin_side $bterm] ne $side || [pin_layer $bterm] ni $layers} {
        lappend misplaced "$name ([pin_side $bterm] [pin_layer $bterm])"
      }
      break
    }
  }
}
check {[llength $misplaced] == 0} "pins on their edges and layers [lrange $misplaced 0 5]"

# the tile: outline, channels, keep-out and regions in both revisions
if {$level eq "saca_tile"} {
  check {abs($width / $height - $aspect) <= 0.01} [format "outline %.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  lassign [dict get $boxes u_lane0] lane_x0 lane_y0
  lassign [dict get $boxes u_lane3] - - lane_x1 lane_y1
  lassign [dict get $boxes u_recursion] rec_x0 rec_y0 rec_x1 rec_y1
  for {set lane 1} {$lane < 4} {incr lane} {
    check {abs([lindex [dict get $boxes u_lane$lane] 0] - [lindex [dict get $boxes u_lane[expr {$lane - 1}]] 2]) < 0.001} "lanes $lane and [expr {$lane - 1}] abut"
  }

  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set side [expr {$keep_x1 - $keep_x0}]
  check {abs($side - ($keep_y1 - $keep_y0)) < 0.001 && abs($side - $keepout_share * $width) <= 0.5 && $keep_x1 >= $width - 0.001 && $keep_y0 <= 0.001} \
    [format "keep-out %.2f um square in the south-east corner (0.12 x width %.2f)" $side [expr {$keepout_share * $width}]]

  set south [expr {$strip_share * $height - $channel_limit}]
  check {abs($rec_y0 - $south) <= 1.0} [format "south channel %.2f um, 0.07 x height - 12 um = %.2f" $rec_y0 $south]

  # gaps of the base and of the revision that cedes the north strip, with
  # the partitions moved south by the south channel
  set ceded [expr {(1.0 - $strip_share) * $height}]
  foreach {revision shift top} [list base 0.0 $height ceded $rec_y0 $ceded] {
    set gaps [dict create \
      north [expr {$top - ($lane_y1 - $shift)}] \
      spine [expr {$lane_y0 - $rec_y1}] \
      south [expr {$rec_y0 - $shift}] \
      ingest $lane_x0 \
      egress [expr {$width - $lane_x1}] \
      keep-out [expr {$keep_x0 - $rec_x1}]]
    dict for {name gap} $gaps {
      check {$gap >= -0.001 && $gap <= $channel_limit + 0.001} [format "%s: %s channel %.2f um" $revision $name $gap]
    }
  }

  # west and east pins inside the height common to both revisions
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[pin_side $bterm] in {left right}} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[microns [$box yMax]] > $ceded} {
        lappend outside [$bterm getName]
      }
    }
  }
  check {[llength $outside] == 0} "west and east pins below the ceded strip [lrange $outside 0 5]"

  # the keep-out holds no cell and no wire
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $keep_x0 && [microns [$box yMin]] < $keep_y1} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[microns [$box xMax]] > $keep_x0 && [microns [$box yMin]] < $keep_y1} {
          lappend intruders [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [microns [$box xMax]] > $keep_x0 && [microns [$box yMin]] < $keep_y1} {
        lappend intruders [$net getName]
      }
    }
  }
  check {[llength $intruders] == 0} "keep-out free of cells and wires [lrange [lsort -unique $intruders] 0 5]"

  set region_names [lmap region [$block getRegions] {$region getName}]
  check {"dispatch" in $region_names && "egress" in $region_names} "named regions: $region_names"
}

# nets that a net reaches through buffers and inverters
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 512} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# scan chains: traced from each scan input through the scan flip-flops
set package [read [open rtl/common/saca_pkg.sv]]
set chain_names {saca_lane LANE_SCAN_CHAINS saca_recursion RECURSION_SCAN_CHAINS saca_tile TOP_SCAN_CHAINS}
regexp "[dict get $chain_names $level] = (\\d+)" $package -> own_chains
set scan_ports [llength [get_ports scan_in*]]
check {$own_chains <= $scan_ports} "$own_chains own chains of $scan_ports scan ports"
for {set chain [expr {$scan_ports - $own_chains}]} {$chain < $scan_ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last {}
  while {1} {
    set next {}
    foreach hop [buffered_nets $net] {
      foreach iterm [$hop getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || $length > 10 * $chain_limit} {
      break
    }
    incr length
    set last $next
    foreach clock [get_property [get_pins [$next getName]/CLK] clocks] {
      lappend clocks [get_property $clock full_name]
    }
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set output_nets [buffered_nets $net]
  set reaches_output 0
  foreach output_net $output_nets {
    foreach bterm [$output_net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set reaches_output 1
      }
    }
  }
  check {$length > 0 && $length <= $chain_limit && $reaches_output && [llength $clocks] == 1} \
    "chain $chain: $length flip-flops on clock $clocks, ends at scan_out\[$chain\]"
  check {$last eq "" || ![string match *first_stage* [$last getName]]} "chain $chain does not end on a synchronizer's first stage"
}

# the scan enable reaches its loads through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set loads [llength [$enable getITerms]]
check {$loads <= 64} "scan_en drives $loads pins directly"

puts "[expr {$failures == 0 ? "FLOORPLAN PASS" : "FLOORPLAN FAIL"}] $level"
exit [expr {$failures > 0}]
