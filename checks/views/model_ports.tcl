source [file join [file dirname [info script]] ports.tcl]

# LIBRARIES
# The standard cells give the ports' driving cells.
foreach file $env(VIEWS_LIBS) { read_liberty $file }

# WRAPPER
read_verilog $env(VIEWS_WRAPPER)
link_design sentosa_ec_wrapper

# CONSTRAINTS
# Only the port constraints of the flat session are read, with its derates. The view's setup
# and hold checks hold the derates and the clock tree already, but its delay arcs are left to
# the parent's derate, as are the port drivers.
read_sdc $env(VIEWS_PORT_SDC)
set_propagated_clock [all_clocks]

# TIMING
write_port_report $env(VIEWS_REPORT) model $env(VIEWS_MODE) $env(VIEWS_CORNER) "unannotated 0"

# TRACE
if {[info exists env(VIEWS_TRACE_PORTS)]} {
  write_port_trace $env(VIEWS_TRACE_REPORT) $env(VIEWS_TRACE_PORTS)
}
