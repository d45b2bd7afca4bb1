write_partition_lef $view_dir/$view.lef

# the keep-out is the chip's, so the abstract leaves it open on every layer,
# and it blocks no layer above the tile's own, which the chip routes over
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts [lsort -unique $keepouts]
if {[llength $keepouts] != 1} {
  fail "expected one keep-out in the south-east corner, found [llength $keepouts]: $keepouts"
}
lassign [lindex $keepouts 0] kx0 ky0 kx1 ky1
proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::units)}]}
}
set around [list [microns [list 0 0 $kx0 [$die yMax]]] [microns [list $kx0 $ky1 [$die xMax] [$die yMax]]]]
set die_x [expr {[$die xMax] / double($units)}]
set die_y [expr {[$die yMax] / double($units)}]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

set channel [open $view_dir/$view.lef]
set lines [split [read $channel] \n]
close $channel
set result {}
set above 0
set in_obstruction 0
set cut 0
set dropped {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set above [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
    if {$above} {
      lappend dropped $layer_name
      continue
    }
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$above} {
      continue
    }
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $die_x && $y1 >= $die_y} {
      foreach rect $around {
        lappend result "${indent}RECT  [join $rect] ;"
      }
      incr cut
      continue
    }
  }
  lappend result $line
}
if {$cut == 0} {
  fail "no obstruction over the die in $view_dir/$view.lef"
}
set channel [open $view_dir/$view.lef w]
puts -nonewline $channel [join $result \n]
close $channel
puts "abstract: keep-out left open on $cut layers, no obstruction on [join $dropped {, }]"
