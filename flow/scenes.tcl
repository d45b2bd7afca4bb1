set level $::env(LEVEL)
set top $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)

set_thread_count $::env(THREADS)
source flow/settings/common.tcl
source flow/settings/$level.tcl
source flow/settings/backend.tcl

# the level's settings for a speed grade other than the released one
if {$::env(GRADE) ne ""} {
  source flow/settings/${level}_$::env(GRADE).tcl
}

# views of the slow and fast corners in one session; memories have one
# typical view, which both corners share
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set scene_libs {}
foreach corner $scene_corners {
  set libs [concat $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) $::env(MACRO_LIBS)]
  foreach partition $::env(PARTITIONS) {
    lappend libs $::env(PARTITION_DIR)/$partition/views/${partition}_$corner.lib
  }
  dict set scene_libs $corner $libs
}
set read {}
foreach lib [concat {*}[dict values $scene_libs]] {
  if {$lib ni $read} {
    read_liberty $lib
    lappend read $lib
  }
}

# the design, each mode's constraints and a scene for each mode and corner
proc load_scenes {{database ""}} {
  if {$database eq ""} {
    set database $::env(INPUT)
  }
  read_db $database
  read_modes
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
}

# a constraint that names nothing stops the flow; the capture runs its
# script in a scope of its own and drops its errors, hence the flag
proc read_modes {} {
  foreach mode $::modes {
    set ::constraints_read 0
    set commands {}
    foreach sdc $::env(SDC_[string toupper $mode]) {
      lappend commands [list read_sdc -mode $mode $sdc]
    }
    lappend commands {set ::constraints_read 1}
    with_output_to_variable messages [join $commands \n]
    puts -nonewline $messages
    if {!$::constraints_read} {
      fail "the $mode constraints could not be read: $::env(SDC_[string toupper $mode])"
    }
    foreach line [split $messages \n] {
      if {[string match "*not found*" $line]} {
        fail "constraint matches nothing in $mode: $line"
      }
    }
  }
  if {![info exists ::scenes_defined]} {
    foreach mode $::modes {
      foreach corner $::scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::scene_libs $corner]
      }
    }
    set ::scenes_defined 1
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE)
  set_register_port_margin
}

# the top's register port outputs drive the longer wires of the second
# revision in every repair, so they are closed with that load in hand
proc set_register_port_margin {} {
  if {$::register_port_margin_ff <= 0} {
    return
  }
  foreach mode $::modes {
    set_mode $mode
    set_load [expr {$::register_port_load_ff + $::register_port_margin_ff}] [get_ports $::register_port_outputs]
  }
  set_mode [lindex $::modes 0]
}

# after the tree: latencies propagate and each mode's port budgets count
# from the registers' mean arrival, so the constraints are read again
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  read_modes
}

# worst slack of a check in one scene, in ps
proc scene_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

# setup and hold in every scene, and the limits
proc report_scenes {file} {
  set report [open $file w]
  puts $report "scene\tsetup_ps\thold_ps"
  foreach mode $::modes {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      puts $report "$scene\t[scene_slack $scene max]\t[scene_slack $scene min]"
    }
  }
  close $report
  puts [read [open $file]]
}

proc report_stage {name} {
  set file $::level_dir/reports/$name.rpt
  report_scenes $::level_dir/reports/${name}_scenes.tsv
  with_output_to_variable text {
    report_tns -digits 1
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end -digits 1
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -digits 1
    report_design_area
  }
  set out [open $file w]
  puts $out $text
  close $out
}

proc save_stage {} {
  write_db $::level_dir/$::stage.odb
}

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
