# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# BOUNDARY
# Every lane port is registered on both sides, at the top's lane port column and inside the
# lane. The top keeps 60% of the period for its clock-to-output and the wire along the lane
# stack, and the lane 40% for its own wire and setup. Delays count from the mean clock arrival
# at the lane's registers, so the lane's own tree is charged to neither side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]
set lane_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max [expr {0.60 * $lane_period}] $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max [expr {0.60 * $lane_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
