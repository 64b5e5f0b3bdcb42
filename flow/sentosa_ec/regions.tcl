# UNITS
# Every figure here is in microns.
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_to {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc one_macro {pattern} {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 921 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set geometry [dict create \
    xmin [microns [$core xMin]] ymin [microns [$core yMin]] xmax [microns [$core xMax]] ymax [microns [$core yMax]]]
  dict set geometry channel 40.0

  # The column holds the two capture RAMs side by side, with at least 870 um in all.
  set capture [one_macro *u_cap_ref*]
  set lanes [macros_matching *u_lane*]
  set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
  set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
  set capture_width [microns [[$capture getMaster] getWidth]]
  set capture_height [microns [[$capture getMaster] getHeight]]
  set column [expr {max(870.0, 2 * $capture_width + 36.0, $lane_width)}]
  dict set geometry column $column
  dict set geometry boundary [expr {[dict get $geometry xmax] - $column}]
  dict set geometry lane_width $lane_width
  dict set geometry lane_height $lane_height
  dict set geometry lanes [llength $lanes]
  dict set geometry lanes_top [expr {[dict get $geometry ymin] + [llength $lanes] * $lane_height \
    + ([llength $lanes] - 1) * [dict get $geometry channel]}]
  dict set geometry capture_bottom [expr {[dict get $geometry ymax] - $capture_height}]

  # The delay line either sits on the lane stack across the strip's boundary (across), or
  # stands upright in the strip against the boundary, under the capture RAMs (beside). Its
  # pins face the live path either way: south across, west beside.
  set delay [one_macro *u_delay*]
  set delay_width [microns [[$delay getMaster] getWidth]]
  set delay_height [microns [[$delay getMaster] getHeight]]
  dict set geometry delay_placement $::env(DELAY_PLACEMENT)
  # Across, DELAY_WEST_SHARE of its width lies west of the boundary, and DELAY_CHANNEL um stay
  # free below it, over the lane stack, for the wires from its pins. Where the column is too short
  # for that and one channel up to the capture RAMs, whose pins face it too, the channel below
  # gives way first, down to one channel.
  if {$::env(DELAY_PLACEMENT) eq "across"} {
    dict set geometry delay_orient R0
    dict set geometry delay_x [expr {max([dict get $geometry xmin] + [dict get $geometry channel], \
      [dict get $geometry boundary] - $delay_width * $::env(DELAY_WEST_SHARE))}]
    set room [expr {[dict get $geometry capture_bottom] - [dict get $geometry lanes_top] - $delay_height \
      - [dict get $geometry channel]}]
    dict set geometry delay_channel [expr {min($::env(DELAY_CHANNEL), $room)}]
    dict set geometry delay_bottom [expr {[dict get $geometry lanes_top] + [dict get $geometry delay_channel]}]
    dict set geometry delay_top [expr {[dict get $geometry delay_bottom] + $delay_height}]
  } else {
    dict set geometry delay_orient R270
    dict set geometry delay_x [expr {[dict get $geometry boundary] - $delay_height - [dict get $geometry channel] / 2}]
    dict set geometry delay_top [expr {[dict get $geometry capture_bottom] - [dict get $geometry channel]}]
    dict set geometry delay_bottom [expr {[dict get $geometry delay_top] - $delay_width}]
  }

  # Across, the placer spreads the live path over the strip, and the delay line and the capture
  # RAMs draw its centre north of the core's middle. The 41,000-cell live path of release 1.0
  # settled near 0.6 of the core's height; the 26,000-cell live path of 1.1 is drawn closer to the
  # delay line, and with the group at 0.6 its placed centre stood at 0.73, 272 um above the group.
  # The group is centred at 0.7 of the height.
  if {$::env(DELAY_PLACEMENT) eq "across"} {
    dict set geometry live_centre [expr {[dict get $geometry ymin] + 0.7 * ([dict get $geometry ymax] - [dict get $geometry ymin])}]
  } else {
    dict set geometry live_centre [expr {([dict get $geometry delay_bottom] + [dict get $geometry delay_top]) / 2}]
  }
  return $geometry
}
