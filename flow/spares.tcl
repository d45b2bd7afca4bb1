# spare cells after global placement and before the clock tree: clusters
# placed from the data flow by scripts/spares.py on the globally placed DEF
# with the level's rules in flow/settings/spares.json,
# each cluster's cells set down around its place for the legalizer; every
# spare input tied in its cluster, every output left open, the
# combinational spares and ties kept from repair, resizing and removal, and
# the flip-flop left free for the tree builder on its clock's root net

set spare_plan $level_dir/reports/spare_plan.tsv
set spare_command [list python3 scripts/spares.py plan --def $level_dir/3_3_place_global.def \
  --level $level --out $spare_plan]
foreach lef $::env(CELL_LEFS) {
  lappend spare_command --lef $lef
}
if {[catch {exec {*}$spare_command} message]} {
  puts $message
  fail "the spare plan failed"
}
puts $message

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# kind, master, count, inputs tied low, inputs tied high; as in the plan's
# script, which reports against the same list
set spare_kinds {
  inv   INVx1_ASAP7_75t_L   2 {A} {}
  buf   BUFx2_ASAP7_75t_L   1 {A} {}
  nand2 NAND2x1_ASAP7_75t_L 3 {A B} {}
  nor2  NOR2x1_ASAP7_75t_L  3 {} {A B}
  nand3 NAND3x1_ASAP7_75t_L 1 {A B C} {}
  nor3  NOR3x1_ASAP7_75t_L  1 {} {A B C}
  aoi22 AOI22x1_ASAP7_75t_L 1 {} {A1 A2 B1 B2}
  oai22 OAI22x1_ASAP7_75t_L 1 {} {A1 A2 B1 B2}
  ao22  AO22x1_ASAP7_75t_L  1 {A1 A2 B1 B2} {}
  xor2  XOR2x1_ASAP7_75t_L  1 {} {A B}
  dff   SDFHx1_ASAP7_75t_R  1 {D SI SE} {}
}

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name for the spares"
  }
  return $master
}

# a cluster's cells in rows of five about its place, for the legalizer
proc spare_place {inst x y slot} {
  set column [expr {$slot % 5}]
  set row [expr {$slot / 5}]
  set px [expr {round(($x + ($column - 2) * 0.7) * $::units)}]
  set py [expr {round(($y + ($row - 1.5) * 0.27) * $::units)}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

set spare_clusters 0
set spare_cells 0
set plan_file [open $spare_plan]
while {[gets $plan_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] cluster x y clock region
  set group NULL
  if {$region ne "-"} {
    set group [$block findGroup $region]
    if {$group eq "NULL"} {
      fail "spare cluster $cluster: no group $region"
    }
  }
  set slot 0
  set ties {}
  foreach {tie master} {lo TIELOx1_ASAP7_75t_L hi TIEHIx1_ASAP7_75t_L} {
    set inst [odb::dbInst_create $block [spare_master $master] spare_${cluster}_tie${tie}_0]
    set net [odb::dbNet_create $block spare_${cluster}_${tie}]
    [$inst findITerm [expr {$tie eq "lo" ? "L" : "H"}]] connect $net
    $inst setDoNotTouch 1
    dict set ties $tie $net
    spare_place $inst $x $y $slot
    incr slot
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
  foreach {kind master count low high} $spare_kinds {
    if {$kind eq "dff" && $clock eq "-"} {
      continue
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [spare_master $master] spare_${cluster}_${kind}_$n]
      foreach pin $low {
        [$inst findITerm $pin] connect [dict get $ties lo]
      }
      foreach pin $high {
        [$inst findITerm $pin] connect [dict get $ties hi]
      }
      if {$kind eq "dff"} {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          fail "spare cluster $cluster: no clock port $clock"
        }
        [$inst findITerm CLK] connect [$bterm getNet]
      } else {
        $inst setDoNotTouch 1
      }
      spare_place $inst $x $y $slot
      incr slot
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  foreach net [dict values $ties] {
    $net setDoNotTouch 1
  }
  incr spare_clusters
  incr spare_cells $slot
}
close $plan_file
puts "spares: $spare_clusters clusters, $spare_cells cells"
if {$spare_clusters == 0} {
  fail "no spare cluster"
}
