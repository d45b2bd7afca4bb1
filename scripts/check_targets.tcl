set level $::env(LEVEL)
set failures 0

# the second revision is the tile with the north strip ceded
set tile [expr {$level in {saca_tile saca_tile_ceded}}]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "TARGETS FAIL $::level"
  exit 1
}

# the specification's targets that the floorplan check leaves out
set utilization_ceiling 0.70
set slvt_limit 0.35
set channel_limit 12.0
set strip_share 0.07

# the floorplan's target and the flow's tolerance on it
if {!$tile} {
  source flow/settings/$level.tcl
  set floorplan_check [read [open scripts/check_floorplan.tcl]]
  if {![regexp {set utilization_tolerance ([0-9.]+)} $floorplan_check -> utilization_tolerance]} {
    stop "no utilization tolerance in the floorplan check"
  }
}

if {![file exists $::env(DATABASE)]} {
  stop "no database $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "database $::env(DATABASE)"

proc microns {value} {
  expr {$value / double($::units)}
}

# start utilization of a partition: its floorplan database, scan flip-flops
# swapped in, taps left out, with the memories, over the core
if {[info exists ::env(STEP)] && $::env(STEP) eq "start"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  check {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9} \
    [format "start utilization %.1f%% (%.1f of %.1f um2), target %.0f%% +- %.0f" [expr {100 * $utilization}] \
      $area $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  puts "[expr {$failures == 0 ? "TARGETS PASS" : "TARGETS FAIL"}] $level start"
  exit [expr {$failures == 0 ? 0 : 1}]
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# cells by threshold flavour; taps, fill and decap cells carry no logic
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
set area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] in {saca_lane saca_recursion}} {
      dict lappend partitions [$master getName] [$inst getName]
    }
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  # spare cells (the plan's spare chapter) are counted beside the logic
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$cells == 0} {
  stop "no standard cells in $::env(DATABASE)"
}
set counts [open $::env(COUNTS) w]
puts $counts "$cells $slvt $spares"
close $counts
check {$slvt <= $slvt_limit * $cells} \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
# the spares carry no SLVT cell, so the share without them is the logic's
set logic_cells [expr {$cells - $spares}]
puts [format "info  cells %d with %d spares (%.3f um2), %d without; SLVT %.2f%% with spares, %.2f%% without" \
  $cells $spares $spare_area $logic_cells [expr {100.0 * $slvt / $cells}] \
  [expr {$logic_cells > 0 ? 100.0 * $slvt / $logic_cells : 0.0}]]

# utilization of a partition in the checked database, every cell but fill
# included, under the ceiling; the start utilization is the floorplan's
# (STEP=start below)
if {!$tile} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  check {$utilization <= $utilization_ceiling} \
    [format "utilization %.1f%% in %s (%.1f of %.1f um2), at most %.0f%%" \
      [expr {100 * $utilization}] [file tail $::env(DATABASE)] $area $core_area [expr {100 * $utilization_ceiling}]]
}

if {$tile} {

  # SLVT over the whole tile, each partition counted at each of its instances
  set tile_cells $cells
  set tile_slvt $slvt
  set tile_spares $spares
  foreach {partition instances} $partitions {
    if {![dict exists $::env(PARTITION_COUNTS) $partition] || ![file exists [dict get $::env(PARTITION_COUNTS) $partition]]} {
      stop "no cell count of $partition"
    }
    lassign [read [open [dict get $::env(PARTITION_COUNTS) $partition]]] partition_cells partition_slvt partition_spares
    if {$partition_spares eq ""} {
      stop "the cell count of $partition has no spare count"
    }
    incr tile_cells [expr {[llength $instances] * $partition_cells}]
    incr tile_slvt [expr {[llength $instances] * $partition_slvt}]
    incr tile_spares [expr {[llength $instances] * $partition_spares}]
  }
  if {[llength [dict keys $partitions]] != 2} {
    stop "partitions found: [dict keys $partitions]"
  }
  check {$tile_slvt <= $slvt_limit * $tile_cells} \
    [format "whole tile: SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $tile_slvt $tile_cells \
      [expr {100.0 * $tile_slvt / $tile_cells}] [expr {100 * $slvt_limit}]]
  set tile_logic [expr {$tile_cells - $tile_spares}]
  puts [format "info  whole tile: cells %d with %d spares, %d without; SLVT %.2f%% with spares, %.2f%% without" \
    $tile_cells $tile_spares $tile_logic [expr {100.0 * $tile_slvt / $tile_cells}] [expr {100.0 * $tile_slvt / $tile_logic}]]

  # top-level space: what the partitions and the keep-out leave of the die,
  # in the base outline and in the second revision; the named regions of top
  # logic are part of it
  lassign [box_microns [$block getDieArea]] - - width height
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_boxes [box_microns [$inst getBBox]]
    }
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [box_microns [$blockage getBBox]]
  }
  set region_boxes {}
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      lappend region_boxes [box_microns $boundary]
    }
  }
  if {[llength $keepouts] != 1 || [llength $region_boxes] != 2 || [llength $partition_boxes] != 5} {
    stop "expected five partitions, one keep-out and two regions: [llength $partition_boxes], [llength $keepouts], [llength $region_boxes]"
  }
}

