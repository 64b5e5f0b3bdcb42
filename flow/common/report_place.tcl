# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# TIMING
# Setup binds at the slow corner and hold at the fast one; derates and uncertainty come from
# the SDC. The summaries take the worst of both corners.
report_wns -max > $reports/wns.txt
report_tns -max > $reports/tns.txt
report_worst_slack -max > $reports/worst_setup.txt
report_worst_slack -min > $reports/worst_hold.txt
report_checks -path_delay max -corner slow -group_path_count 40 -format end > $reports/setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/setup_paths.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -corner slow -path_group $name -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths_$name.txt
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_ends.txt
report_design_area > $reports/area.txt

# Tool-specific diagnosis of the failing paths, where the router offers one.
if {[info exists ::env(PNR_REPORT_HOOK)] && $::env(PNR_REPORT_HOOK) ne ""} {
  source $::env(PNR_REPORT_HOOK)
}

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
