# the drive that the second revision's wires need, estimated on the base:
# the displaced cells stand where the ECO places them, the long runs are
# priced on the layers that carry them, and every driver of a moved net
# whose slew misses the target gets the weakest size of its kind that
# meets it; the base tile then carries these sizes, since the ECO resizes
# nothing
set_wire_rc -signal -layers $cede_drive_layers
estimate_parasitics -placement

proc worst_input_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc usable {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# sizes of a cell's kind and threshold voltage, weakest first
proc stronger_sizes {master} {
  if {![regexp {^(.+)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
    return {}
  }
  set own [output_resistance $master]
  set sizes {}
  foreach name [lsort -unique [lmap cell [get_lib_cells */${kind}x*$flavour] {get_name $cell}]] {
    set resistance [output_resistance $name]
    if {[regexp "^${kind}x\[0-9\]+\[a-z\]*${flavour}\$" $name] && [usable $name] && $resistance < $own} {
      lappend sizes [list $name $resistance]
    }
  }
  lmap size [lsort -real -decreasing -index 1 $sizes] {lindex $size 0}
}

# nets with a displaced cell on them
set moved_nets {}
dict for {name inst} $displaced {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set moved_nets [$net getName] $net
    }
  }
}

set estimate [open $::env(CEDE_ESTIMATE).new w]
puts $estimate "net\tdriver\tfrom\tto\tslew_ps\tslew_after_ps\taction"
set sized 0
foreach net_name [lsort [dict keys $moved_nets]] {
  set net [dict get $moved_nets $net_name]
  set slew [worst_input_slew $net_name]
  if {$slew <= $cede_drive_target} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts $estimate [format "%s\t-\t-\t-\t%.1f\t%.1f\tkept, driven by a port or a partition" $net_name $slew $slew]
    continue
  }
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  set choice $master
  set after $slew
  foreach size [stronger_sizes $master] {
    replace_cell [get_cells $name] $size
    set choice $size
    set after [worst_input_slew $net_name]
    if {$after <= $cede_drive_target} {
      break
    }
  }
  set action [expr {$after <= $cede_drive_target ? "sized" : "sized, target missed"}]
  if {$choice eq $master} {
    set action "kept, no stronger size"
  } else {
    incr sized
  }
  puts $estimate [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" $net_name $name $master $choice $slew $after $action]
}
close $estimate
file rename -force $::env(CEDE_ESTIMATE).new $::env(CEDE_ESTIMATE)
tell "drive estimate: [dict size $moved_nets] moved nets, $sized drivers sized for a slew of $cede_drive_target ps"
close $summary
