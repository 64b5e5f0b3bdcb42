# PORTS ON THE WEST EDGE
# Every signal port lies on the west edge, between the south edge of the core and the bank,
# in the order of its name and bit, so that each bus stays together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend ports [list $bus $bit $name]
    } else {
      lappend ports [list $name 0 $name]
    }
  }
}
# lsort is stable, so bits stay in order within each bus
set ports [lsort -index 1 -integer $ports]
set ports [lsort -index 0 $ports]

set bottom [expr {double([$core yMin]) / $dbu + 5.0}]
set top [expr {double($bank_bottom) / $dbu - 10.0}]
set track 0.42
set pitch [expr {floor(($top - $bottom) / max(1, [llength $ports] - 1) / $track) * $track}]

# Where the edge is short for the ports, they alternate between Metal3 and Metal5, each
# layer keeping two tracks between its own pins.
set layers [list Metal3]
if {$pitch < 4 * $track} {
  lappend layers Metal5
}
if {$pitch * [llength $layers] < 2 * $track} {
  utl::error FLW 902 "[llength $ports] ports do not fit on the west edge"
}

set span [expr {$pitch * ([llength $ports] - 1)}]
set y [expr {ceil(($bottom + $top - $span) / 2 / $track) * $track}]
set index 0
foreach port $ports {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  place_pin -pin_name [lindex $port 2] -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr index
}
