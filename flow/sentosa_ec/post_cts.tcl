# CLOCK SOURCE NETS
# Each clock port reaches only the clock mux's own flops and gate, or the two test muxes, which
# the tree was not built on. One buffer on each port net gives it a tree of its own, next to
# the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_a clk_b scan_clk pclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root \
    -net_name ${port}_root -location [list $x $y]
}
detailed_placement

# FUNCTIONAL REPAIR
source [file join [file dirname [info script]] .. common post_cts.tcl]

# SHIFT HOLD
# The flow times func_a112 alone, where scan_en is held low. In shift the scan ports, scan_en and
# the links between the APB and core chains are timed on scan_clk, whose tree reaches the APB
# flops about 1.4 ns before the core flops, so their hold is repaired in a mode of its own.
# Switching to that mode drops the func_a112 constraints, which are read again after it. The
# margin is wider than func_a112's, and shift has over 15 ns of setup slack to give.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The converter inputs are timed by the same rule at their pins in func_a112 and in shift, and
# their registers hang on the same tree below the test mux, so they are left to the functional
# repair. On the placement estimate scan_clk's source net, about 900 um from its south pin to
# the test muxes by the clk_a pin, reaches the core 0.45 to 0.54 ns later at the fast corner
# than extracted (327 fF and 0.6 to 1.3 ns of slew at the mux, against 168 fF and 0.1 to 0.3 ns,
# top r9), and a repair here padded each input by that much and by the wider margin. On
# extracted wires scan_clk reaches their registers 0.02 ns after clk_a. The APB inputs stay in,
# since the APB flops see scan_clk 0.14 ns later than pclk.
set_false_path -hold -from [get_ports -filter "direction==input" {cv_*}]
set block [ord::get_db_block]
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose

# The repair at global routing sees func_a112 alone and rebuffers nets, which could take these
# delay cells out again. They are kept from later repairs.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Shift hold cells kept from later repairs: $kept"
detailed_placement
check_placement -verbose

set_mode func_a112
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
