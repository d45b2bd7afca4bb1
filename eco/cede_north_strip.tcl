source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set row_step [expr {round($row_height * $units)}]
set site_step [expr {round($site_width * $units)}]
set halo [expr {round($macro_row_halo * $units)}]

proc microns {value} {
  format %.3f [expr {$value / double($::units)}]
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# rows as the floorplan makes them: full rows over the core, cut around the
# partitions by the halo and at the keep-out's west edge, and none above the
# lane row; a list of {y x0 x1}
proc planned_rows {die_width die_height partitions keepout} {
  set lane_top [tcl::mathfunc::max {*}[lmap name $::lanes {lindex [dict get $partitions $name] 3}]]
  set row_end [expr {($die_width / $::site_step) * $::site_step}]
  set result {}
  for {set y 0} {$y + $::row_step <= $die_height && $y < $lane_top} {incr y $::row_step} {
    set cuts {}
    foreach box [dict values $partitions] {
      lassign $box x0 y0 x1 y1
      if {$y < $y1 + $::halo && $y + $::row_step > $y0 - $::halo} {
        lappend cuts [list [expr {$x0 - $::halo}] [expr {$x1 + $::halo}]]
      }
    }
    lassign $keepout kx0 ky0 kx1 ky1
    if {$y < $ky1 && $y + $::row_step > $ky0} {
      lappend cuts [list $kx0 [expr {$kx1 + $::site_step}]]
    }
    set free [list [list 0 $row_end]]
    foreach cut $cuts {
      lassign $cut c0 c1
      set pieces {}
      foreach piece $free {
        lassign $piece p0 p1
        if {$c1 <= $p0 || $c0 >= $p1} {
          lappend pieces $piece
          continue
        }
        set left_end [expr {($c0 / $::site_step) * $::site_step}]
        set right_start [expr {(($c1 + $::site_step - 1) / $::site_step) * $::site_step}]
        if {$left_end > $p0} {
          lappend pieces [list $p0 $left_end]
        }
        if {$right_start < $p1} {
          lappend pieces [list $right_start $p1]
        }
      }
      set free $pieces
    }
    foreach piece [lsort -integer -index 0 $free] {
      lappend result [list $y {*}$piece]
    }
  }
  return $result
}

# base outline, partitions and keep-out
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set partitions {}
set lanes {}
set recursion ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    saca_lane {
      lappend lanes [$inst getName]
      dict set partitions [$inst getName] [box_of $inst]
    }
    saca_recursion {
      set recursion [$inst getName]
      dict set partitions [$inst getName] [box_of $inst]
    }
  }
}
if {[llength $lanes] != 4 || $recursion eq ""} {
  fail "partitions found: [dict keys $partitions]"
}
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  fail "[llength $blockages] placement blockages, not the keep-out alone"
}
set keepout [box_of [lindex $blockages 0]]

# the row rule must give the base's own rows before it makes the new ones
set base_rows [lsort -integer -index 0 [lsort -integer -index 1 [lmap row [$block getRows] {
  lassign [box_of $row] x0 y0 x1
  list $y0 $x0 $x1
}]]]
if {[planned_rows $die_width $die_height $partitions $keepout] ne $base_rows} {
  fail "the row rule does not give the base's rows"
}

# the strip is 0.07 of the height, rounded up to the manufacturing grid;
# the partitions move south by the south channel, the recursion
# partition's height above the die's edge
set strip_share 0.07
set grid [$tech getManufacturingGrid]
set strip [expr {int(ceil($strip_share * $die_height / $grid)) * $grid}]
set new_height [expr {$die_height - $strip}]
lassign [dict get $partitions $recursion] - shift - recursion_top
set lane_x0 [tcl::mathfunc::min {*}[lmap name $lanes {lindex [dict get $partitions $name] 0}]]
set lane_x1 [tcl::mathfunc::max {*}[lmap name $lanes {lindex [dict get $partitions $name] 2}]]
set lane_bottom [tcl::mathfunc::min {*}[lmap name $lanes {lindex [dict get $partitions $name] 1}]]
set lane_top [tcl::mathfunc::max {*}[lmap name $lanes {lindex [dict get $partitions $name] 3}]]
if {$lane_top - $shift > $new_height} {
  fail "the lane row ends at [microns [expr {$lane_top - $shift}]] um after the move, above the new edge at [microns $new_height] um"
}
if {$shift % $row_step != 0} {
  fail "the south channel of [microns $shift] um is no whole number of rows"
}
set summary [open $level_dir/reports/cede_summary.txt w]
proc tell {line} {
  puts $line
  puts $::summary $line
}
tell "base die [microns $die_width] x [microns $die_height] um; strip [microns $strip] um; new die\
  [microns $die_width] x [microns $new_height] um; partitions south by [microns $shift] um"

