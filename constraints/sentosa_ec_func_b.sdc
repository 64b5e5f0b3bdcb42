set sdc_dir [file dirname [info script]]
# clk_a at its nominal 102.4 MHz; it reaches only the clock mux's own registers here
set clk_a_mhz 102.4
source [file join $sdc_dir sentosa_ec_clocks.sdc]

# MODE
# Side B of the clock mux is held open and side A shut, so clk_b alone reaches the core through
# the test mux, and the APB domain runs on pclk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clk_mux/u_gate_a/B]
set_case_analysis 1 [get_pins u_clk_mux/u_gate_b/B]

set core_clock clk_b
set apb_clock pclk

source [file join $sdc_dir sentosa_ec_electrical.sdc]
source [file join $sdc_dir sentosa_ec_converter.sdc]
source [file join $sdc_dir sentosa_ec_apb.sdc]
source [file join $sdc_dir sentosa_ec_scan_held.sdc]
source [file join $sdc_dir sentosa_ec_resets.sdc]
source [file join $sdc_dir sentosa_ec_clock_mux.sdc]
source [file join $sdc_dir sentosa_ec_handshake.sdc]
