set sdc_dir [file dirname [info script]]
# clk_a at its nominal 102.4 MHz
set lane_mhz 102.4
source [file join $sdc_dir ec_lane_core.sdc]
