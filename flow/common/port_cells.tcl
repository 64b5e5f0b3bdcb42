# PORT CELLS AT THE PINS
# Each signal port meets one buffer, placed at its pin, and the net between them is kept from
# every later repair. A timing view gives an input one pin capacitance and tables indexed by the
# slew at the pin, so a long, resistive port net reads later in the view than in flat timing,
# where the parent's driver sees less than the net's whole capacitance. In top r9 the hold
# repair put its delay cells on the port nets themselves, and placement took them and the port
# buffers of cv_ref_i[5] and cv_ref_i[7] about 1 mm into the core, so those two read 38 to 120
# ps apart in the two sessions (runs/handoff.rst). With the port nets a few microns long and
# closed to the repairs, hold padding sits behind the port buffer and the view's lumped
# capacitance is the net's true load.
# Runs before the placement repair, after scan stitching has tied the scan ports to the chains.
# The clock ports (PORT_CELLS_CLOCKS) are left to the clock tree step, which puts a root buffer
# at each pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports $::env(PORT_CELLS_CLOCKS)
set port_buffer sg13g2_buf_2

# The buffer's location just inside the core, opposite the pin.
proc port_location {bterm core dbu} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $dbu))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $dbu))}]
  return [list $x $y]
}

set moved 0
set inserted 0
set kept {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direction [$bterm getIoType]
  set iterms [$net getITerms]
  set buffer ""
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && ![$master isBlock]} {
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        set buffer $inst
      }
    }
  }
  lassign [port_location $bterm $core $dbu] x y
  if {$buffer eq ""} {
    # A port that reaches several cells, or none through a buffer (the stitched scan ports), gets
    # a buffer of its own between the pin and the rest of its net.
    set driven 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {$direction eq "OUTPUT" && !$driven} continue
    if {![llength $iterms]} continue
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_[string map {[ _ ] {}} $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} { error "port cells: no buffer was inserted at $name" }
    set net [$bterm getNet]
    incr inserted
  } else {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  $net setDoNotTouch 1
  lappend kept $name
}
puts "Port cells: $moved port buffers moved to their pins, $inserted inserted, [llength $kept] port nets kept from repairs"
