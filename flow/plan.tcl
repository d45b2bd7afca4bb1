proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# the tile's width is the lane row with the ingest and egress channels, the
# first lane on the partition grid; its height is the width over 1.3
proc tile_outline {lane_width} {
  set ingest [expr {floor($::channel / $::partition_grid_x) * $::partition_grid_x}]
  set width [expr {$ingest + 4 * $lane_width + $::channel}]
  set height [expr {round($width / $::aspect_ratio / $::row_height) * $::row_height}]
  set keepout [snap_up [expr {$::keepout_share * $width}] $::partition_grid_x]
  list $ingest $width $height $keepout
}

# rows from the north: a north channel of at most 12 um, the lanes, the
# spine, the recursion row, and the south channel, which is the strip ceded
# later less the north channel, so that the second revision moves the
# partitions south by it and the lanes then end at the new north edge
proc tile_rows {height lane_height} {
  set lane_y [snap_up [expr {$height - $::channel - $lane_height}] $::partition_grid_y]
  set north [expr {$height - $lane_y - $lane_height}]
  set recursion_y [snap_up [expr {$::strip_share * $height - $north}] $::partition_grid_y]
  set spine [expr {$lane_y - $recursion_y - $::recursion_height}]
  list $lane_y $north $recursion_y $spine
}

# the lane's outline for a core area: the height that makes the tile 1.3:1
# with a full spine, solved from 4 A / h + channels = 1.3 (h_r + h + 12) / 0.93
# and then searched row by row for the grid's rounding
proc lane_outline {core_area} {
  set ingest [expr {floor($::channel / $::partition_grid_x) * $::partition_grid_x}]
  set a [expr {$::aspect_ratio / (1.0 - $::strip_share)}]
  set b [expr {$a * ($::recursion_height + $::channel) - $ingest - $::channel}]
  set height [expr {(-$b + sqrt($b * $b + 16.0 * $a * $core_area)) / (2.0 * $a)}]
  set best {}
  for {set step -40} {$step <= 40} {incr step} {
    set h [expr {round($height / $::row_height + $step) * $::row_height}]
    set w [snap_up [expr {$core_area / $h}] $::partition_grid_x]
    lassign [tile_outline $w] - - tile_height
    lassign [tile_rows $tile_height $h] - - - spine
    if {$spine < 0 || $spine > $::channel + 1e-6} {
      continue
    }
    set score [expr {($::channel - $spine) + abs($w * $h - $core_area) / $w}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $w $h]
    }
  }
  if {$best eq ""} {
    error "no lane outline fits a core of $core_area um2"
  }
  lrange $best 1 2
}

# the recursion partition's height is set by its memories, its width by area
proc recursion_outline {core_area} {
  list [snap_up [expr {$core_area / $::recursion_height}] $::partition_grid_x] $::recursion_height
}

# edge ranges kept free of pins over a pair of supply straps that cross the
# edge: pdngen draws the straps after the pins are placed and does not go
# round them, so a pin there lies on a strap or too near it to be routed
proc strap_exclusions {edge offset width spacing pitch length} {
  set clearance 0.1
  set ranges {}
  for {set start [expr {$offset - $width / 2}]} {$start < $length} {set start [expr {$start + $pitch}]} {
    set from [expr {max(0.0, $start - $clearance)}]
    set to [expr {min($length, $start + 2 * $width + $spacing + $clearance)}]
    lappend ranges -exclude [format "%s:%.3f-%.3f" $edge $from $to]
  }
  return $ranges
}
