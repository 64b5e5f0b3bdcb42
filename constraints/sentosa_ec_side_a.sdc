# Side A of the clock mux reaches the core: the body of func_a and of func_a112, which differ only
# in clk_a_mhz, set by the mode file before this is read.
source [file join $sdc_dir sentosa_ec_clocks.sdc]

# MODE
# Side A of the clock mux is held open and side B shut, so clk_a alone reaches the core through
# the test mux, and the APB domain runs on pclk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_clk_mux/u_gate_a/B]
set_case_analysis 0 [get_pins u_clk_mux/u_gate_b/B]

set core_clock clk_a
set apb_clock pclk

source [file join $sdc_dir sentosa_ec_electrical.sdc]
source [file join $sdc_dir sentosa_ec_converter.sdc]
source [file join $sdc_dir sentosa_ec_apb.sdc]
source [file join $sdc_dir sentosa_ec_scan_held.sdc]
source [file join $sdc_dir sentosa_ec_resets.sdc]
source [file join $sdc_dir sentosa_ec_clock_mux.sdc]
source [file join $sdc_dir sentosa_ec_handshake.sdc]
