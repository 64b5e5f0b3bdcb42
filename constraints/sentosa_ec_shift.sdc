set sdc_dir [file dirname [info script]]
# clk_a at its nominal 102.4 MHz; it reaches only the clock mux's own registers here
set clk_a_mhz 102.4
source [file join $sdc_dir sentosa_ec_clocks.sdc]

# MODE
# scan_mode hands the core and the APB domain to scan_clk through the test muxes and holds every
# reset inactive. scan_en is free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

set core_clock scan_clk
set apb_clock scan_clk

source [file join $sdc_dir sentosa_ec_electrical.sdc]

# CONVERTER PORTS
# In scan mode scan_clk is the source of the converter buses, so they take the converter rule
# against its period.
source [file join $sdc_dir sentosa_ec_converter.sdc]

source [file join $sdc_dir sentosa_ec_apb.sdc]
source [file join $sdc_dir sentosa_ec_scan.sdc]
source [file join $sdc_dir sentosa_ec_resets.sdc]
source [file join $sdc_dir sentosa_ec_clock_mux.sdc]
