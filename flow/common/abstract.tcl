# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)

# The ports' driving cells are left out, because the view would count the clock port's
# driver into every arc; the parent's own drivers take their place.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc $::env(VIEWS_DIR)/${name}_$corner.sdc
set copy [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed lane is timed on its extracted wires and its own clock tree.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# The view carries the block's own clock insertion, not the source latency of its SDC.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
# One corner a session: CORNERS names a single corner here.
write_timing_model -corner $corner -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib

# ABSTRACT
# TopMetal1 holds only the supply straps, which are pins, so its blanket obstruction is
# dropped: the parent's TopMetal1 straps run over those pins and join them there.
set lef $::env(VIEWS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1"}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
