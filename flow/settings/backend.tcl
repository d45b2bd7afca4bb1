# timing from the clock tree on: both modes at the slow and fast corners
set modes {func shift}
set scene_corners {SS FF}

# clock tree: LVT buffers, whose insertion delay is the shortest that the
# tree's slew allows; clock wires are priced and routed on M4 to M6, mostly
# M5, whose resistance is 19 ohm/um against the platform's estimate of 51
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_layers M4-$max_routing_layer
set clock_max_skew 25
set clock_sink_cluster 24

# the memories' clock pins, each behind a clock gate of its own, which
# joins the register tree after it is built and is sized to drive the pin
set memory_clock_pins {clk wclk rclk}
set memory_clock_gate ICGx4_ASAP7_75t_L

# repair after the tree and on the global routes (ps); hold inside a
# partition reads a few ps worse in the tile than alone
set setup_margin_tree 20
set hold_margin_tree 10
set setup_margin_route 10
set hold_margin_route 8

# the second revision moves the tile's spine cells and clock buffers and
# routes nearly every top net again, with no repair; that moved hold by 11
# ps at one scan hop (run R15), so the base tile keeps 10 ps more
if {$level eq "saca_tile"} {
  set hold_margin_tree 20
  set hold_margin_route 18
}

# global routing: capacity held back on the crowded lower layers; the top's
# channels meet the partitions' pins densely but hold few cells, so less
# is held back there
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.1}
if {$level eq "saca_tile"} {
  set layer_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.05}
}

# detailed routing
set route_iterations 64

# the routed ECO runs a repair round when hold falls under its floor, and
# then aims this far past the constraints (ps); hold at the tile reads about
# 8 ps worse on extracted wires than on global routes
set setup_margin_eco 5
set hold_margin_eco 5
set hold_floor_eco 0
set setup_floor_eco 0
if {$level eq "saca_tile"} {
  set hold_margin_eco 18
  set hold_floor_eco 15
}

# drivers sized for the second revision's wires before the routed ECO's
# repair (eco/estimate_drive.tcl): the ECO's placement is estimated on the
# routed base with the long runs priced on M6 and M7, and each moved net's
# driver gets the weakest size that meets this slew there (ps; 0 is off).
# Release 1.3's spares moved the base's placement, and on the moved nets
# this estimate then read as low as 0.736 of sign-off's slew (run R23), so
# the tile of both grades aims at 320 x 0.70
set cede_drive_target 0
set cede_drive_layers {M6 M7}
if {$level eq "saca_tile"} {
  set cede_drive_target 224
}

# the second revision's moved nets read on its global routes: off unless a
# grade's settings ask for it
set cede_global_route_report 0

# the second revision places again the side-channel loads of the input-pin
# cells that it moves (eco/cede_north_strip.tcl), in both grades
set cede_move_side_loads [expr {$level eq "saca_tile"}]

# fill: plain filler cells of each threshold flavour, so that every gap
# finds its implant and no decap breaks spacing to routed wires
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# register port of the top: its outputs are closed against about 160 um
# more of M7 wire (0.147 fF/um) beside their load in the constraints
set register_port_outputs {reg_ack reg_rdata*}
set register_port_load_ff 4.0
set register_port_margin_ff 0.0
if {$level eq "saca_tile"} {
  set register_port_margin_ff 24.0
}
