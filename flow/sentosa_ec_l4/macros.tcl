# MACRO PLACEMENT
# Every SRAM keeps R0, pins facing south; the lanes keep R0, ports on their west edge facing
# the lane port column.
source $::env(FLOORPLAN_REGIONS)
set fp [floorplan_geometry]
set channel [dict get $fp channel]

proc place_block {inst x y {orient R0}} {
  place_macro -macro_name [$inst getName] -location [list [snap_to $x 0.48] [snap_to $y 0.42]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# COLUMN CHECKS
if {[dict get $fp delay_channel] < $channel} {
  utl::error FLW 941 [format "lanes (top %.1f) and the delay line need %.1f um more column height" \
    [dict get $fp lanes_top] [expr {$channel - [dict get $fp delay_channel]}]]
}
if {[dict get $fp delay_channel] < $::env(DELAY_CHANNEL)} {
  utl::warn FLW 942 [format "delay line channel cut to %.1f um of %.1f, as the column is short" \
    [dict get $fp delay_channel] $::env(DELAY_CHANNEL)]
}
if {[dict get $fp capture_rx_y] < [dict get $fp delay_top] + $channel && $::env(CAPTURE_SIDE) ne "west" \
    && [dict get $fp capture_x] + [dict get $fp capture_width] > [dict get $fp delay_x] - $channel} {
  utl::error FLW 943 "capture RAMs overlap the delay line"
}

# LANES
# Stacked from the south edge in the order of their names, which puts the fourth lane, whose
# name carries its generate block, lowest. Taken in the order of their numbers instead, the
# identification's operand bus missed func_a112 setup by 0.016 ns (runs/top_l4_r1.rst).
set y [dict get $fp ymin]
foreach lane [macros_matching *u_lane*] {
  place_block $lane [dict get $fp boundary] $y
  set y [expr {$y + [dict get $fp lane_height] + $channel}]
}

# DELAY LINE
place_block [one_macro *u_delay*] [dict get $fp delay_x] [dict get $fp delay_bottom]

# CAPTURE RAMS
place_block [one_macro *u_cap_ref*] [dict get $fp capture_x] [dict get $fp capture_ref_y]
place_block [one_macro *u_cap_rx*] [dict get $fp capture_x] [dict get $fp capture_rx_y]

utl::info FLW 944 [format "lane column from x %.1f, lanes top %.1f, delay line %.1f to %.1f over %.1f um, capture RAMs %s at x %.1f from y %.1f" \
  [dict get $fp boundary] [dict get $fp lanes_top] [dict get $fp delay_bottom] [dict get $fp delay_top] \
  [dict get $fp delay_channel] $::env(CAPTURE_SIDE) [dict get $fp capture_x] [dict get $fp capture_rx_y]]
