# CONVERTER
# Both buses are timed from the edge of the selected converter clock at its pin, so the mux and
# the clock tree count against the budget in either mode.
set converter_period $period($core_clock)
set converter_inputs [get_ports {cv_ref_i* cv_ref_q* cv_ref_valid cv_rx_i* cv_rx_q* cv_rx_valid}]
set converter_outputs [get_ports {cv_out_i* cv_out_q* cv_out_valid}]

set_input_delay -clock $core_clock -max [expr {0.40 * $converter_period}] $converter_inputs
set_input_delay -clock $core_clock -min 0.5 $converter_inputs

set_output_delay -clock $core_clock -max [expr {0.45 * $converter_period}] $converter_outputs
set_output_delay -clock $core_clock -min 0.0 $converter_outputs
