# frozen outline, memories and pins
make_outline {*}$outline
check_start_utilization [floorplan_area]

# each engine holds four columns on the south edge, paired pin to pin across
# a logic channel: text over counts facing the first array, the second array
# facing the pointer file; engine 1 mirrors engine 0, and the two pointer
# files face the centre, where the arbiter sits
place_memories

source flow/floorplan/pins/saca_recursion.tcl
