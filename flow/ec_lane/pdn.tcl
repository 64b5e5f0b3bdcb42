# SUPPLY NETS
# The SRAM's array supply joins VDD, as the macro has no separate array rail here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND TOPMETAL1 STRAPS
# Metal1 and Metal5 are both horizontal, so the rails are fed from the vertical TopMetal1
# straps through full via stacks. The straps are the lane's supply pins, on the top level's
# pitch, so that the top's straps run over them.
define_pdn_grid -name lane -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_LANE_OFFSET) -starts_with POWER -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# BANK
# Metal5 straps cross the bank's vertical Metal4 supply pins and meet the TopMetal1 straps.
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER \
  -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
