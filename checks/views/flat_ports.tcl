source [file join [file dirname [info script]] ports.tcl]

# LIBRARIES
foreach file $env(VIEWS_LIBS) { read_liberty $file }
foreach file $env(VIEWS_LEFS) { read_lef $file }

# NETLISTS
read_verilog $env(VIEWS_LANE_NETLIST)
read_verilog $env(VIEWS_TOP_NETLIST)
link_design -hier sentosa_ec

# PARASITICS
# The extracted files also name the antenna diodes, which the netlists leave out, so the
# warnings for their pins are silenced.
suppress_message STA 1647
suppress_message STA 1654
read_spef $env(VIEWS_TOP_SPEF)
# The fourth lane of sentosa_ec_l4 sits in a generate block (g_lane3.u_lane3), so the lanes are
# found as the top's hierarchical instances and counted against the product's lane count. Each
# copy after the first is linked as a module of its own (ec_lane_u_lane1 and so on).
set lanes [get_cells -quiet -filter "is_hierarchical==1" *]
foreach lane $lanes {
  if {![string match ec_lane* [get_property $lane ref_name]]} {
    error "views: [get_full_name $lane] is a [get_property $lane ref_name], not a lane"
  }
}
if {[llength $lanes] != $env(VIEWS_LANES)} {
  error "views: [llength $lanes] lanes in sentosa_ec, $env(VIEWS_LANES) expected"
}
foreach lane $lanes {
  puts "views: lane [get_full_name $lane]"
  read_spef -path [get_full_name $lane] $env(VIEWS_LANE_SPEF)
}

# A driver without parasitics is tolerated only where nothing loads it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    incr unannotated
  }
}

# CONSTRAINTS
read_sdc $env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# The port constraints as timed here, for the session on the timing view
write_sdc -no_timestamp -digits 6 $env(VIEWS_WRITTEN_SDC)

# TIMING
write_port_report $env(VIEWS_REPORT) flat $env(VIEWS_MODE) $env(VIEWS_CORNER) "unannotated $unannotated"

# TRACE
if {[info exists env(VIEWS_TRACE_PORTS)]} {
  write_port_trace $env(VIEWS_TRACE_REPORT) $env(VIEWS_TRACE_PORTS)
}
