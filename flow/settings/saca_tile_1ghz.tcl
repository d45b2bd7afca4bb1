# the 1 GHz grade, over the level's own settings

# placement: setup repair aims past the constraints for the wires to come
set setup_margin 10

# the second revision's ECO adds no cell and resizes nothing, and at
# 900 MHz it cost 19.5 ps of setup on drain to egress and 7.2 ps of hold,
# so the base tile is closed with 25 ps of setup and its 15 ps of hold in
# hand; the routed ECO repairs whenever setup falls under 25 ps
set setup_margin_tree 40
set setup_margin_route 35
set setup_margin_eco 30
set setup_floor_eco 25

# the base carries the drive that the second revision's moved nets need,
# as at 900 MHz (flow/settings/backend.tcl)

# the moved nets' slew is read on the second revision's global routes
set cede_global_route_report 1
