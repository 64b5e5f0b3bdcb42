# MACRO PLACEMENT
# Every SRAM has its pins on its south edge. The capture RAMs stay in R0, so their pins face
# south; the delay line turns as DELAY_PLACEMENT says. The lanes keep R0, with their ports on
# the west edge facing the lane port column.
source $::env(FLOORPLAN_REGIONS)
set fp [floorplan_geometry]
set channel [dict get $fp channel]

# COLUMN CHECKS
set strip [expr {[dict get $fp boundary] - [dict get $fp xmin]}]
if {$strip <= $channel} {
  utl::error FLW 925 [format "core %.1f um wide leaves no strip west of the %.1f um east column" \
    [expr {[dict get $fp xmax] - [dict get $fp xmin]}] [dict get $fp column]]
}
if {[dict get $fp delay_placement] eq "across"} {
  set below [dict get $fp delay_channel]
  set above [expr {[dict get $fp capture_bottom] - [dict get $fp delay_top]}]
  if {$below < $channel} {
    utl::error FLW 922 [format "lanes (top %.1f), delay line and capture RAMs (bottom %.1f) need %.1f um more column height for %.1f um channels" \
      [dict get $fp lanes_top] [dict get $fp capture_bottom] [expr {$channel - $below}] $channel]
  }
  if {$below < $::env(DELAY_CHANNEL)} {
    utl::warn FLW 926 [format "delay line channel cut to %.1f um of %.1f, as the column is short" $below $::env(DELAY_CHANNEL)]
  }
  utl::info FLW 927 [format "delay line channel %.1f um below, %.1f um up to the capture RAMs" $below $above]
}

proc place_block {inst x y {orient R0}} {
  place_macro -macro_name [$inst getName] -location [list [snap_to $x 0.48] [snap_to $y 0.42]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# LANES
# Stacked against the east edge from the south, one channel apart.
set y [dict get $fp ymin]
foreach lane [macros_matching *u_lane*] {
  place_block $lane [expr {[dict get $fp xmax] - [dict get $fp lane_width]}] $y
  set y [expr {$y + [dict get $fp lane_height] + $channel}]
}

# CAPTURE RAMS
# Side by side against the north edge, the reference RAM to the west.
set capture_rx [one_macro *u_cap_rx*]
set capture_ref [one_macro *u_cap_ref*]
set width [microns [[$capture_rx getMaster] getWidth]]
place_block $capture_rx [expr {[dict get $fp xmax] - $width}] [dict get $fp capture_bottom]
place_block $capture_ref [dict get $fp boundary] [dict get $fp capture_bottom]

# DELAY LINE
set delay [one_macro *u_delay*]
place_block $delay [dict get $fp delay_x] [dict get $fp delay_bottom] [dict get $fp delay_orient]

utl::info FLW 923 [format "column %.1f um, strip %.1f um, lanes top %.1f, delay line %s %.1f to %.1f, capture RAMs from %.1f" \
  [dict get $fp column] $strip [dict get $fp lanes_top] \
  [dict get $fp delay_placement] [dict get $fp delay_bottom] [dict get $fp delay_top] [dict get $fp capture_bottom]]
