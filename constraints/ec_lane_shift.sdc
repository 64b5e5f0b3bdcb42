set sdc_dir [file dirname [info script]]

# CLOCK
# In scan mode the top hands its core clock to scan_clk, which reaches the lane on the same pin.
set lane_clock scan_clk
set lane_period 50.0
create_clock -name $lane_clock -period $lane_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks $lane_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $lane_clock]

source [file join $sdc_dir ec_lane_ports.sdc]
