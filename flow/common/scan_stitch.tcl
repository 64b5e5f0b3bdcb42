# SETTINGS
# A block with a chain of its own (a lane) counts as SCAN_SEGMENT_LENGTH flops of the chain that
# it joins. The flops are not moved; placement repair buffers the long links.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set segment_length 0
if {[info exists ::env(SCAN_SEGMENT_LENGTH)] && $::env(SCAN_SEGMENT_LENGTH) ne ""} {
  set segment_length $::env(SCAN_SEGMENT_LENGTH)
}
set segments_first [expr {[info exists ::env(SCAN_SEGMENTS_FIRST)] && $::env(SCAN_SEGMENTS_FIRST)}]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits [list $bit $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Takes a pin or port off whatever drives it now (a tie cell in the RTL's placeholder), and
# removes a tie cell that is left driving nothing.
proc release {block object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# CHAIN MEMBERS
set flops {}
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master findMTerm scan_in] ne "NULL"} {
      lappend segments $inst
    }
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set inputs [port_bits $block scan_in]
set outputs [port_bits $block scan_out]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs] || [llength $segments] > $chains} {
  utl::error FLW 941 "scan stitching needs as many scan_in as scan_out ports, and no more segments than chains"
}
if {[llength $segments] && $segment_length == 0} {
  utl::error FLW 944 "SCAN_SEGMENT_LENGTH must give the length of the blocks' own chains"
}

# SERPENTINE ORDER
# Within each group of flops the order runs up and down columns SCAN_COLUMN_WIDTH um wide, so
# that most links are short. Flops are grouped by the clocks that reach them in the mode at hand,
# the smallest group first, so that the chains cross between functional domains once in all.
set domains [dict create]
foreach flop $flops {
  set clocks [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] clocks]
  dict lappend domains [lsort [lmap clock $clocks {get_name $clock}]] $flop
}
set ordered {}
foreach domain [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {key members} $domains {list $key $members}]] {
  set keyed {}
  foreach flop [lindex $domain 1] {
    lassign [$flop getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  utl::info FLW 943 "scan: [llength [lindex $domain 1]] flops on {[lindex $domain 0]}"
}

# LENGTHS
# The segments end the last chains, which take their flops from the east end of the serpentine,
# nearest the lanes; those chains take fewer flops of their own, so that every chain is as long.
set segments [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $segments]
set first_segment [expr {$chains - [llength $segments]}]
set total [expr {[llength $flops] + $segment_length * [llength $segments]}]
set mean [expr {double($total) / $chains}]
set lengths {}
set remaining [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set own [expr {$chain >= $first_segment ? round($mean) - $segment_length : round($mean)}]
  if {$chain == $chains - 1} {
    set own $remaining
  }
  set own [expr {max(0, min($own, $remaining))}]
  lappend lengths $own
  set remaining [expr {$remaining - $own}]
}

# LINKS
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set first_stage {(^|/)stage1(\[\d+\])?\$|(^|/)u_\w*reset\w*/stage\[0\]\$}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered $start [expr {$start + [lindex $lengths $chain] - 1}]]
  set start [expr {$start + [lindex $lengths $chain]}]

  # A segment ends its chain, or with SCAN_SEGMENTS_FIRST begins it, so that the chain ends on
  # one of the top's own flops rather than on a block far from the scan_out pins. The flops then
  # run towards the chain's scan_out pin.
  if {$segments_first && [llength $members] > 1} {
    set pin_box [[lindex [[lindex $outputs $chain] getBPins] 0] getBBox]
    set distances {}
    foreach member [list [lindex $members 0] [lindex $members end]] {
      lassign [$member getLocation] x y
      lappend distances [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set members [lreverse $members]
    }
  }
  # A chain must not end on the first stage of a synchronizer, where shift data would arrive
  # asynchronously in capture, so the last flop that is none moves to the end.
  if {$chain < $first_segment || $segments_first} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $first_stage [plain_name [[lindex $members $index] getName]]]} {
        break
      }
    }
    if {$index >= 0} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  if {$chain >= $first_segment} {
    set segment [lindex $segments [expr {$chain - $first_segment}]]
    if {$segments_first} {
      set members [concat [list $segment] $members]
    } else {
      lappend members $segment
    }
  }

  set source_port [lindex $inputs $chain]
  set net [$source_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$source_port getName]]
    $source_port connect $net
  }
  foreach member $members {
    if {[[$member getMaster] isBlock]} {
      set scan_input [$member findITerm scan_in]
      set scan_output [$member findITerm scan_out]
    } else {
      set scan_input [$member findITerm SCD]
      set scan_output [$member findITerm Q]
    }
    release $block $scan_input
    $scan_input connect $net
    set net [output_net $block $scan_output "[plain_name [$member getName]]_scan"]
  }
  # The chain reaches its scan_out port through a buffer beside the port, as every port that
  # switches must, because the flow's port buffering ran before the chains existed.
  set sink_port [lindex $outputs $chain]
  release $block $sink_port
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm X] connect $port_net
  $sink_port connect $port_net
  set pin_box [[lindex [$sink_port getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "scan chain $chain: [llength $members] members from [$source_port getName] to [$sink_port getName]"
}
global_connect
