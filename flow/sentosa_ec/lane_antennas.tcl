source [file join [file dirname [info script]] .. common global_route.tcl]

# LANE ANTENNA CELLS
# The router judges a net that crosses a lane's edge only by the antenna figures in the lane's
# abstract, not by the lane's drawn wires. A diode goes beside each lane input pin and beside
# each gate input that a lane drives, and detailed placement then makes room for them.
# LANE_ANTENNA_CELLS = 0 leaves them out, only for the antenna check's broken copy.
if {!$::env(LANE_ANTENNA_CELLS)} {
  utl::warn FLW 952 "lane antennas: left out, as LANE_ANTENNA_CELLS is 0"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(4.0 * $dbu)}]

proc add_diode {block diode net x y} {
  set name "lane_antenna_[llength [$block getInsts]]"
  set cell [odb::dbInst_create $block $diode $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

set lane_inputs 0
set driven_gates 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ec_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [expr {[$box xMin] - $offset}] [$box yMin]
      incr lane_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {$gate eq $lane || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $block $diode $net [expr {$x - $offset}] $y
        incr driven_gates
      }
    }
  }
}
utl::info FLW 951 "lane antennas: $lane_inputs beside lane inputs, $driven_gates beside gates that the lanes drive"

global_connect
detailed_placement
check_placement
