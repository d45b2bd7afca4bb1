# the 1 GHz grade: the released floorplan, memories and pins, with repair
# aimed at the shorter period; sourced after the level's settings

# placement: setup repair aims past the constraints for the wires to come
set setup_margin 10

# the routed ECO repairs hold after the last setup swap whenever hold falls
# under its floor, so that a faster cell on a short path leaves no miss;
# the released hold (+5.0 ps lane, +7.5 ps recursion) is less than two
# swapped cells, and hold inside a partition reads a few ps worse in the tile
if {$level ne "saca_tile"} {
  set hold_floor_eco 10
  set hold_margin_eco 12
}
