# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef [file rootname $::env(REPORT_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}

set reports $::env(REPORT_DIR)
file mkdir $reports

# TIMING
report_wns -max > $reports/wns.txt
report_tns -max > $reports/tns.txt
report_worst_slack -max > $reports/worst_setup.txt
report_worst_slack -min > $reports/worst_hold.txt
report_checks -path_delay max -corner slow -group_path_count 40 -format end > $reports/setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_ends.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.txt
report_design_area > $reports/area.txt

# CLOCK TREE
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $reports/clock_skew_$corner.txt
  report_clock_latency -corner $corner > $reports/clock_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
