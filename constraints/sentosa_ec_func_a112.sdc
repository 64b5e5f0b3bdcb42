set sdc_dir [file dirname [info script]]
# clk_a at the 112.64 MHz speed grade (1000/112.64 ns); every budget that is a share of the
# period follows it, and the fixed figures (hold uncertainty, input minimum, crossing bounds) stay.
set clk_a_mhz 112.64
source [file join $sdc_dir sentosa_ec_side_a.sdc]
