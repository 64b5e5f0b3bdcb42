# SUPPLY NETS
# The SRAMs' array supply joins VDD, as the macros have no separate array rail here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# The lanes' TopMetal1 supply pins lie on the top's strap pitch; the offset is taken from the
# centre of the first lane's VDD pin, so that the top's straps run exactly over the lanes' pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(PDN_STRAP_PITCH)
set offset {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ec_lane"} {
    continue
  }
  set pin_x {}
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set lane_x [lindex [$inst getLocation] 0]
  set first [expr {$lane_x + [lindex [lsort -integer $pin_x] 0]}]
  set offset [expr {fmod(double($first - [[$block getCoreArea] xMin]) / $dbu, $pitch)}]
  break
}
if {$offset eq ""} {
  utl::error FLW 931 "no lane found to align the TopMetal1 straps to"
}

# RAILS AND TOPMETAL1 STRAPS
# Metal1 and Metal5 are both horizontal, so the rails are fed from the vertical TopMetal1
# straps through full via stacks. The straps are the block's supply pins; TopMetal2 is the chip's.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $pitch -offset $offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAMS
# Metal5 straps cross each SRAM's vertical Metal4 supply pins and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
