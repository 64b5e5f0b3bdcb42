# REVISION 2'S NEW PATHS
# Worst setup and hold slack of the paths through the spares that revision 2 uses, in one mode,
# at the slow and fast corners, on sign-off's extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATHS_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(PATHS_PARASITICS)/fast_1p32V_m40C.spef

set spares {}
set table [open $::env(RESULTS_DIR)/rev2_spares.txt]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lappend spares [lindex [split [regsub -all {  +} $line "\t"] "\t"] 2]
}
close $table
if {![llength $spares]} {
  utl::error FLW 985 "rev2 paths: no spare in rev2_spares.txt"
}
set pins [get_pins -of_objects [get_cells $spares]]

set out [open $::env(PATHS_OUT) w]
foreach {delay corner} {max slow max fast min slow min fast} {
  set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out "$::env(PATHS_MODE) $corner [expr {$delay eq "max" ? "setup" : "hold"}] none"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s %s %s %+.3f %s -> %s" $::env(PATHS_MODE) $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
