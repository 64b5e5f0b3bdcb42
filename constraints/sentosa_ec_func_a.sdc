set sdc_dir [file dirname [info script]]
# clk_a at its nominal 102.4 MHz
set clk_a_mhz 102.4
source [file join $sdc_dir sentosa_ec_side_a.sdc]
