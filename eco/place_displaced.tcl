# where a pin's wire meets the top-level space: a pin behind a partition
# (one that reaches to within a halo of it) counts at the partition's far
# edge, where its wire comes down over the partition on M7, and that way
# counts as a detour of its net
proc terminal_point {object} {
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set detour 0
  if {[string match *dbBTerm* $object]} {
    set nearest {}
    dict for {name partition} $::moved_partitions {
      lassign $partition px0 py0 px1 py1
      if {$x > $px0 && $x < $px1} {
        set from_bottom [expr {abs($y - $py0)}]
        set from_top [expr {abs($y - $py1)}]
        set gap [expr {min($from_bottom, $from_top)}]
        if {$gap <= $::halo && ($nearest eq "" || $gap < [lindex $nearest 0])} {
          set nearest [list $gap [expr {$from_top < $from_bottom ? $py0 : $py1}]]
        }
      }
    }
    if {$nearest ne ""} {
      set edge [lindex $nearest 1]
      set detour [expr {abs($y - $edge)}]
      set y $edge
    }
  }
  list $x $y $detour
}

# drive resistance of a net's driver; the outside drives an input pin with
# the driving cell of the constraints
proc output_resistance {master} {
  foreach lib_pin [get_lib_pins */$master/*] {
    if {[get_property $lib_pin direction] eq "output"} {
      return [get_property $lib_pin drive_resistance]
    }
  }
  return 0
}
set outside_resistance ""
foreach sdc [concat $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  set channel [open $sdc]
  if {[regexp {set_driving_cell\s+-lib_cell\s+(\S+)} [read $channel] -> driving_cell]} {
    set outside_resistance [output_resistance $driving_cell]
  }
  close $channel
}
if {$outside_resistance eq ""} {
  fail "no driving cell of the inputs in the constraints"
}

# wire resistance a micron, from the platform's values that the flow reads
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)} $rc_text -> wire_resistance]} {
  fail "no resistance of signal wire in $platform/setRC.tcl"
}

# nets of each displaced cell: the points that stay, the displaced cells
# on it and its driver's resistance
set partners {}
set position {}
dict for {name inst} $displaced {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
      continue
    }
    set points {}
    set others {}
    set resistance 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set resistance [output_resistance [[[$other getInst] getMaster] getName]]
      }
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      } elseif {[dict exists $displaced $other_name]} {
        lappend others $other_name
      } else {
        lappend points [terminal_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set resistance $outside_resistance
      }
      lappend points [terminal_point $bterm]
    }
    dict set nets [$net getName] [list $points $others $resistance [$net getName]]
  }
  dict set partners $name [dict values $nets]
  lassign [box_of $inst] x0 y0 x1 y1
  dict set position $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 0]
}

# first each goes to the mean of the centres of its nets, found for all of
# them together, so that a chain of buffers spreads along its path
for {set round 0} {$round < 50} {incr round} {
  dict for {name nets} $partners {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
      lassign $net points others
      foreach other $others {
        lappend points [dict get $position $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set sum_x [expr {$sum_x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set sum_y [expr {$sum_y + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      incr count
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0]
    }
  }
}

# free places in the rows, around every cell that stays
set row_boxes [lsort -integer -index 1 [lmap row [$block getRows] {box_of $row}]]
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $displaced [$inst getName]]} {
    lassign [box_of $inst] x0 y0 x1
    dict lappend occupied $y0 [list $x0 $x1]
  }
}
set gaps {}
for {set index 0} {$index < [llength $row_boxes]} {incr index} {
  lassign [lindex $row_boxes $index] rx0 ry rx1
  set start $rx0
  set free {}
  if {[dict exists $occupied $ry]} {
    foreach cell [lsort -integer -index 0 [dict get $occupied $ry]] {
      lassign $cell x0 x1
      if {$x1 <= $rx0 || $x0 >= $rx1} {
        continue
      }
      if {$x0 > $start} {
        lappend free [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {$start < $rx1} {
    lappend free [list $start $rx1]
  }
  dict set gaps $index $free
}

# a cell of a named region stays inside it, and no other cell enters it
proc allowed_pieces {gap inst row_y} {
  set pieces [list $gap]
  set group [$inst getGroup]
  set own [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
  dict for {region boxes} $::region_boxes {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set inside_rows [expr {$row_y >= $by0 && $row_y + $::row_step <= $by1}]
      set touching_rows [expr {$row_y < $by1 && $row_y + $::row_step > $by0}]
      set result {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$region eq $own} {
          if {$inside_rows && min($p1, $bx1) > max($p0, $bx0)} {
            lappend result [list [expr {max($p0, $bx0)}] [expr {min($p1, $bx1)}]]
          }
        } elseif {$touching_rows && $p0 < $bx1 && $p1 > $bx0} {
          if {$p0 < $bx0} {
            lappend result [list $p0 $bx0]
          }
          if {$p1 > $bx1} {
            lappend result [list $bx1 $p1]
          }
        } else {
          lappend result $piece
        }
      }
      set pieces $result
    }
  }
  return $pieces
}

# each cell then takes the free place where its nets' delays (driver and
# wire resistance against a capacitance that grows with the wire, which
# all share) are least in the sum of their fourth powers: that holds down
# the worst of them and shares a long path between the nets of a chain by
# the strength of their drivers; a net that broke a limit weighs more
proc net_spans {name} {
  set spans {}
  foreach net [dict get $::partners $name] {
    lassign $net points others resistance net_name
    foreach other $others {
      lappend points [dict get $::position $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set detour [::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 2}]]
    set weight [expr {[dict exists $::net_weights $net_name] ? [dict get $::net_weights $net_name] : 1.0}]
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $detour [expr {$weight * $resistance}]]
  }
  return $spans
}

proc place_cost {spans x y} {
  set cost 0.0
  foreach span $spans {
    lassign $span sx0 sx1 sy0 sy1 detour resistance
    set length [expr {(max($sx1, $x) - min($sx0, $x) + max($sy1, $y) - min($sy0, $y) + $detour) / double($::units)}]
    set delay [expr {$resistance * $length + 0.5 * $::wire_resistance * $length * $length}]
    set cost [expr {$cost + pow($delay, 4)}]
  }
  return $cost
}

proc take_place {name} {
  set inst [dict get $::displaced $name]
  set width [[$inst getMaster] getWidth]
  set spans [net_spans $name]
  lassign [dict get $::position $name] x0 y0
  set x0 [expr {round($x0 - $width / 2.0)}]

  # rows in the order of the least cost that each could offer
  set floors {}
  for {set index 0} {$index < [llength $::row_boxes]} {incr index} {
    lassign [lindex $::row_boxes $index] rx0 ry rx1
    if {$rx1 - $rx0 < $width} {
      continue
    }
    set x [expr {min(max($x0, $rx0), $rx1 - $width)}]
    lappend floors [list $index [place_cost $spans [expr {$x + $width / 2.0}] [expr {$ry + $::row_step / 2.0}]]]
  }
  set best {}
  foreach floor [lsort -real -index 1 $floors] {
    lassign $floor index least
    if {$best ne "" && $least >= [lindex $best 0]} {
      break
    }
    set ry [lindex $::row_boxes $index 1]
    set cy [expr {$ry + $::row_step / 2.0}]
    foreach piece [concat {*}[lmap gap [dict get $::gaps $index] {allowed_pieces $gap $inst $ry}]] {
      lassign $piece g0 g1
      set g0 [expr {(($g0 + $::site_step - 1) / $::site_step) * $::site_step}]
      if {$g1 - $g0 < $width} {
        continue
      }
      set x [expr {min(max($x0, $g0), $g1 - $width)}]
      set x [expr {$x - $x % $::site_step}]

      # no gap of one site is left, which the legalizer would refuse
      foreach candidate [list $x [expr {$x - $::site_step}] [expr {$x + $::site_step}]] {
        set left [expr {$candidate - $g0}]
        set right [expr {$g1 - $candidate - $width}]
        if {$left >= 0 && $right >= 0 && $left != $::site_step && $right != $::site_step} {
          set cost [expr {[place_cost $spans [expr {$candidate + $width / 2.0}] $cy] + 1e-3 * abs($candidate - $x0)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $index]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no free place for $name"
  }

  # the place is taken
  lassign $best - x index
  set ry [lindex $::row_boxes $index 1]
  set free {}
  foreach gap [dict get $::gaps $index] {
    lassign $gap g0 g1
    if {$x >= $g0 && $x + $width <= $g1} {
      if {$x > $g0} {
        lappend free [list $g0 $x]
      }
      if {$x + $width < $g1} {
        lappend free [list [expr {$x + $width}] $g1]
      }
    } else {
      lappend free $gap
    }
  }
  dict set ::gaps $index $free
  dict set ::position $name [list [expr {$x + $width / 2.0}] [expr {$ry + $::row_step / 2.0}] 0]
  dict set ::places $name [list $index $x [expr {$x + $width}]]

  set x_mirrored [expr {[$inst getOrient] in {MY R180}}]
  if {($ry / $::row_step) % 2} {
    $inst setOrient [expr {$x_mirrored ? "R180" : "MX"}]
  } else {
    $inst setOrient [expr {$x_mirrored ? "MY" : "R0"}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $ry
}

# a place given up joins the free places beside it
proc free_place {name} {
  lassign [dict get $::places $name] index x0 x1
  set free {}
  foreach gap [lsort -integer -index 0 [concat [dict get $::gaps $index] [list [list $x0 $x1]]]] {
    lassign $gap g0 g1
    if {[llength $free] > 0 && [lindex $free end 1] == $g0} {
      lset free end 1 $g1
    } else {
      lappend free $gap
    }
  }
  dict set ::gaps $index $free
}

# cells that an input pin drives choose first, since the outside driver is
# weak and its wire long already, then the others by their cost
set net_weights {}
set places {}
set order {}
dict for {name inst} $displaced {
  lassign [dict get $position $name] x y
  lappend order [list $name [place_cost [net_spans $name] $x $y] [dict exists $input_pin_cells $name]]
}
foreach entry [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 1 $order]] {
  take_place [lindex $entry 0]
}
