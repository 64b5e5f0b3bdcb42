# LIBRARIES AND TECHNOLOGY
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SOURCES
set read_args [list -top $::env(SYNTH_TOP) -include [file dirname [lindex $::env(SYNTH_FILES) 0]]]
foreach parameter [split [string trim $::env(SYNTH_PARAMS)]] {
  if {$parameter ne ""} {
    lappend read_args -parameter $parameter
  }
}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    lappend read_args -blackbox $module
  }
}
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)

# SETTINGS
# Flat names use the layout's divider, so that one SDC serves every stage.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  if {$::env(SYNTH_KEEP) eq "all"} {
    set_keep_hierarchy -all
  } else {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
  }
}
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
# An SDC reads files beside it; SYNTH_SDC_DIR adds the folder of a helper that it sources.
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# BUILD
# A change made on a finished layout builds its operators and registers as the base's synthesis
# did (SYNTH_LIKE, that run's choices), so that unchanged logic keeps its structure.
set build_args [list -effort $::env(SYNTH_EFFORT)]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  lappend build_args -like $::env(SYNTH_LIKE)
}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  lappend build_args -borders $::env(SYNTH_BORDERS)
}
synthesize {*}$build_args

# RESULTS
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_memories > $reports/synth_memories.txt
write_register_record $reports/synth_registers.tsv
report_choices > $reports/synth_choices.txt
report_borders > $reports/synth_borders.txt
write_netlist $::env(SYNTH_OUT)
