# BANK ALONG THE NORTH EDGE
# The bank's pins are all on its south edge, so R0 faces them down into the lane's logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 1} {
  utl::error FLW 901 "ec_lane expects one bank macro, found [llength $banks]"
}

set bank [lindex $banks 0]
set width [[$bank getMaster] getWidth]
set height [[$bank getMaster] getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set x [expr {[$core xMin] + (([$core dx] - $width) / 2 / $site_width) * $site_width}]
set y [expr {[$core yMax] - $height}]

place_macro -macro_name [$bank getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -orientation R0 -exact
$bank setPlacementStatus FIRM
