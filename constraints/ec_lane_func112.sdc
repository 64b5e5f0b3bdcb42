set sdc_dir [file dirname [info script]]
# clk_a at the 112.64 MHz speed grade (1000/112.64 ns); setup uncertainty and port budgets are
# shares of the period and follow it, the 50 ps hold uncertainty stays.
set lane_mhz 112.64
source [file join $sdc_dir ec_lane_core.sdc]
