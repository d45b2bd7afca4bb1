set side $::env(SIDE)
set corner $::env(CORNER)
set level $::env(LEVEL)

proc fail {message} {
  puts "MODEL TIMING FAIL $::level $::corner $::side: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

# one corner's libraries only, so that no arc can take another corner's table
foreach lib $::env(LIBS) {
  read_liberty [need $lib]
}

# a message that names an object missing from the design means the file
# was written for another netlist
proc run_quiet {label script} {
  set ::script_done 0
  with_output_to_variable messages "$script\nset ::script_done 1"
  puts -nonewline $messages
  if {!$::script_done} {
    fail "$label did not finish"
  }
  foreach line [split $messages \n] {
    if {[regexp {not found|has no (pin|node)|[Ee]rror} $line]} {
      fail "$label: $line"
    }
  }
}

if {$side eq "block"} {
  # the block's own netlist and parasitics under the constraints that wrote
  # the model, with the SPEF read again after them as the model's session did
  read_verilog [need $::env(NETLIST)]
  link_design $::env(TOP)
  run_quiet "parasitics" [list read_spef [need $::env(SPEF)]]
  set ::clock_tree_built 1
  run_quiet "constraints" [list read_sdc [need $::env(SDC)]]
  run_quiet "parasitics" [list read_spef $::env(SPEF)]
} else {
  # the model in a wrapper of one instance, as the chip reads it; its clock
  # pins take no latency, which the arcs already hold
  read_liberty [need $::env(MODEL_LIB)]
  read_verilog [need $::env(WRAPPER)]
  link_design readback_wrapper
  set model_cells [get_cells -quiet u_block]
  if {[llength $model_cells] != 1 || [get_property [lindex $model_cells 0] ref_name] ne $::env(TOP)} {
    fail "the wrapper did not link the model $::env(TOP)"
  }
  run_quiet "model constraints" [list read_sdc [need $::env(MODEL_SDC)]]
}

# every timed port at its clock's edge, so that slack is the arc itself
# against the period and the uncertainty
run_quiet "port delays" [list read_sdc [need $::env(PORTS_SDC)]]

set channel [open [need $::env(PORTS)]]
set ports [split [string trim [read $channel]] \n]
close $channel

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "-\t-"
  }
  set end [lindex $ends 0]
  return [format "%.2f\t%.2f" [get_property $end slack] [get_property $end arrival]]
}

set output [open $::env(OUT) w]
set timed 0
foreach entry $ports {
  lassign [split $entry \t] kind name clock
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no port $name"
  }
  foreach edge {rise fall} {
    foreach delay {max min} {
      if {$kind eq "input"} {
        set slack [worst_slack -${edge}_from $port -path_delay $delay]
      } else {
        set slack [worst_slack -${edge}_to $port -path_delay $delay]
      }
      if {![string match "-*" $slack]} {
        incr timed
      }
      puts $output "$kind\t$name\t$clock\t$edge\t$delay\t$slack"
    }
  }
}
close $output
puts "MODEL TIMING DONE $level $corner $side: [llength $ports] ports, $timed arcs timed"
