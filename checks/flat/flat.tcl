set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out [open $env(FLAT_REPORT) w]
puts $out "flat mode $mode corner $corner"

source [file join [file dirname [info script]] load.tcl]

# TIMING
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "none" }
  set end [lindex $ends 0]
  format "%.4f failing %d from %s to %s" [get_property $end slack] [sta::endpoint_violation_count $side] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

puts $out "setup [worst_path max]"
puts $out "hold [worst_path min]"

# CLOCK SINKS
# Walks the netlist forward from a pin or port through every cell that is not a register,
# clock gates included, and returns the register and macro clock pins that it meets. The walk
# stops at the instances in stop.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }

proc clock_sinks {start stop} {
  set sinks {}
  set seen [dict create]
  set queue [list [get_nets -quiet -of_objects $start]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $::register_clock_pins $name]} {
        lappend sinks $name
        continue
      }

      # A lane's port: the net inside carries the port's name.
      if {[get_property $load is_hierarchical]} {
        lappend queue [get_nets -quiet $name]
        continue
      }

      set instance [get_cells -of_objects $load]
      if {[get_full_name $instance] in $stop} continue
      if {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]} continue
      foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
  }
  return $sinks
}

# Latency of the edge that a sink samples on. Every register cell here samples on the rising
# edge of its clock pin. A sink reached through an odd number of inversions samples on the
# source's falling edge, and its arrival counts from that edge. Every pin is read at its late
# arrival, derate included, so insertion is the setup view's and skew compares like with like.
proc latency {pin falling fall_edge} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  if {[dict exists $falling $pin]} { set arrival [expr {$arrival - $fall_edge}] }
  return $arrival
}

proc spread {pins falling fall_edge source} {
  set low ""
  set high ""
  set missing {}
  foreach pin $pins {
    set value [latency $pin $falling $fall_edge]
    set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_full_name $clock }]
    if {$value eq "" || $source ni $clocks} {
      lappend missing $pin
      continue
    }
    if {$low eq "" || $value < [lindex $low 0]} { set low [list $value $pin] }
    if {$high eq "" || $value > [lindex $high 0]} { set high [list $value $pin] }
  }
  return [list $low $high $missing]
}

proc print_spread {out label pins low high} {
  if {$low eq ""} {
    puts $out "$label pins [llength $pins] none"
  } else {
    puts $out [format "%s pins %d min %.4f at %s max %.4f at %s" $label [llength $pins] \
      {*}$low {*}$high]
  }
}

# CLOCK TREE
# In a functional mode the source clock is followed from its port. The core tree starts at the
# test mux, and the APB tree at its own test mux. The clock mux's flops are what the source
# reaches ahead of the test muxes. Every core pin counts in the skew with its own arrival, so any
# latency that the tree builder added on purpose (useful skew) counts too.
set source $env(FLAT_SOURCE)
set converter_clocks {clk_a clk_b}
if {$source eq ""} {
  puts $out "clock none"
} else {
  set core_mux u_test_mux_core/u_mux
  set apb_mux u_test_mux_apb/u_mux
  set core [clock_sinks [get_pins $core_mux/X] {}]
  set apb [clock_sinks [get_pins $apb_mux/X] {}]
  set mux_own [clock_sinks [get_ports $source] [list $core_mux $apb_mux]]

  set other_mux {}
  foreach port $converter_clocks {
    if {$port ne $source} { lappend other_mux {*}[clock_sinks [get_ports $port] [list $core_mux $apb_mux]] }
  }

  # Every register and macro clock pin must belong to exactly one tree.
  set owner [dict create]
  set shared {}
  foreach {group pins} [list core $core apb $apb mux $mux_own other_mux $other_mux] {
    foreach pin $pins {
      if {[dict exists $owner $pin]} { lappend shared $pin }
      dict set owner $pin $group
    }
  }
  set unreached [lmap pin [dict keys $register_clock_pins] { if {[dict exists $owner $pin]} continue; set pin }]
  puts $out [format "registers %d core %d apb %d mux %d other_mux %d unreached %d shared %d" \
    [dict size $register_clock_pins] [llength $core] [llength $apb] [llength $mux_own] \
    [llength $other_mux] [llength $unreached] [llength $shared]]

  set falling [dict create]
  foreach pin [all_registers -clock_pins -fall_clock [get_clocks $source]] { dict set falling [get_full_name $pin] 1 }
  set fall_edge [expr {[lindex [[get_clocks $source] waveform] 1] * 1e9}]

  lassign [spread $core $falling $fall_edge $source] low high missing
  print_spread $out "core $source" $core $low $high
  foreach pin [concat $unreached $missing] { puts $out "no_arrival $pin" }

  # The clock mux's own flops are left out of the skew. Each side's enable flop samples on its
  # source's falling edge and drives only its clock gate, the other side's feedback
  # synchronizer and the STATUS synchronizer. The synchronizers take CLK_SEL, the other side's
  # enable and rst_n, all asynchronous. Every path between these flops and the core tree is
  # counted below, and the check fails if one appears.
  lassign [spread $mux_own $falling $fall_edge $source] low high missing
  print_spread $out "mux $source" $mux_own $low $high
  foreach pin $missing { puts $out "no_arrival $pin" }

  set mux_cells [get_cells -of_objects [get_pins [concat $mux_own $other_mux]]]
  set core_cells [get_cells -of_objects [get_pins $core]]
  set joins [concat \
    [find_timing_paths -from $mux_cells -to $core_cells -unconstrained -path_delay min_max -group_path_count 1] \
    [find_timing_paths -from $core_cells -to $mux_cells -unconstrained -path_delay min_max -group_path_count 1]]
  puts $out "joined [llength $joins]"
  foreach end $joins {
    puts $out "join [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
  }
  foreach pin $shared { puts $out "shared $pin" }
}

puts $out "end"
close $out
