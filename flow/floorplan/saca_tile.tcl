set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
set lanes [lmap name $lane_names {$block findInst $name}]
set recursion [$block findInst u_recursion]
if {"NULL" in $lanes || $recursion eq "NULL"} {
  fail "partitions u_lane0 to u_lane3 and u_recursion not found"
}
set lane_width [macro_width [lindex $lanes 0]]
set lane_height [macro_height [lindex $lanes 0]]
set recursion_width [macro_width $recursion]
set recursion_height [macro_height $recursion]

# frozen outline and partition origins; the lanes abut in their row
make_outline {*}$outline
foreach {name origin} $partition_origins {
  lassign $origin x y orientation
  lassign [place_macro_at [$block findInst $name] $x $y $orientation] x0 y0
  if {abs($x0 - $x) > 0.0005 || abs($y0 - $y) > 0.0005} {
    fail [format "partition %s landed at (%.3f, %.3f), not at its origin (%.3f, %.3f)" $name $x0 $y0 $x $y]
  }
}
lassign [dict get $partition_origins u_lane0] ingest_channel lane_y
lassign [dict get $partition_origins u_recursion] recursion_x recursion_y
for {set lane 1} {$lane < 4} {incr lane} {
  set x [lindex [dict get $partition_origins u_lane$lane] 0]
  if {abs($x - $ingest_channel - $lane * $lane_width) > 0.0005} {
    fail "u_lane$lane does not abut the lane west of it"
  }
}
set north_channel [expr {$core_height - $lane_y - $lane_height}]
set spine [expr {$lane_y - $recursion_y - $recursion_height}]
set recursion_east [expr {$recursion_x + $recursion_width}]
set recursion_north [expr {$recursion_y + $recursion_height}]
set east_channel [expr {$core_width - $ingest_channel - 4 * $lane_width}]
set keepout_channel [expr {$core_width - $keepout_side - $recursion_east}]
foreach {label value} [list north $north_channel spine $spine ingest $ingest_channel egress $east_channel \
                         "recursion to keep-out" $keepout_channel] {
  if {$value < 0 || $value > $channel + 1e-6} {
    fail [format "the %s channel is %.2f um, outside 0 to %.0f um" $label $value $channel]
  }
}
if {$recursion_x < $dispatch_width_least} {
  fail [format "the dispatch region is %.2f um wide, under %.1f um" $recursion_x $dispatch_width_least]
}
puts [format "tile outline %.3f x %.3f um, north channel %.2f, spine %.2f, south channel %.2f um" \
  $core_width $core_height $north_channel $spine $recursion_y]

# keep-out: no cells and no routing on any layer
set keepout [list [expr {$core_width - $keepout_side}] 0 $core_width $keepout_side]
lassign [lmap value $keepout {expr {round($value * $units)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# rows end at the keep-out's west edge, so no tap or end cap lands inside
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set sites [expr {($x0 - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# north channel: no rows, so that no top cell stands in the strip that the
# second revision cedes; the register port's wires cross it to their pins
set lane_top [expr {round(($lane_y + $lane_height) * $units)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $lane_top} {
    odb::dbRow_destroy $row
  }
}

# named top-logic regions
set region_boxes [dict create \
  dispatch [list 0 0 $recursion_x $recursion_north] \
  egress [list $recursion_east $keepout_side $core_width $recursion_north]]
foreach {name patterns} $regions {
  lassign [lmap value [dict get $region_boxes $name] {expr {round($value * $units)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    fail "region $name holds no cell ($patterns)"
  }
  puts "region $name: $members cells"
}

# pins: west and east inside the height that both revisions keep, north
# and south clear of the M7 straps
source flow/floorplan/pins/saca_tile.tcl