set moves [open $level_dir/reports/cede_moves.txt w]
puts $moves "cell\tmaster\tfrom_x\tfrom_y\tto_x\tto_y\thow"

# edits from here on are followed by the global router
foreach {layer adjustment} $layer_adjustments {
  if {[$tech findLayer $layer] ne "NULL"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
remove_fillers
global_route -start_incremental

set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# outline and tracks
set die [odb::new_Rect 0 0 $die_width $new_height]
$block setDieArea $die
$block setCoreArea $die
foreach track_grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $track_grid
}
source $platform/openRoad/make_tracks.tcl

# partitions move as whole instances
set moved_partitions {}
foreach {name box} $partitions {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $box 0] [expr {[lindex $box 1] - $shift}]
  $inst setPlacementStatus $status
  dict set moved_partitions $name [box_of $inst]
  puts $moves "$name\t[[$inst getMaster] getName]\t[microns [lindex $box 0]]\t[microns [lindex $box 1]]\t[microns [lindex $box 0]]\t[microns [expr {[lindex $box 1] - $shift}]]\tpartition"
}

# the spine between the recursion partition and the lanes moves with them
# over the lanes' width, so its cells, the clock trunk among them, keep
# their places against the partitions' pins and each other; an odd number
# of rows puts each cell in a row of the other orientation
set mirror [expr {($shift / $row_step) % 2}]
set flip {R0 MX MX R0 MY R180 R180 MY}
set spine_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  if {$y0 >= $recursion_top && $y1 <= $lane_bottom && $centre > $lane_x0 && $centre < $lane_x1} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$mirror} {
      $inst setOrient [dict get $flip [$inst getOrient]]
    }
    $inst setLocation $x0 [expr {$y0 - $shift}]
    $inst setPlacementStatus $status
    dict set spine_cells [$inst getName] 1
  }
}
tell "spine: [dict size $spine_cells] cells, taps included, moved south with the partitions"

# rows of the new outline
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set rows [planned_rows $die_width $new_height $moved_partitions $keepout]
set index 0
foreach row $rows {
  lassign $row y x0 x1
  set orientation [expr {($y / $row_step) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_[expr {$y / $row_step}]_[incr index] $site $x0 $y $orientation HORIZONTAL \
    [expr {($x1 - $x0) / $site_step}] $site_step
}
tell "rows: [llength $base_rows] in the base, [llength $rows] in the new outline"

# north pins on the new edge: same layer, same x, same size
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box yMax] >= $die_height - $site_step} {
        lappend north_pins [list [$bterm getName] [[$pin_box getTechLayer] getName] \
          [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] \
          [expr {([$pin_box xMax] - [$pin_box xMin]) / double($units)}] [expr {([$pin_box yMax] - [$pin_box yMin]) / double($units)}]]
      }
    }
  }
}
foreach pin $north_pins {
  lassign $pin name layer x width height
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$new_height / double($units) - $height / 2.0}]] \
    -pin_size [list $width $height]
}
tell "north pins on the new edge: [llength $north_pins]"

# no signal wire below the edge layer in the sliver between the lanes and
# the new edge, where it would stand within a quarter micron of the block
# that abuts in the north; the north pins come down over the lanes on M7
set edge_level [[$tech findLayer $edge_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $edge_level} {
    odb::dbObstruction_create $block $layer $lane_x0 [expr {$lane_top - $shift}] $lane_x1 $new_height
  }
}

