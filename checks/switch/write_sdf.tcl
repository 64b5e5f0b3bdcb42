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
source [file join [file dirname [info script]] .. lanes.tcl]
foreach lane [lane_instances $::env(SWITCH_LANE_PATTERN) $::env(SWITCH_LANES)] {
  read_spef -path $lane $::env(SWITCH_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated

# DELAYS
# No SDC is read, because the modes' case analysis would leave the mux arcs
# that it holds constant out of the file.
set options [expr {[info exists ::env(SWITCH_SDF_OPTIONS)] ? $::env(SWITCH_SDF_OPTIONS) : {}}]
write_sdf -divider / -digits 4 {*}$options $::env(SWITCH_SDF)

# CORE CLOCK PINS
# Every register and macro clock pin that the core test mux reaches, and the
# clock pin of every clock gate on the way, each with its net and whether a
# clock gate lies ahead of it, in netlist names for the testbench's probes.
set registers [dict create]
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }

set sinks {}
set seen [dict create]
set nets [list [list [get_nets -of_objects [get_pins u_test_mux_core/u_mux/X]] register]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net kind
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name $load]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict exists $registers $name]} {
      lappend sinks "$name [get_full_name $net] $kind"
    } elseif {[get_property $load is_hierarchical]} {
      lappend nets [list [get_nets -quiet $name] $kind]
    } else {
      set cell [get_cells -of_objects $load]
      set next $kind
      if {[get_property $cell is_clock_gate]} {
        lappend sinks "$name [get_full_name $net] gate"
        set next gated
      } elseif {[get_property $cell is_sequential]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend nets [list [get_nets -quiet -of_objects $output] $next]
      }
    }
  }
}

set out [open $::env(SWITCH_CLOCK_PINS) w]
puts $out [join [lsort $sinks] \n]
close $out
puts "switch: [llength $sinks] core clock pins"