# every gap is at most as wide as the largest empty square that fits in
# it, so the largest empty square of the top-level space is the widest gap
proc widest_gap {width height obstacles} {
  set xs [list 0.0 $width]
  set ys [list 0.0 $height]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > 0 && $x < $width} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > 0 && $y < $height} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]

  # blocked grid cells, summed from the south-west corner
  for {set i 0} {$i <= $columns} {incr i} {
    set sum($i,0) 0
  }
  for {set j 0} {$j <= $rows} {incr j} {
    set sum(0,$j) 0
  }
  for {set i 1} {$i <= $columns} {incr i} {
    set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2}]
    for {set j 1} {$j <= $rows} {incr j} {
      set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2}]
      set blocked 0
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set blocked 1
          break
        }
      }
      set sum($i,$j) [expr {$blocked + $sum([expr {$i - 1}],$j) + $sum($i,[expr {$j - 1}]) - $sum([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }

  set best 0.0
  set best_box {}
  for {set i0 0} {$i0 < $columns} {incr i0} {
    for {set i1 [expr {$i0 + 1}]} {$i1 <= $columns} {incr i1} {
      for {set j0 0} {$j0 < $rows} {incr j0} {
        for {set j1 [expr {$j0 + 1}]} {$j1 <= $rows} {incr j1} {
          if {$sum($i1,$j1) - $sum($i0,$j1) - $sum($i1,$j0) + $sum($i0,$j0) > 0} {
            break
          }
          set side [expr {min([lindex $xs $i1] - [lindex $xs $i0], [lindex $ys $j1] - [lindex $ys $j0])}]
          if {$side > $best} {
            set best $side
            set best_box [list [lindex $xs $i0] [lindex $ys $j0] [lindex $xs $i1] [lindex $ys $j1]]
          }
        }
      }
    }
  }
  list $best $best_box
}

if {$level eq "saca_tile"} {

  # the second revision: the north strip removed, and the partitions with
  # the regions around them moved south as far as the south channel allows
  set shift [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 1}]]
  set ceded_height [expr {(1.0 - $strip_share) * $height}]
  set moved {}
  foreach box [concat $partition_boxes $region_boxes] {
    lassign $box x0 y0 x1 y1
    lappend moved [list $x0 [expr {max(0.0, $y0 - $shift)}] $x1 [expr {$y1 - $shift}]]
  }
  set highest [tcl::mathfunc::max {*}[lmap box $moved {lindex $box 3}]]
  check {$highest <= $ceded_height + 1e-3} \
    [format "second revision: partitions moved south by %.2f um end at %.2f um, under the new north edge at %.2f um" \
      $shift $highest $ceded_height]

  set moved_partitions [lrange $moved 0 [expr {[llength $partition_boxes] - 1}]]
  foreach {revision die_height obstacles} [list \
    base $height [concat $partition_boxes $keepouts] \
    second $ceded_height [concat $moved_partitions $keepouts]] {
    lassign [widest_gap $width $die_height $obstacles] gap box
    check {$gap <= $channel_limit + 1e-3} \
      [format "%s revision (%.2f x %.2f um): widest top-level gap %.2f um, in %s (at most %.0f um)" \
        $revision $width $die_height $gap [lmap value $box {format %.2f $value}] $channel_limit]
  }
}

