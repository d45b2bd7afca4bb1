# frozen outline, memories and pins
make_outline {*}$outline
check_start_utilization [floorplan_area]

# two columns of memories along the west and east edges, flush with the
# north edge, pins inward toward the bucket file and the induce pipeline;
# the text memory stands off the west edge to keep its pins clear of a strap
place_memories

source flow/floorplan/pins/saca_lane.tcl
