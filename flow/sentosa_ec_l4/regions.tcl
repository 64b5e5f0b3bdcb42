# The procedures and the three-lane geometry come from sentosa_ec; this geometry replaces it.
source [file join [file dirname [info script]] .. sentosa_ec regions.tcl]

proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set geometry [dict create \
    xmin [microns [$core xMin]] ymin [microns [$core yMin]] xmax [microns [$core xMax]] ymax [microns [$core yMax]]]
  set channel 40.0
  dict set geometry channel $channel

  # LANE COLUMN
  set lanes [macros_matching *u_lane*]
  set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
  set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
  dict set geometry column $lane_width
  dict set geometry boundary [expr {[dict get $geometry xmax] - $lane_width}]
  dict set geometry lane_width $lane_width
  dict set geometry lane_height $lane_height
  dict set geometry lanes [llength $lanes]
  dict set geometry lanes_top [expr {[dict get $geometry ymin] + [llength $lanes] * $lane_height \
    + ([llength $lanes] - 1) * $channel}]

  # DELAY LINE
  # On the lane stack, DELAY_WEST_SHARE of its width west of the boundary, pins facing south
  # over DELAY_CHANNEL um. The channel gives way first, down to one channel, where the column
  # is short of one channel above it too.
  set delay [one_macro *u_delay*]
  set delay_width [microns [[$delay getMaster] getWidth]]
  set delay_height [microns [[$delay getMaster] getHeight]]
  dict set geometry delay_placement across
  dict set geometry delay_orient R0
  dict set geometry delay_x [expr {[dict get $geometry boundary] - $delay_width * $::env(DELAY_WEST_SHARE)}]
  set room [expr {[dict get $geometry ymax] - [dict get $geometry lanes_top] - $delay_height - $channel}]
  dict set geometry delay_channel [expr {min($::env(DELAY_CHANNEL), $room)}]
  dict set geometry delay_bottom [expr {[dict get $geometry lanes_top] + [dict get $geometry delay_channel]}]
  dict set geometry delay_top [expr {[dict get $geometry delay_bottom] + $delay_height}]
  dict set geometry capture_bottom [dict get $geometry ymax]

  # CAPTURE RAMS
  # Stacked in the north of the west strip, the reference RAM on top, pins facing south. Against
  # the west edge they sit beside the converter pins that write them; against the lane column,
  # beside the identification engine that reads them, west of the delay line's overhang.
  set capture [one_macro *u_cap_ref*]
  set capture_width [microns [[$capture getMaster] getWidth]]
  set capture_height [microns [[$capture getMaster] getHeight]]
  if {$::env(CAPTURE_SIDE) eq "west"} {
    dict set geometry capture_x [dict get $geometry xmin]
  } else {
    dict set geometry capture_x [expr {min([dict get $geometry boundary], [dict get $geometry delay_x]) \
      - $channel - $capture_width}]
  }
  dict set geometry capture_ref_y [expr {[dict get $geometry ymax] - $capture_height}]
  dict set geometry capture_rx_y [expr {[dict get $geometry capture_ref_y] - $::env(CAPTURE_CHANNEL) - $capture_height}]
  dict set geometry capture_width $capture_width

  # CONVERTER PINS
  # Centred at CONVERTER_CENTRE of the core's height, and kept a channel below the capture RAMs
  # when they stand against the west edge.
  set centre [expr {[dict get $geometry ymin] + $::env(CONVERTER_CENTRE) * ([dict get $geometry ymax] - [dict get $geometry ymin])}]
  if {$::env(CAPTURE_SIDE) eq "west"} {
    set centre [expr {min($centre, [dict get $geometry capture_rx_y] - $channel - 160.0)}]
  }
  dict set geometry live_centre $centre

  # APB PINS
  # East of the capture RAMs when they hold the north-west corner.
  if {$::env(CAPTURE_SIDE) eq "west"} {
    dict set geometry apb_start [expr {[dict get $geometry capture_x] + $capture_width + $channel}]
  } else {
    dict set geometry apb_start [expr {[dict get $geometry xmin] + 20.0}]
  }
  return $geometry
}
