# The partitions' port budgets from the tile's flat paths: for every data
# pin of each partition instance, the worst setup path through it, timed
# flat as scripts/flat_timing.tcl times the tile (same netlists, parasitics
# and constraints). An input pin's outside share is the path's arrival at
# the first cell inside the partition less the mean clock arrival at the
# partition's registers; an output pin's is the period less the required
# time at the last cell inside, counted from the same mean, less the setup
# uncertainty. Wires between the levels fall to the outside share. The
# shares are what the partition's constraints must give the outside so that
# the partition alone sees each path's flat slack.
#
# Environment: LIBS, NETLISTS, TOP, SPEFS (instance file pairs), SDC, REPORT.

proc fail {message} {
  puts "PORT BUDGET FAIL $message"
  exit 1
}

foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    fail "no library $lib"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design -hier $::env(TOP)
foreach {instance spef} $::env(SPEFS) {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories] == 0} {
  fail "no memory cells in the libraries read"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

set clock [get_clocks clk]
set period [get_property $clock period]
set uncertainty_ps 35.0

# mean clock arrival (ps) of an instance's rising-edge registers, every
# fifth register sampled, midway between early and late
proc mean_clock_arrival {instance} {
  set times {}
  set index 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match "$instance/*" $name]} {
      continue
    }
    if {[incr index] % 5 != 1} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    fail "no register clock arrival in $instance"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set instances {u_lane0 u_lane1 u_lane2 u_lane3 u_recursion}
set report [open $::env(REPORT) w]
puts $report "instance\tpin\tdirection\tflat_slack_ps\toutside_share_ps"
set rows 0
set groups {}
foreach instance $instances {
  set mean [mean_clock_arrival $instance]
  puts [format "%s: mean clock arrival %.1f ps" $instance $mean]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [regsub {^[^/]*/} $name {}]
    if {[string match clk $port] || [string match scan_* $port]} {
      continue
    }
    set direction [get_property $pin direction]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set inside {}
    foreach point [$end points] {
      lappend inside [expr {[string match "$instance/*" [get_full_name [$point pin]]] ? 1 : 0}] [expr {[$point arrival] * 1e12}]
    }
    if {$direction eq "input"} {
      # the first point inside
      set arrival ""
      foreach {in time} $inside {
        if {$in} {
          set arrival $time
          break
        }
      }
      if {$arrival eq ""} {
        continue
      }
      set share [expr {$arrival - $mean}]
    } else {
      # the last point inside before the path leaves
      set arrival ""
      set was 0
      foreach {in time} $inside {
        if {$in} {
          set arrival $time
        } elseif {$arrival ne ""} {
          break
        }
      }
      if {$arrival eq ""} {
        continue
      }
      set required [expr {$arrival + $slack}]
      set share [expr {$period + $mean - $uncertainty_ps - $required}]
    }
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $instance $port $direction $slack $share]
    incr rows
    # by partition, port group and direction: the largest share and the
    # least slack
    set kind [expr {[string match u_lane* $instance] ? "saca_lane" : "saca_recursion"}]
    set key [list $kind [regsub {_.*$} [regsub {\[.*$} $port {}] {}] $direction]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $share $slack $name]
    } else {
      lassign [dict get $groups $key] most least
      dict set groups $key [list [expr {max($most, $share)}] [expr {min($least, $slack)}] [expr {$share > $most ? $name : [lindex [dict get $groups $key] 2]}]]
    }
  }
}
close $report
if {$rows == 0} {
  fail "no path through a partition pin"
}
dict for {key value} $groups {
  lassign $key kind group direction
  lassign $value most least pin
  puts [format "budget %s %s %s: outside share up to %.1f ps (%s), least flat slack %.1f ps" $kind $group $direction $most $pin $least]
}
puts "PORT BUDGET DONE: $rows pins in $::env(REPORT)"
