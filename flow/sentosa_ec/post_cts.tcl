# CLOCK SOURCE NETS
# Each clock port reaches only the clock mux's own flops and gate, or the two test muxes, which
# the tree was not built on. One buffer on each port net gives it a tree of its own, next to
# the port.
set block [ord::get_db_block]
foreach port {clk_a clk_b scan_clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root \
    -location [list $x $y]
  utl::info FLW 963 "$port: buffer at its port for $loads loads"
}
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
