# SCAN PATHS
# The timer ignores the scan enable condition of the SCD checks, so with scan_en held low it
# would still time every chain hop, and a hop between the core and the APB domain, or from
# scan_in, between two unrelated clocks. The chains carry data only in shift mode, which times
# them on scan_clk, so the SCD checks are switched off here.
# The arcs are switched off on the instances, because with several corners loaded a library
# cell of a corner that the instances are not linked to would take the command in vain.
set_disable_timing -from CLK -to SCD [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]

# SCAN PORTS
# Given a delay on the core clock so that neither counts as unconstrained.
set_input_delay -clock $core_clock -max [expr {0.5 * $period($core_clock)}] [get_ports scan_in*]
set_input_delay -clock $core_clock -min 0.0 [get_ports scan_in*]
set_output_delay -clock $core_clock -max [expr {0.5 * $period($core_clock)}] [get_ports scan_out*]
set_output_delay -clock $core_clock -min 0.0 [get_ports scan_out*]

