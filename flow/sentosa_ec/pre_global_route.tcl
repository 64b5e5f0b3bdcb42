source [file join [file dirname [info script]] lane_antennas.tcl]

# CONVERTER INPUTS
# Their hold was repaired after the clock tree and is kept from the repair here, which in one
# step padded every converter input to 0.9 ns or more at the fast corner on the global routes
# where 0.1 ns was asked (top r12). post_global_route.tcl takes the exception out again before
# the constraints are written.
set_false_path -hold -from [get_ports -filter "direction==input" {cv_*}]
