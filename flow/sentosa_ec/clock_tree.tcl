# CLOCK NETS
# The core clock gets one tree, from the output of its test mux, and the APB clock one from its
# own test mux. The source nets ahead of the muxes are left out, because in func_a the tree
# builder would otherwise pad the clk_b and scan_clk nets to the core tree's insertion, and that
# padding lies on the path that feeds the core in func_b and shift.
set tree_nets {}
foreach mux {u_test_mux_core/u_mux u_test_mux_apb/u_mux} {
  set pin [get_pins $mux/X]
  if {[llength $pin] != 1} {
    utl::error FLW 961 "no clock test mux $mux"
  }
  lappend tree_nets [get_full_name [get_nets -of_objects $pin]]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 962 "clock trees on $tree_nets"
