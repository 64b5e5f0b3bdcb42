# LIBRARIES
foreach liberty $::env(SWITCH_LIBS) {
  read_liberty $liberty
}

# NETLISTS
read_verilog $::env(SWITCH_LANE_NETLIST)
read_verilog $::env(SWITCH_TOP_NETLIST)
link_design sentosa_ec

# PARASITICS
# The lane's extraction is read once for each copy, under its instance.
read_spef $::env(SWITCH_TOP_SPEF)
foreach lane $::env(SWITCH_LANE_INSTANCES) {
  read_spef -path $lane $::env(SWITCH_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated

# DELAYS
# No SDC is read, because the modes' case analysis would leave the mux arcs
# that it holds constant out of the file.
set options [expr {[info exists ::env(SWITCH_SDF_OPTIONS)] ? $::env(SWITCH_SDF_OPTIONS) : {}}]
write_sdf -divider / -digits 4 {*}$options $::env(SWITCH_SDF)
