# the 1 GHz grade, over the level's own settings

# placement: setup repair aims past the constraints for the wires to come
set setup_margin 10

# the routed ECO repairs hold after the last setup swap whenever hold falls
# under its floor; the released hold (+5.0 ps lane, +7.5 ps recursion) is
# less than two swapped cells, and hold inside a partition reads a few ps
# worse in the tile than alone
set hold_floor_eco 10
set hold_margin_eco 12

# release 1.4's synthesized area in this grade (um2)
set reference_area 6984.886
