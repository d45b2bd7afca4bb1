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

# outline and rows from the partitions' sizes
lassign [tile_outline $lane_width] ingest_channel width height keepout_side
make_outline $width $height
lassign [tile_rows $core_height $lane_height] lane_y north_channel recursion_y spine
if {$spine < 0 || $spine > $channel} {
  fail [format "the outline leaves a spine of %.2f um" $spine]
}
puts [format "tile outline %.3f x %.3f um, north channel %.2f, spine %.2f, south channel %.2f um" \
  $core_width $core_height $north_channel $spine $recursion_y]

set x $ingest_channel
foreach lane $lanes {
  place_macro_at $lane $x $lane_y R0
  set x [expr {$x + $lane_width}]
}

# the recursion partition ends one channel west of the keep-out, so the
# dispatch region lies west of it and the egress region above the keep-out
set recursion_x [snap_up [expr {$core_width - $keepout_side - $channel - $recursion_width}] $partition_grid_x]
if {$recursion_x < $dispatch_width_least} {
  fail [format "the dispatch region is %.2f um wide, under %.1f um" $recursion_x $dispatch_width_least]
}
place_macro_at $recursion $recursion_x $recursion_y R0
set recursion_east [expr {$recursion_x + $recursion_width}]
set recursion_north [expr {$recursion_y + $recursion_height}]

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

# pins: west and east pins inside the height that both revisions keep
set common_height [expr {(1.0 - $strip_share) * $core_height}]
set west_y0 $recursion_y
set west_y1 [expr {min($lane_y, $common_height)}]
set east_y0 $keepout_side
set east_y1 [expr {min($lane_y, $common_height)}]
set_io_pin_constraint -region left:$west_y0-$west_y1 -pin_names [get_ports {in_*}]
set_io_pin_constraint -region right:$east_y0-$east_y1 -pin_names [get_ports {out_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {reg_*}]
set_io_pin_constraint -region bottom:0-[expr {$core_width - $keepout_side}] -pin_names [get_ports {clk rst_n scan_*}]
place_pins -hor_layers $side_layers -ver_layers $edge_layer -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions top 2.0 0.544 0.448 10.8 $core_width] \
  {*}[strap_exclusions bottom 2.0 0.544 0.448 10.8 $core_width] \
  {*}[strap_exclusions left 0.513 0.288 0.096 5.4 $core_height] \
  {*}[strap_exclusions right 0.513 0.288 0.096 5.4 $core_height]
