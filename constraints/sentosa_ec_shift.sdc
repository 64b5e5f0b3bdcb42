set sdc_dir [file dirname [info script]]
source [file join $sdc_dir sentosa_ec_clocks.sdc]

# MODE
# scan_mode hands the core and the APB domain to scan_clk through the test muxes and holds every
# reset inactive. scan_en is free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

set core_clock scan_clk
set apb_clock scan_clk

source [file join $sdc_dir sentosa_ec_electrical.sdc]

# CONVERTER PORTS
# In scan mode the converter registers run on scan_clk, so the buses take half of its period.
set converter_inputs [get_ports {cv_ref_i* cv_ref_q* cv_ref_valid cv_rx_i* cv_rx_q* cv_rx_valid}]
set converter_outputs [get_ports {cv_out_i* cv_out_q* cv_out_valid}]

set_input_delay -clock scan_clk -max [expr {0.5 * $period(scan_clk)}] $converter_inputs
set_input_delay -clock scan_clk -min 0.0 $converter_inputs
set_output_delay -clock scan_clk -max [expr {0.5 * $period(scan_clk)}] $converter_outputs
set_output_delay -clock scan_clk -min 0.0 $converter_outputs

source [file join $sdc_dir sentosa_ec_apb.sdc]
source [file join $sdc_dir sentosa_ec_scan.sdc]
source [file join $sdc_dir sentosa_ec_resets.sdc]
source [file join $sdc_dir sentosa_ec_clock_mux.sdc]
