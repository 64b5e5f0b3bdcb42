source $::env(FLOORPLAN_REGIONS)
set fp [floorplan_geometry]
set block [ord::get_db_block]

proc place_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [snap_to $position 0.42]] }
      north { set location [list [snap_to $position 0.48] [microns [[[ord::get_db_block] getDieArea] yMax]]] }
      south { set location [list [snap_to $position 0.48] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# CONVERTER, WEST EDGE
# South to north, in the converter macro's order, centred on the live path: for each bit k the
# reference, received (both only below bit 12) and output bits, I before Q.
set converter {}
foreach part {i q} {
  for {set bit 0} {$bit < 14} {incr bit} {
    if {$bit < 12} {
      lappend converter "cv_ref_${part}\[$bit\]" "cv_rx_${part}\[$bit\]"
    }
    lappend converter "cv_out_${part}\[$bit\]"
  }
  if {$part eq "i"} {
    lappend converter cv_ref_valid cv_rx_valid cv_out_valid clk_a clk_b
  }
}
set west_pitch 3.36
set start [expr {[dict get $fp live_centre] - $west_pitch * ([llength $converter] - 1) / 2}]
place_row $converter Metal3 west $start $west_pitch

# APB AND RESETS, NORTH EDGE
# Over the APB registers in the north-west.
set apb [concat pclk presetn rst_n [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] \
  pready pslverr irq]
place_row $apb Metal2 north [expr {[dict get $fp xmin] + 20.0}] 3.84

# SCAN, SOUTH EDGE
set scan [concat scan_clk scan_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set centre [expr {([dict get $fp xmin] + [dict get $fp boundary]) / 2}]
place_row $scan Metal2 south [expr {$centre - 3.84 * ([llength $scan] - 1) / 2}] 3.84

# Every signal port must have been named above.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 924 "ports without a place: $missing"
}