# cells left outside the rows, on top of another cell, or moved with the
# spine into a named region of other cells
set region_boxes {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}
set row_pieces {}
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1
  dict lappend row_pieces $y0 [list $x0 $x1]
}
set displaced {}
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set inside 0
  if {$y1 - $y0 == $row_step && [dict exists $row_pieces $y0]} {
    foreach piece [dict get $row_pieces $y0] {
      if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
        set inside 1
        break
      }
    }
  }
  if {$inside && [dict exists $spine_cells [$inst getName]]} {
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    dict for {region boxes} $region_boxes {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set overlaps [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
        set within [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
        if {($region eq $own && !$within) || ($region ne $own && $overlaps)} {
          set inside 0
        }
      }
    }
  }
  if {$inside} {
    dict lappend by_row $y0 [list $x0 $x1 $inst]
  } else {
    dict set displaced [$inst getName] $inst
  }
}
dict for {y cells} $by_row {
  set last_end -1
  set last {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {$x0 < $last_end} {
      # the spine cell gives way to the cell that stayed
      set loser [expr {[dict exists $spine_cells [$inst getName]] ? $inst : $last}]
      dict set displaced [$loser getName] $loser
    }
    if {$x1 > $last_end} {
      set last_end $x1
      set last $inst
    }
  }
}

# taps that lost their row go; the rows that stay keep theirs
set taps_removed 0
dict for {name inst} $displaced {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [dict get $before $name] x y
    puts $moves "$name\t$tap_cell\t[microns $x]\t[microns $y]\t-\t-\tremoved"
    odb::dbInst_destroy $inst
    dict unset displaced $name
    incr taps_removed
  }
}

# a cell on a north pin over a lane is placed again too, since the channel
# that took its wire to the pin is gone
set input_pin_cells {}
foreach pin $north_pins {
  set bterm [$block findBTerm [lindex $pin 0]]
  set x [expr {round([lindex $pin 2] * $units)}]
  if {$x <= $lane_x0 || $x >= $lane_x1} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    dict set displaced [[$iterm getInst] getName] [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      dict set input_pin_cells [[$iterm getInst] getName] 1
    }
  }
}

# where the grade's settings ask for it, a cell in a side channel north of
# the spine that a moved input-pin cell drives is placed again too: the
# pin's cell lands in the spine, and a load left at the top of the side
# channel puts a run of about 250 um on one net (run R23)
if {$cede_move_side_loads} {
  set side_loads 0
  foreach name [dict keys $input_pin_cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$other getName] eq $name || [[$other getMaster] isBlock] || [dict exists $displaced [$other getName]]} {
          continue
        }
        lassign [box_of $other] x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {($centre < $lane_x0 || $centre > $lane_x1) && $y0 >= $lane_bottom - $shift} {
          dict set displaced [$other getName] $other
          incr side_loads
        }
      }
    }
  }
  tell "side-channel loads of moved input-pin cells placed again: $side_loads"
}

# a spare cluster with a displaced cell moves whole, to the row place
# nearest its old centre outside the named regions, so it stays a cluster
# for a later metal-only change; the legalizer then seats its cells there
set spare_clusters {}
dict for {name inst} $displaced {
  if {[regexp {^spare_([a-z0-9]+)_} $name -> cluster]} {
    dict set spare_clusters $cluster 1
  }
}
set spare_moved {}
foreach cluster [dict keys $spare_clusters] {
  set members {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lappend members $inst
      lassign [dict get $before [$inst getName]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set old_x [expr {$sum_x / [llength $members]}]
  set old_y [expr {$sum_y / [llength $members]}]
  set best {}
  dict for {y pieces} $row_pieces {
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 < 8 * $site_step * 5} {
        continue
      }
      set x [expr {min(max($old_x, $x0 + 10 * $site_step), $x1 - 20 * $site_step)}]
      set in_region 0
      dict for {region boxes} $region_boxes {
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            set in_region 1
          }
        }
      }
      if {$in_region} {
        continue
      }
      set distance [expr {hypot($x - $old_x, $y - $old_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    fail "no row place for spare cluster $cluster"
  }
  lassign $best distance target_x target_y
  set slot 0
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$target_x + ($slot % 5) * 3 * $site_step}] [expr {$target_y + ($slot / 5 - 1) * $row_step}]
    dict unset displaced [$inst getName]
    dict set spare_moved [$inst getName] $inst
    incr slot
  }
  tell [format "spare cluster %s: %d cells moved %.1f um to (%s, %s)" $cluster [llength $members] \
    [expr {$distance / double($units)}] [microns $target_x] [microns $target_y]]
}

