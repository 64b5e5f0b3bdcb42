# SCAN PORTS
# The timer ignores the scan enable condition on SCD checks, so with scan_en held low it would
# still time scan_in and scan_out against whatever domain a chain starts or ends in. The ports get
# a delay on the core clock, so that neither counts as unconstrained, and are then cut.
set_input_delay -clock $core_clock -max [expr {0.5 * $period($core_clock)}] [get_ports scan_in*]
set_input_delay -clock $core_clock -min 0.0 [get_ports scan_in*]
set_output_delay -clock $core_clock -max [expr {0.5 * $period($core_clock)}] [get_ports scan_out*]
set_output_delay -clock $core_clock -min 0.0 [get_ports scan_out*]

# Shift data only, which shift mode times with scan_en free.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
