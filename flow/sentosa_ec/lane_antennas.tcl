source [file join [file dirname [info script]] .. common global_route.tcl]

# LANE ANTENNA CELLS
# The lane's abstract carries no antenna figures, so a net that crosses its edge can break the
# antenna rule in the GDS while the router's own check passes. A diode goes beside each lane
# input pin and beside each gate input that a lane drives, and detailed placement then makes
# room for them.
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
