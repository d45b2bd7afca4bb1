# outline from the area at the target utilization, shaped for the tile
set area [floorplan_area]
make_outline {*}[lane_outline [expr {$area / $target_utilization}]]
puts [format "lane outline %.3f x %.3f um for %.1f um2 at %.0f%%" $core_width $core_height $area [expr {100 * $target_utilization}]]

# memories by role
set text_ram [lindex [find_macros fakeram_256x64*] 0]
set count_ram {}
set bank_rams {}
foreach inst [find_macros fakeram7_256x32*] {
  if {[string match -nocase *count* [$inst getName]]} {
    set count_ram $inst
  } else {
    lappend bank_rams $inst
  }
}
if {$text_ram eq "" || $count_ram eq "" || [llength $bank_rams] != 4} {
  fail "lane memories not found: text, counts and four banks"
}
set bank_rams [lsort -command compare_names $bank_rams]

# two columns along the west and east edges, flush with the north edge, pins
# inward toward the bucket file and the induce pipeline; text and counts sit
# lowest, nearest the load port and the spine
set west_column [list [lindex $bank_rams 0] [lindex $bank_rams 1] $text_ram]
set east_column [list [lindex $bank_rams 2] [lindex $bank_rams 3] $count_ram]

# stacked memories stand two rows apart: a pin at a memory's lower corner
# cannot be reached beside the obstruction of one that abuts it
set stack_gap [expr {2 * $row_height}]
set west_top $core_height
foreach inst $west_column {
  set west_top [expr {[place_macro_below $inst 0 $west_top MY] - $stack_gap}]
}
set east_top $core_height
foreach inst $east_column {
  set east_top [expr {[place_macro_below $inst [expr {$core_width - [macro_width $inst]}] $east_top R0] - $stack_gap}]
}

# every pin on the south edge, clear of the M5 straps
set_io_pin_constraint -region $pin_edge:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions $pin_edge 0.3 0.12 0.072 5.4 $core_width]