source eco/place_displaced.tcl
dict for {name inst} $spare_moved {
  dict set displaced $name $inst
}

# the legalizer checks the result, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $displaced [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y orient
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y && $orient eq [$inst getOrient]} {
    continue
  }
  incr moved_cells
  set how [expr {[dict exists $displaced $name] ? "placed again" : "spine"}]
  puts $moves "$name\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\t[microns $new_x]\t[microns $new_y]\t$how"
}
close $moves
tell "cells placed again: [dict size $displaced]; taps removed: $taps_removed; cells moved in all: $moved_cells"

# the base's estimate of this placement ends here
if {[info exists ::env(CEDE_ESTIMATE)]} {
  source eco/estimate_drive.tcl
  exit
}

# the top's grid over the new outline: rails on the new rows, straps cut at
# the new edge, and the partitions joined where they now stand
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net
pdngen -ripup
source flow/settings/${level}_grid.tcl
pdngen
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $level_dir/reports/grid_$net.rpt} message]} {
    fail "supply net $net: $message"
  }
}

# nets that lose their wires: those of moved cells, partitions and pins, and
# any wire in the strips whose content changed (the south channel, the old
# and new spine, and north of the new lane row)
set changed_bands [list \
  [list 0 $shift] \
  [list [expr {$recursion_top - $shift}] $lane_bottom] \
  [list [expr {$lane_top - $shift}] $die_height]]
set moved_pins {}
foreach pin $north_pins {
  dict set moved_pins [lindex $pin 0] 1
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set reason ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $partitions $name]} {
      set reason partition
      break
    }
    set inst [$iterm getInst]
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      set reason cell
      break
    }
  }
  if {$reason eq ""} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $moved_pins [$bterm getName]]} {
        set reason pin
      }
    }
  }
  set wire [$net getWire]
  if {$reason eq "" && $wire ne "NULL"} {
    set box [$wire getBBox]
    foreach band $changed_bands {
      if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
        set reason wire
        break
      }
    }
  }
  if {$reason ne ""} {
    dict incr touched $reason
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
tell "nets routed again: [::tcl::mathop::+ {*}[dict values $touched]] of [llength [$block getNets]]\
  ([join [lmap {key value} $touched {format "%s %d" $key $value}] {, }])"

global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_cede.rpt

# the grade's rules are judged first on the global routes, in a session of
# their own (eco/global_route_slew.tcl), since estimating parasitics from
# the routes here changes what the detailed router does next
if {$cede_global_route_report} {
  write_db $level_dir/cede_global_route.odb
}

detailed_route -output_drc $level_dir/reports/cede_drc.rpt -droute_end_iter $route_iterations -verbose 1

# rounds of repair by placement alone: a net of a displaced cell that
# breaks a slew or load limit on its routed wire weighs more, its displaced
# cells are placed again and their nets routed again
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/cede_round.spef
  read_spef $level_dir/cede_round.spef
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set broken {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    dict set broken [$net getName] $net
  }
  set cells {}
  dict for {net_name net} $broken {
    foreach iterm [$net getITerms] {
      if {[dict exists $displaced [[$iterm getInst] getName]]} {
        dict set cells [[$iterm getInst] getName] 1
        dict set net_weights $net_name [expr {[dict exists $net_weights $net_name] ? 1.3 * [dict get $net_weights $net_name] : 1.3}]
      }
    }
  }
  tell "repair round $round: [dict size $broken] nets over a slew or load limit, [dict size $cells] of their cells placed again"
  if {[dict size $cells] == 0} {
    break
  }
  global_route -start_incremental
  foreach name [dict keys $cells] {
    free_place $name
  }
  foreach name [dict keys $cells] {
    take_place $name
  }
  foreach name [dict keys $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $level_dir/reports/cede_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
file delete $level_dir/cede_round.spef
check_antennas -report_file $level_dir/reports/antenna_cede.rpt

# fill, supplies of the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the netlist stays as it was: no cell new, resized or gone but the taps
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
    fail "cell $name ($master) is new or resized"
  }
}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL" && $master ne $tap_cell} {
    fail "cell $name ($master) is gone"
  }
}
close $summary

# the second revision's files, written ahead of extraction
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_stage final
