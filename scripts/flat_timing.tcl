set step $::env(STEP)
set corner $::env(CORNER)

proc fail {message} {
  puts "FLAT TIMING FAIL $message"
  exit 1
}

foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    fail "no library $lib"
  }
  read_liberty $lib
}

# a level's parasitics estimated from its placed database, written as SPEF
# so that the flat session reads them as it will read the extracted ones;
# no constraints are read, because nets held by case analysis in one mode
# would then be left out
if {$step eq "estimate"} {
  read_db $::env(DATABASE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics written for $::env(DATABASE)"
  }
  puts "estimated parasitics of $::env(DATABASE) in $::env(SPEF)"
  exit 0
}

# every level's netlist, the top linked flat over the partitions
set mode $::env(MODE)
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# parasitics of each level, the partitions' at each of their instances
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

# a constraint that matches nothing in the flat netlist fails the check;
# with the routed layouts the clocks propagate, and the port budgets count
# from the registers' mean clock arrival, as in the flow after the tree, so
# the parasitics are read first
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
with_output_to_variable messages {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
}
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    fail "$mode $corner: constraint matches nothing: $line"
  }
}

if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the tile's constraints meet the memories only inside the partitions'
# timing views, so the partitions' 10% derate on their typical-only views
# is set here again for the flat netlist
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories] == 0} {
  fail "no memory cells in the libraries read"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# a driver without parasitics means that a level's file missed the netlist;
# tie cells and outputs without a load need none
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set listed 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set listed 1
    continue
  }
  if {[string match Found* $line]} {
    set listed 0
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  if {![get_property $pin is_port] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
    continue
  }
  lappend missing $name
}
if {![info exists count]} {
  fail "parasitic annotation not read"
}
puts "drivers without parasitics: $count, of which [llength $missing] drive a load"
if {[llength $missing] > 0} {
  fail "$mode $corner: [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report

if {[llength [find_timing_paths -path_delay max]] == 0 || [llength [find_timing_paths -path_delay min]] == 0} {
  fail "$mode $corner: no timed path"
}
# the paths between the partitions and the top, group by group; a group
# with no timed path fails
set crossing_groups {
  "dispatch to lane" {u_lane*/load_*}
  "lane to recursion" {u_lane*/reduce_*}
  "recursion to lane" {u_lane*/order_*}
  "drain to egress" {u_lane*/drain_*}
}
set crossing_failures {}
foreach {label pattern} $crossing_groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    fail "$mode $corner: no pins $pattern"
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend crossing_failures "$label has no $delay path"
      lappend slacks nan
      continue
    }
    set slack [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
    lappend slacks $slack
    if {$slack < 0} {
      lappend crossing_failures [format "%s %s slack %.1f ps" $label $delay $slack]
    }
  }
  puts [format "crossing %s (%s, %d pins): setup %s ps, hold %s ps" $label $pattern [llength $pins] \
    [lindex $slacks 0] [lindex $slacks 1]]
}
if {[llength $crossing_failures] > 0} {
  fail "$mode $corner: [join $crossing_failures {, }]"
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure]} {
    fail "$mode $corner: slack not read ($figure)"
  }
}
set figures [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps; parasitics %s, %s clocks" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $::env(PARASITICS) $::env(CLOCKS)]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail $figures
}
puts "FLAT TIMING PASS $figures"
