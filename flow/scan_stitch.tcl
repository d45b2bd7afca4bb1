source flow/open.tcl
load_stage

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    fail "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_property [lindex $clocks 0] full_name] $inst
}

# the level's own chains, as the RTL's package counts them, are its last
# scan ports, after those of the partitions it holds; a domain counted as
# rest takes the chains that the other domains leave
set package [read [open $scan_package]]
if {![regexp "$scan_chain_parameter = (\\d+)" $package -> own_chains]} {
  fail "$scan_chain_parameter not found in $scan_package"
}
set fixed 0
foreach {domain count} $scan_domains {
  if {$count ne "rest"} {
    incr fixed $count
  }
}
set scan_domains [string map [list rest [expr {$own_chains - $fixed}]] $scan_domains]
set scan_ports [llength [get_ports scan_in*]]
set chain [expr {$scan_ports - $own_chains}]
set record [open $level_dir/reports/scan_chains.tsv w]
puts $record "chain\tdomain\tposition\tinstance"
set die [$block getDieArea]
set along_x [expr {[$die dx] >= [$die dy]}]
foreach {domain count} $scan_domains {
  if {![dict exists $domains $domain]} {
    fail "no scan flip-flop in domain $domain"
  }
  set flops [dict get $domains $domain]
  set flops [lsort -integer -index 1 [lmap inst $flops {
    list $inst [lindex [center $inst] [expr {$along_x ? 0 : 1}]]
  }]]
  set flops [lmap pair $flops {lindex $pair 0}]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  # the chain count comes with the RTL's scan ports; longer chains are
  # stitched all the same and the floorplan check fails them
  if {$per_chain > $scan_chain_limit} {
    puts "WARNING: domain $domain needs chains of $per_chain flip-flops, over $scan_chain_limit"
  }

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]

    # nearest neighbour from the scan input onward
    set here [port_center "scan_in\[$chain\]"]
    set order {}
    set left {}
    foreach inst $members {
      lappend left $inst [center $inst]
    }
    while {[llength $left] > 0} {
      set best -1
      set best_distance 0
      for {set i 0} {$i < [llength $left]} {incr i 2} {
        set d [distance $here [lindex $left [expr {$i + 1}]]]
        if {$best < 0 || $d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      lappend order [lindex $left $best]
      set here [lindex $left [expr {$best + 1}]]
      set left [lreplace $left $best [expr {$best + 1}]]
    }

    # a synchronizer's first stage must not drive the scan output: the last
    # flip-flop of another kind moves to the end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      fail "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan input, flip-flop to flip-flop, scan output
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $scan_in
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $record "$chain\t$domain\t$position\t[$inst getName]"
      incr position
    }
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $scan_out
    }
    puts "chain $chain ($domain): [llength $order] flip-flops"
    incr chain
  }
}
close $record
if {$chain != $scan_ports || $own_chains > $scan_ports} {
  fail "$own_chains chains do not end at the last of $scan_ports scan inputs"
}

# tie cells that fed only the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}

run_hook scan_stitch
save_stage