# the second revision as built: its outline against the base's, its gaps,
# the keep-out and the pins' edges, which no floorplan check holds here
if {$level eq "saca_tile_ceded"} {
  if {![file exists $::env(BASE_DEF)]} {
    stop "no base DEF $::env(BASE_DEF)"
  }
  set base_die {}
  set channel [open $::env(BASE_DEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> base_units]} {
    } elseif {[regexp {^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> bx0 by0 bx1 by1]} {
      set base_die [list $bx0 $by0 $bx1 $by1]
      break
    }
  }
  close $channel
  if {$base_die eq "" || ![info exists base_units]} {
    stop "no UNITS or DIEAREA in $::env(BASE_DEF)"
  }
  lassign [lmap value $base_die {expr {$value / double($base_units)}}] bx0 by0 bx1 by1
  set base_height [expr {$by1 - $by0}]
  set strip [expr {$strip_share * $base_height}]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($units)}]
  lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
  check {abs($x0 - $bx0) < 1e-6 && abs($x1 - $bx1) < 1e-6 && abs($y0 - $by0) < 1e-6 && $y1 <= $by1 - $strip + 1e-6
         && $y1 > $by1 - $strip - $grid} \
    [format "outline (%.3f %.3f) to (%.3f %.3f) um: the base's (%.3f %.3f) to (%.3f %.3f) less %.3f um (0.07 x %.3f) at the north" \
      $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1 [expr {$by1 - $y1}] $base_height]

  lassign [widest_gap $width $height [concat $partition_boxes $keepouts]] gap box
  check {$gap <= $channel_limit + 1e-3} \
    [format "widest top-level gap %.2f um, in %s (at most %.0f um)" \
      $gap [lmap value $box {format %.2f $value}] $channel_limit]

  # keep-out: a square of 0.12 x width in the south-east corner, with no
  # cell and no signal wire in it
  set keepout_share 0.12
  lassign [lindex $keepouts 0] kx0 ky0 kx1 ky1
  set side [expr {$kx1 - $kx0}]
  check {abs($side - ($ky1 - $ky0)) < 1e-3 && $side >= $keepout_share * $width - 1e-3 && $side <= $keepout_share * $width + 0.5
         && abs($kx1 - $width) < 1e-3 && abs($ky0) < 1e-3} \
    [format "keep-out %.3f um square at (%.3f %.3f), 0.12 x width = %.3f um, in the south-east corner" \
      $side $kx0 $ky0 [expr {$keepout_share * $width}]]
  proc in_keepout {x0 y0 x1 y1} {
    lassign [lindex $::keepouts 0] kx0 ky0 kx1 ky1
    expr {[microns $x1] > $kx0 && [microns $x0] < $kx1 && [microns $y1] > $ky0 && [microns $y0] < $ky1}
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders [$inst getName]
    }
  }
  check {[llength $intruders] == 0} "keep-out free of cells: [llength $intruders] inside [lrange $intruders 0 4]"
  set intruders {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {![in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend intruders [$net getName]
        break
      }
    }
  }
  check {[llength $intruders] == 0} "keep-out free of signal wires: [llength $intruders] nets inside [lrange $intruders 0 4]"

  # every pin on its edge and layer
  set side_rules {in_* west {M4 M6} out_* east {M4 M6} reg_* north M7 clk south M7 rst_n south M7 scan_* south M7}
  set misplaced {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend misplaced "$name ([llength $boxes] shapes)"
      continue
    }
    set box [lindex $boxes 0]
    lassign [box_microns $box] px0 py0 px1 py1
    set edge [expr {$px0 <= $x0 + 1e-3 ? "west" : $px1 >= $x1 - 1e-3 ? "east" : $py0 <= $y0 + 1e-3 ? "south" : $py1 >= $y1 - 1e-3 ? "north" : "inside"}]
    set layer [[$box getTechLayer] getName]
    set rule ""
    foreach {pattern side layers} $side_rules {
      if {[string match $pattern $name]} {
        set rule [list $side $layers]
        break
      }
    }
    if {$rule eq "" || $edge ne [lindex $rule 0] || $layer ni [lindex $rule 1]} {
      lappend misplaced "$name ($edge $layer)"
    }
  }
  check {$pins > 0 && [llength $misplaced] == 0} \
    "$pins pins on their edges and layers (ingest west and egress east on M4 or M6, register port north, clock and test south on M7)[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
}

# held by the floorplan check on the same database, so not repeated here
if {$level eq "saca_tile"} {
  puts "skip  outline aspect, keep-out square, cells and wires in the keep-out, pin edges and layers: in the floorplan check"
} elseif {!$tile} {
  puts "skip  pin edge and layer: in the floorplan check"
}

puts "[expr {$failures == 0 ? "TARGETS PASS" : "TARGETS FAIL"}] $level"
exit [expr {$failures > 0}]
