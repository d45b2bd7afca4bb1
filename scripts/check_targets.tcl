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
if {$level ne "saca_tile"} {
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
}
if {$cells == 0} {
  stop "no standard cells in $::env(DATABASE)"
}
set counts [open $::env(COUNTS) w]
puts $counts "$cells $slvt"
close $counts
check {$slvt <= $slvt_limit * $cells} \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

# utilization of a partition in the checked database, every cell but fill
# included, under the ceiling; the start utilization is the floorplan's
# (STEP=start below)
if {$level ne "saca_tile"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  check {$utilization <= $utilization_ceiling} \
    [format "utilization %.1f%% in %s (%.1f of %.1f um2), at most %.0f%%" \
      [expr {100 * $utilization}] [file tail $::env(DATABASE)] $area $core_area [expr {100 * $utilization_ceiling}]]
}

if {$level eq "saca_tile"} {

  # SLVT over the whole tile, each partition counted at each of its instances
  set tile_cells $cells
  set tile_slvt $slvt
  foreach {partition instances} $partitions {
    if {![dict exists $::env(PARTITION_COUNTS) $partition] || ![file exists [dict get $::env(PARTITION_COUNTS) $partition]]} {
      stop "no cell count of $partition"
    }
    lassign [read [open [dict get $::env(PARTITION_COUNTS) $partition]]] partition_cells partition_slvt
    incr tile_cells [expr {[llength $instances] * $partition_cells}]
    incr tile_slvt [expr {[llength $instances] * $partition_slvt}]
  }
  if {[llength [dict keys $partitions]] != 2} {
    stop "partitions found: [dict keys $partitions]"
  }
  check {$tile_slvt <= $slvt_limit * $tile_cells} \
    [format "whole tile: SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $tile_slvt $tile_cells \
      [expr {100.0 * $tile_slvt / $tile_cells}] [expr {100 * $slvt_limit}]]

  # top-level space: what the partitions, the keep-out and the named regions
  # leave of the die, in the base outline and in the second revision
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

  foreach {revision die_height obstacles} [list \
    base $height [concat $partition_boxes $region_boxes $keepouts] \
    second $ceded_height [concat $moved $keepouts]] {
    lassign [widest_gap $width $die_height $obstacles] gap box
    check {$gap <= $channel_limit + 1e-3} \
      [format "%s revision (%.2f x %.2f um): widest top-level gap outside the named regions %.2f um, in %s (at most %.0f um)" \
        $revision $width $die_height $gap [lmap value $box {format %.2f $value}] $channel_limit]
  }
}

# held by the floorplan check on the same database, so not repeated here
if {$level eq "saca_tile"} {
  puts "skip  outline aspect, keep-out square, cells and wires in the keep-out, pin edges and layers: in the floorplan check"
} else {
  puts "skip  pin edge and layer: in the floorplan check"
}

puts "[expr {$failures == 0 ? "TARGETS PASS" : "TARGETS FAIL"}] $level"
exit [expr {$failures > 0}]
