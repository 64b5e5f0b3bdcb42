# LIBRARIES
# The lane is linked from its own netlist, so its LEF view is not read.
foreach file $env(FLAT_LIBS) { read_liberty $file }
foreach file $env(FLAT_LEFS) { read_lef $file }

# NETLISTS
read_verilog $env(FLAT_LANE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier sentosa_ec

# PARASITICS
# The extracted files also name the antenna diodes, which the netlists leave out. Each diode pin
# (about 1 fF) is then dropped with a warning, so these two warnings are silenced.
suppress_message STA 1647
suppress_message STA 1654
read_spef $env(FLAT_TOP_SPEF)
source [file join [file dirname [info script]] .. lanes.tcl]
set lane_names [lane_instances $env(FLAT_LANE_PATTERN) $env(FLAT_LANES)]
foreach name $lane_names { read_spef -path $name $env(FLAT_LANE_SPEF) }

# A driver without parasitics is tolerated only where nothing loads it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    incr unloaded
  } else {
    incr unannotated
    puts $out "unannotated $name"
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts $out "parasitics lanes [join $lane_names ,] unannotated $unannotated unloaded $unloaded partial $partial"

# CONSTRAINTS
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
