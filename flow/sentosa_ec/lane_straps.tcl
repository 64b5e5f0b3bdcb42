set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANES
# The grid keeps its straps off every instance, so each strap stops short of a lane. Each
# lane's TopMetal1 pin is covered by a strap of the top's own net that runs a few microns past
# the lane's edges into the top's straps, so that the top's straps continue over the lanes.
# Each such strap is also a supply pin of the top, so that the chip's TopMetal2 straps can
# feed the block over the lanes too, as sign-off's drop analysis assumes.
set bridge [expr {round(5.0 * $dbu)}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ec_lane"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 932 "[$inst getName] must be in R0 for its straps to be continued"
  }
  lassign [$inst getLocation] lane_x lane_y
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    if {$bterm eq ""} {
      utl::error FLW 933 "$net_name has no supply pin to extend over [$inst getName]"
    }
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set strap [list [expr {$lane_x + [$box xMin]}] [expr {$lane_y + [$box yMin] - $bridge}] \
          [expr {$lane_x + [$box xMax]}] [expr {$lane_y + [$box yMax] + $bridge}]]
        odb::dbSBox_create $swire $layer {*}$strap STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$strap
        $pin setPlacementStatus FIRM
      }
    }
  }
}
