set level $::env(LEVEL)
set top $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source flow/settings/common.tcl
source flow/settings/$level.tcl
source flow/plan.tcl

# views at the corner of this session; the macros' Liberty comes last
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(PARTITION_DIR)/$partition/abstract/${partition}_$corner.lib
}

proc load_stage {} {
  read_db $::env(INPUT)
  load_constraints $::env(SDC)
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# a constraint that names nothing stops the flow
proc load_constraints {files} {
  set ::constraints_read 0
  set commands {}
  foreach sdc $files {
    lappend commands [list read_sdc $sdc]
  }
  lappend commands {set ::constraints_read 1}

  # the capture runs its script in a scope of its own and drops its errors
  with_output_to_variable messages [join $commands \n]
  puts -nonewline $messages
  if {!$::constraints_read} {
    fail "the constraints could not be read: $files"
  }
  foreach line [split $messages \n] {
    if {[string match "*not found*" $line]} {
      fail "constraint matches nothing: $line"
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# an endpoint without a setup check, an unclocked register or a loop stops
# the flow; asynchronous inputs bounded by a maximum delay alone keep no hold
# check, which is meant
proc check_timing_setup {} {
  with_output_to_variable report {
    check_setup -verbose -no_clock -multiple_clock -loops
  }
  if {[string trim $report] ne ""} {
    puts $report
    fail "unclocked registers, registers on several clocks or loops (above)"
  }
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  set untimed {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    puts "unconstrained endpoints:\n  [join $untimed "\n  "]"
    fail "[llength $untimed] unconstrained endpoints"
  }
}

proc save_stage {} {
  write_db $::level_dir/$::stage.odb
}

# the tool's own settings for a stage, kept apart from the flow
proc run_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}
