# LIBRARIES
foreach liberty $::env(SCAN_LIBS) {
  read_liberty $liberty
}

# NETLISTS
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_DESIGN)

# PARASITICS
# The lane's extraction is read once for each lane instance of the top.
read_spef $::env(SCAN_SPEF)
if {$::env(SCAN_LANE_SPEF) ne ""} {
  source [file join [file dirname [info script]] .. lanes.tcl]
  foreach lane [lane_instances $::env(SCAN_LANE_PATTERN) $::env(SCAN_LANES)] {
    read_spef -path $lane $::env(SCAN_LANE_SPEF)
  }
}
report_parasitic_annotation -report_unannotated

# DELAYS
# The SDF is written before the mode's constraints are read, because scan_mode's case analysis
# would leave the test mux arcs that it holds constant out of the file.
set options [expr {[info exists ::env(SCAN_SDF_OPTIONS)] ? $::env(SCAN_SDF_OPTIONS) : {}}]
write_sdf -divider / -digits 4 {*}$options $::env(SCAN_SDF)

# SHIFT CLOCK
read_sdc $::env(SCAN_SDC)
set shift_period [get_property [get_clocks scan_clk] period]
set handle [open $::env(SCAN_PERIOD) w]
puts $handle "+scan_period=$shift_period"
close $handle
puts "scan_clk period $shift_period ns from [file tail $::env(SCAN_SDC)]"
