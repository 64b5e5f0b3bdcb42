# SCAN
# Chains shift on scan_clk, and scan_en moves between shift and capture on it, so each port takes
# half of its period.
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay -clock scan_clk -max [expr {0.5 * $period(scan_clk)}] $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs

set_output_delay -clock scan_clk -max [expr {0.5 * $period(scan_clk)}] [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]
