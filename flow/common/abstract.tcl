# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
set view [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "${name}_$corner"}]

# The ports' driving cells are left out, because the view would count the clock port's
# driver into every arc; the parent's own drivers take their place. The lines are dropped from
# one flat file, so a file that still sources others is refused.
if {[info exists ::env(VIEWS_SDC)]} {
  set source [open $::env(VIEWS_SDC)]
} else {
  set source [open $::env(RESULTS_DIR)/$stage.sdc]
}
set sdc $::env(VIEWS_DIR)/$view.sdc
set copy [open $sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*source\s} $line]} {
    error "views: the constraints source another file ($line); give a flattened set"
  }
  if {[string match set_driving_cell* [string trimleft $line]]} {
    continue
  }
  if {![regexp {^\s*#} $line] && [string match *set_driving_cell* $line]} {
    error "views: a driving cell inside a longer command ($line) would stay in the view"
  }
  puts $copy $line
}
close $source
close $copy
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A view can leave input ports out of its timing (VIEWS_UNTIMED_PORTS). The hand-off's functional
# views of the lane leave out scan_in, which only scan flops' scan inputs read: flat timing with
# scan_en at 0 times no path from it, while the view would keep their checks.
if {[info exists ::env(VIEWS_UNTIMED_PORTS)] && $::env(VIEWS_UNTIMED_PORTS) ne ""} {
  set_false_path -from [get_ports $::env(VIEWS_UNTIMED_PORTS)]
}

# PARASITICS
# A routed level is timed on its extracted wires and its own clock tree.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(VIEWS_SPEF)]} {
    read_spef $::env(VIEWS_SPEF)
  } else {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

# The view carries the block's own clock insertion, not the source latency of its SDC.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
# One corner a session: CORNERS names a single corner here.
write_timing_model -corner $corner -library_name $view $::env(VIEWS_DIR)/$view.lib

# ABSTRACT
# TopMetal1 holds only the supply straps, which are pins, so for the parent's own flow its
# blanket obstruction is dropped: the parent's TopMetal1 straps run over those pins and join
# them there. A chip that places the block keeps it (VIEWS_OPEN_LAYERS empty).
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$::env(VIEWS_DIR)/$name.lef"}]
set open_layers [expr {[info exists ::env(VIEWS_OPEN_LAYERS)] ? $::env(VIEWS_OPEN_LAYERS) : "TopMetal1"}]
if {$lef ne ""} {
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
      set skip [expr {$layer in $open_layers}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
