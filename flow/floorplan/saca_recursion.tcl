# outline from the area at the target utilization
set area [floorplan_area]
make_outline {*}[recursion_outline [expr {$area / $target_utilization}]]
puts [format "recursion outline %.3f x %.3f um for %.1f um2 at %.0f%%" $core_width $core_height $area [expr {100 * $target_utilization}]]

# memories of each engine by role
set engines {}
set arrays {}
foreach inst [find_macros *] {
  if {![regexp {^(.*engine[^.]*)\.} [$inst getName] -> engine]} {
    fail "memory [$inst getName] belongs to no engine"
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match fakeregfile_128x64* $master]} {
    dict set engines $engine pointers $inst
  } elseif {[string match fakeram7_256x32* $master]} {
    dict lappend arrays $engine $inst
  } elseif {[string match *count* $name]} {
    dict set engines $engine counts $inst
  } else {
    dict set engines $engine text $inst
  }
}
set engine_names [lsort [dict keys $engines]]
if {[llength $engine_names] != 2} {
  fail "expected two engines, found [llength $engine_names]"
}

# each engine holds four columns on the south edge, paired pin to pin across a
# logic channel: text over counts facing the first array, the second array
# facing the pointer file; engine 1 mirrors engine 0, and the two pointer
# files face the centre, where the arbiter sits
set columns {}
foreach engine $engine_names {
  set parts [dict get $engines $engine]
  set pair [lsort -command compare_names [dict get $arrays $engine]]
  lappend columns [list [list [dict get $parts counts] [dict get $parts text]] [lindex $pair 0] [lindex $pair 1] [list [dict get $parts pointers]]]
}
set used 0.0
foreach engine_columns $columns {
  foreach column $engine_columns {
    set used [expr {$used + [macro_width [lindex $column 0]]}]
  }
}
set channel [expr {($core_width - $used) / 5.0}]
set channel [expr {floor($channel / $site_width) * $site_width}]

# stacked memories stand two rows apart: a pin at a memory's lower corner
# cannot be reached beside the obstruction of one that abuts it
proc place_column {column x orientation} {
  set y 0.0
  foreach inst $column {
    place_macro_at $inst $x $y $orientation
    set y [expr {$y + [macro_height $inst] + 2 * $::row_height}]
  }
  return [expr {$x + [macro_width [lindex $column 0]]}]
}

lassign [lindex $columns 0] stack first second pointers
set x [place_column $stack 0.0 MY]
set x [place_column [list $first] [expr {$x + $channel}] R0]
set x [place_column [list $second] $x MY]
set x [place_column $pointers [expr {$x + $channel}] R0]

lassign [lindex $columns 1] stack first second pointers
set x [expr {$x + $channel}]
set x [place_column $pointers $x MY]
set x [place_column [list $second] [expr {$x + $channel}] R0]
set x [place_column [list $first] $x MY]
place_column $stack [expr {$core_width - [macro_width [lindex $stack 0]]}] R0

# pins on the north edge, each lane's ports under its lane, lane 0 westmost
set lanes 4
set share [expr {$core_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [get_ports [list "reduce_valid\[$lane\]" "reduce_ready\[$lane\]" "reduce_last\[$lane\]" \
    "order_valid\[$lane\]" "order_ready\[$lane\]" "order_last\[$lane\]"]]
  for {set bit [expr {18 * $lane}]} {$bit < 18 * ($lane + 1)} {incr bit} {
    lappend pins [get_ports "reduce_data\[$bit\]"]
  }
  for {set bit [expr {9 * $lane}]} {$bit < 9 * ($lane + 1)} {incr bit} {
    lappend pins [get_ports "order_data\[$bit\]"]
  }
  set x0 [expr {$lane * $share}]
  set x1 [expr {($lane + 1) * $share}]
  set_io_pin_constraint -region $pin_edge:$x0-$x1 -pin_names $pins
}
set_io_pin_constraint -region $pin_edge:* -pin_names [get_ports {clk rst scan_en scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions $pin_edge 0.3 0.12 0.072 5.4 $core_width]
