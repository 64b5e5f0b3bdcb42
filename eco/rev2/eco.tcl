# REVISION 2 AS A METAL-ONLY ECO
# Maps revision 2's gate table onto the base's spare cells and rewires them in Metal1 to Metal5.
# No cell is added, moved, resized or removed: only pins change nets, and the touched nets are
# routed again. The base's routed database is read, and the result is written as this variant's
# 6_1_fill.odb, from which the stock flow's final report and GDS stages go on.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(SDC_FILE)
source $::env(ECO_GATES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc eco_error {message} {
  utl::error FLW 981 "rev2 ECO: $message"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Instances by name with every escape taken out, and registers by the RTL name that synthesis
# gave them, without the cell kind that it appends ($_DFF_P_ and the like); copies, whose names
# end in a number, are left out.
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set instances $plain $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $plain -> register]} {
    dict set registers $register $inst
  }
}

proc find_inst {block name} {
  if {[dict exists $::instances $name]} {
    return [dict get $::instances $name]
  }
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  eco_error "no instance or register $name in the base"
}

# Nets that carry the same value: the net and those behind buffers and delay cells on it.
proc copies {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# The top of a buffer tree: walk up through buffers while the driver is one.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# The clock tree that a flop hangs on, by the test mux at its root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    switch -glob -- [string map {\\ {}} [$source getName]] {
      u_test_mux_core/* { return core }
      u_test_mux_apb/* { return pclk }
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# BASE SIGNALS
# Each tap is a list of nets that carry its value, with the place of the cell that drives it.
set taps [dict create]
foreach tap $rev2_taps {
  lassign $tap name kind where pin
  switch -- $kind {
    register {
      set inst [find_inst $block $where]
      set net [[$inst findITerm $pin] getNet]
      dict set taps $name [list [copies $net] [location $inst]]
    }
    port {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL"} {
        eco_error "no port $where"
      }
      set buffer ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        eco_error "port $where has no buffer"
      }
      set net ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      dict set taps $name [list [copies $net] [location $buffer]]
    }
    reset {
      set inst [find_inst $block $where]
      set root [tree_root [[$inst findITerm $pin] getNet]]
      dict set taps $name [list [copies $root] {}]
    }
    old {
      set inst [find_inst $block $where]
      set net [[$inst findITerm $pin] getNet]
      dict set taps $name [list [list $net] [location $inst]]
    }
    default {
      eco_error "tap $name has an unknown kind $kind"
    }
  }
}

# SPARES
# Free spares by master; a flop is listed with the tree that clocks it.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_r* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set master "$master/[clock_root $inst]"
  }
  dict lappend free $master $inst
}

# The masters that can carry each kind of gate. An inverter can also be a NOR2 whose second
# input stays on its cluster's low tie.
set carriers [dict create \
  sg13g2_inv_1 {sg13g2_inv_1 sg13g2_nor2_1} \
  sg13g2_nand2_1 {sg13g2_nand2_1} \
  sg13g2_nor2_1 {sg13g2_nor2_1} \
  sg13g2_xor2_1 {sg13g2_xor2_1} \
  sg13g2_mux2_1 {sg13g2_mux2_1}]

# PLACEMENT OF THE LOGIC
# Each new cell is first given a point: the mean of the base cells it connects to, and of its
# new neighbours, in a few rounds. Cells are then mapped in order of how many base cells anchor
# them, each to the nearest free spare that can carry it.
set elements {}
set neighbours [dict create]
set anchors [dict create]
foreach cell $rev2_cells {
  lassign $cell name master pins output signal
  lappend elements $name
  dict set element_output $name $signal
  dict set producer $signal $name
  set inputs {}
  foreach {pin net} $pins {
    lappend inputs $net
  }
  dict set element_inputs $name $inputs
}
foreach flop $rev2_flops {
  lassign $flop name clock data reset
  lappend elements $name
  dict set element_output $name $name
  dict set producer $name $name
  set inputs [list $data]
  if {$reset ne "high"} {
    lappend inputs $reset
  }
  dict set element_inputs $name $inputs
}
set driven [dict create]
foreach drive $rev2_drives {
  lassign $drive instance pin signal
  dict lappend driven $signal [location [find_inst $block $instance]]
}

foreach name $elements {
  set fixed {}
  set moving {}
  foreach signal [dict get $element_inputs $name] {
    if {[dict exists $taps $signal]} {
      set origin [lindex [dict get $taps $signal] 1]
      if {[llength $origin]} {
        lappend fixed $origin
      }
    } elseif {[dict exists $producer $signal]} {
      lappend moving [dict get $producer $signal]
    } else {
      eco_error "$name reads $signal, which nothing drives"
    }
  }
  set output [dict get $element_output $name]
  if {[dict exists $driven $output]} {
    lappend fixed {*}[dict get $driven $output]
  }
  dict set anchors $name $fixed
  dict set neighbours $name $moving
}
set readers [dict create]
foreach name $elements {
  dict set readers $name {}
}
foreach name $elements {
  foreach other [dict get $neighbours $name] {
    dict lappend readers $other $name
  }
}
foreach name $elements {
  dict set neighbours $name [concat [dict get $neighbours $name] [dict get $readers $name]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set all_anchors {}
foreach name $elements {
  lappend all_anchors {*}[dict get $anchors $name]
}
set centre [mean $all_anchors]
set point [dict create]
foreach name $elements {
  set fixed [dict get $anchors $name]
  dict set point $name [expr {[llength $fixed] ? [mean $fixed] : $centre}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $elements {
    set points [dict get $anchors $name]
    foreach other [lsort -unique [dict get $neighbours $name]] {
      lappend points [dict get $point $other]
    }
    if {[llength $points]} {
      dict set point $name [mean $points]
    }
  }
}

# MAPPING
set master_of [dict create]
foreach cell $rev2_cells {
  dict set master_of [lindex $cell 0] [lindex $cell 1]
}
foreach flop $rev2_flops {
  dict set master_of [lindex $flop 0] "sg13g2_sdfrbpq_1/[lindex $flop 1]"
  dict set carriers "sg13g2_sdfrbpq_1/[lindex $flop 1]" [list "sg13g2_sdfrbpq_1/[lindex $flop 1]"]
}
set ranked {}
foreach name $elements {
  lappend ranked [list [llength [dict get $anchors $name]] $name]
}
set order [lmap pair [lsort -integer -decreasing -index 0 $ranked] {lindex $pair 1}]
set spare_of [dict create]
foreach name $order {
  set best ""
  set best_distance -1
  foreach master [dict get $carriers [dict get $master_of $name]] {
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      set gap [distance [location $inst] [dict get $point $name]]
      # A NOR2 stands in for an inverter only where no inverter is nearer.
      if {$master ne [dict get $master_of $name]} {
        set gap [expr {$gap + 20 * $dbu}]
      }
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $inst
        set best_master $master
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    eco_error "no free spare left for $name ([dict get $master_of $name])"
  }
  dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
  dict set spare_of $name $best
  dict set carrier_of $name $best_master
}

# Refinement: an element moves to a free spare, or trades places with an element on the same
# kind of spare, wherever that shortens its wires to the base cells and to its new neighbours.
set spare_place [dict create]
foreach {master insts} $free {
  foreach inst $insts {
    dict set spare_place $inst [location $inst]
  }
}
foreach name $elements {
  set inst [dict get $spare_of $name]
  dict set spare_place $inst [location $inst]
}
proc wire_cost {name place} {
  set cost 0
  foreach point [dict get $::anchors $name] {
    incr cost [distance $place $point]
  }
  foreach other [dict get $::neighbours $name] {
    incr cost [distance $place [dict get $::spare_place [dict get $::spare_of $other]]]
  }
  return $cost
}
for {set pass 0} {$pass < 8} {incr pass} {
  set gain 0
  foreach name $order {
    set here [dict get $spare_of $name]
    set master [dict get $carrier_of $name]
    set cost [wire_cost $name [dict get $spare_place $here]]
    foreach candidate [dict get $carriers [dict get $master_of $name]] {
      if {![dict exists $free $candidate]} continue
      foreach inst [dict get $free $candidate] {
        set trial [wire_cost $name [dict get $spare_place $inst]]
        if {$candidate ne [dict get $master_of $name]} {
          incr trial [expr {20 * $dbu}]
        }
        if {$trial < $cost} {
          dict set free $candidate [lsearch -all -inline -not -exact [dict get $free $candidate] $inst]
          dict lappend free $master $here
          dict set spare_of $name $inst
          dict set carrier_of $name $candidate
          incr gain [expr {$cost - $trial}]
          set cost $trial
          set here $inst
          set master $candidate
        }
      }
    }
    foreach other $order {
      if {$other eq $name || [dict get $carrier_of $other] ne $master} continue
      if {[dict get $master_of $other] ne [dict get $master_of $name]} continue
      set there [dict get $spare_of $other]
      set before [expr {[wire_cost $name [dict get $spare_place $here]] + [wire_cost $other [dict get $spare_place $there]]}]
      dict set spare_of $name $there
      dict set spare_of $other $here
      set after [expr {[wire_cost $name [dict get $spare_place $there]] + [wire_cost $other [dict get $spare_place $here]]}]
      if {$after < $before} {
        incr gain [expr {$before - $after}]
        set here $there
      } else {
        dict set spare_of $name $here
        dict set spare_of $other $there
      }
    }
  }
  if {$gain == 0} break
}
set total 0
foreach name $elements {
  incr total [wire_cost $name [dict get $spare_place [dict get $spare_of $name]]]
}
utl::info FLW 983 "rev2 ECO: mapped after [expr {$pass + 1}] passes, [expr {$total / $dbu / 2}] um of wire by the estimate"

# The first stage of the new synchronizer is bounded by the spare's name in revision 2's
# constraints, so the mapping must put it where the constraints expect it.
set first_stage [dict get $spare_of u_event_out_clip/u_sync/stage1]
set constraints [read [open [file join [file dirname $::env(SDC_FILE)] sentosa_ec_handshake.sdc]]]
if {[string first "[$first_stage getName]/D" $constraints] < 0} {
  eco_error "revision 2's constraints do not bound [$first_stage getName]/D, which carries the new synchronizer's first stage"
}

# CONNECTIONS
# The router starts tracking changes before the first pin moves.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set touched [dict create]
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set net_of [dict create]
foreach name $elements {
  set signal [dict get $element_output $name]
  set net_name [expr {[string match rev2_* $signal] ? $signal : "rev2_[string map {/ _ [ _ ] {} $ {}} $signal]"}]
  dict set net_of $signal [odb::dbNet_create $block $net_name]
}

# A base signal is taken from the copy nearest to the reader that still has room under the
# fanout limit.
proc signal_net {signal where} {
  if {[dict exists $::net_of $signal]} {
    return [dict get $::net_of $signal]
  }
  lassign [dict get $::taps $signal] nets origin
  set best ""
  set best_distance -1
  foreach net $nets {
    if {[load_count $net] >= $::max_fanout || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    set from [expr {$driver eq "" ? $origin : [location [$driver getInst]]}]
    set gap [distance $from $where]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    eco_error "every copy of $signal is at the fanout limit"
  }
  return $best
}

# Base pins that revision 2 drives anew leave their old nets first.
foreach drive $rev2_drives {
  lassign $drive instance pin signal
  set iterm [[find_inst $block $instance] findITerm $pin]
  rewire $iterm [dict get $net_of $signal]
}

set table {}
foreach cell $rev2_cells {
  lassign $cell name master pins output signal
  set spare [dict get $spare_of $name]
  $spare setDoNotTouch 0
  set where [location $spare]
  foreach {pin input} $pins {
    rewire [$spare findITerm $pin] [signal_net $input $where]
  }
  set carrier [[$spare getMaster] getName]
  set output_pin [expr {$carrier eq "sg13g2_nor2_1" && $master eq "sg13g2_inv_1" ? "Y" : $output}]
  rewire [$spare findITerm $output_pin] [dict get $net_of $signal]
  $spare setDoNotTouch 1
  lappend table [list $name $master [$spare getName] $carrier]
}
foreach flop $rev2_flops {
  lassign $flop name clock data reset
  set spare [dict get $spare_of $name]
  set where [location $spare]
  rewire [$spare findITerm D] [signal_net $data $where]
  if {$reset ne "high"} {
    rewire [$spare findITerm RESET_B] [signal_net $reset $where]
  }
  rewire [$spare findITerm Q] [dict get $net_of $name]
  lappend table [list $name "register on $clock" [$spare getName] [[$spare getMaster] getName]]
}

# Every touched net keeps within the fanout limit, and the ties stay closed to repairs.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[load_count $net] > $max_fanout && ![string match spare_r*_tie*_net $name]} {
    eco_error "$name has [load_count $net] loads"
  }
  if {[string match spare_r*_tie*_net $name]} {
    $net setDoNotTouch 1
  }
}

# ROUTING
# The touched nets lose their wires and are routed again, globally and then in detail.
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rev2_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/rev2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/rev2_antenna.log

# RECORD
set file [open $::env(RESULTS_DIR)/rev2_spares.txt w]
puts $file "# revision 2 element, its cell, the spare that carries it, the spare's cell"
foreach row $table {
  puts $file [join $row "  "]
}
close $file
utl::info FLW 982 "rev2 ECO: [llength $rev2_cells] gates and [llength $rev2_flops] registers on spares, [dict size $touched] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
