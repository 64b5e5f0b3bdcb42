# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# SCAN LINKS ON EXTRACTED WIRES
# The placement's estimate of a long scan link is slower than the wire that is routed for it:
# in r4 and r6 the link from the APB chain into the core chain met its shift hold margin
# before routing and missed hold by 16 to 57 ps once extracted. Each scan link that misses
# the margin here gets delay cells ahead of its scan input. Only scan inputs are touched,
# which the functional modes never time, so func_a and func_b keep their slack. The repair's
# own hold padding is not used, because it also pads converter inputs that func_a times.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set step 0.2 ;# fast-corner delay of one delay cell, rounded down
set links {}
foreach inst [$block getInsts] {
  foreach name {SCD scan_in} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$slack < $margin} {
      lappend links [list $inst $name $slack]
    }
  }
}
puts "Scan links under the $margin ns hold margin: [llength $links]"

# DELAY CELLS
# Cells already placed are locked, so that only the new ones move and no routed wire is
# left behind.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental

set touched {}
foreach link $links {
  lassign $link inst name slack
  set iterm [$inst findITerm $name]
  lappend touched [[$iterm getNet] getName]
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  puts "  [$inst getName]/$name: [format %.3f $slack] ns, $count delay cells"
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name scan_link_hold -net_name scan_link_hold
  }
  lappend touched [[$iterm getNet] getName]
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# ROUTING
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
global_connect
filler_placement $::env(FILL_CELLS)
check_placement

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
set missed 0
foreach link $links {
  lassign $link inst name
  set slack [get_property [sta::db_to_sta_pin [$inst findITerm $name]] slack_min]
  puts "  [$inst getName]/$name: [format %.3f $slack] ns after the ECO"
  if {$slack < 0} {
    incr missed
  }
}
if {$missed} {
  error "$missed scan links still miss hold after the ECO"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
