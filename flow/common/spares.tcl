# SPARE CELL CLUSTERS
# Clusters of unused cells on a regular pitch over the standard-cell area, for metal-only ECOs.
# They are added after global placement and scan stitching, so they stay off the chains, and the
# detailed placement that follows makes them legal. Gate and tie inputs are tied, the gates, the
# ties and the tie nets are dont_touch. Flops are left free of dont_touch, because that stops the
# tree builder, and each hangs on the clock net that its neighbours use, or on the APB clock in
# the clusters nearest its registers, so it is a sink of that tree when the tree is built.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keepout [expr {round($::env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set mix $::env(SPARE_CELLS)

proc spare_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "spare cells: no master $name"
  }
  return $master
}

proc spare_tie {block master name pin} {
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm $pin] connect $net
  $cell setDoNotTouch 1
  return [list $cell $net]
}

# MACRO KEEP-OUTS
# A site is refused when its cluster box would come within the keep-out of a macro's edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

# CLOCKS OF THE PLACED REGISTERS
# Only a net with a tree's worth of registers counts, which leaves out the clock mux's own
# registers on the converter clocks ahead of the mux.
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend clocked $inst [$clock getNet]
}
set sinks [dict create]
foreach {inst net} $clocked {
  dict incr sinks [$net getName]
}
set registers {}
foreach {inst net} $clocked {
  if {[dict get $sinks [$net getName]] < 16} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $net]
}
if {![llength $registers]} {
  utl::error FLW 972 "spare cells: no clocked registers to take a clock from"
}

# SITES
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, $width / $pitch)}]
set rows [expr {max(1, $height / $pitch)}]
set x_first [expr {[$core xMin] + ($width - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ($height - ($rows - 1) * $pitch) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster_half [expr {round(20 * $dbu)}]

set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    set clear 1
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x + $cluster_half > $x1 && $x - $cluster_half < $x2 && $y + $cluster_half > $y1 && $y - $cluster_half < $y2} {
        set clear 0
      }
    }
    if {$x - $cluster_half < [$core xMin] || $x + $cluster_half > [$core xMax] ||
        $y - $cluster_half < [$core yMin] || $y + $cluster_half > [$core yMax]} {
      set clear 0
    }
    if {$clear} {
      lappend sites [list $row $column $x $y]
    }
  }
}

# CLOCKS OF THE SITES
# The clocks of the registers within a pitch, most used first, else of the nearest one.
set site_clocks [dict create]
foreach site $sites {
  lassign $site row column x y
  set counts [dict create]
  set nearest ""
  set nearest_distance -1
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {abs($rx - $x) <= $pitch && abs($ry - $y) <= $pitch} {
      dict incr counts $net
    }
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set clocks [lmap pair [lsort -integer -decreasing -index 1 [lmap {net count} $counts {list $net $count}]] {lindex $pair 0}]
  if {![llength $clocks]} {
    set clocks [list $nearest]
  }
  dict set site_clocks "$row $column" $clocks
}

# APB CLOCK
# The clusters nearest the APB registers, by mean distance, give every flop to the APB clock
# until they hold SPARE_PCLK_FLOPS. The neighbour rule alone gives pclk one flop in a shared
# cluster, and some of those only because a synchronizer stage sits far from the register file.
set pclk_flops $::env(SPARE_PCLK_FLOPS)
if {$pclk_flops > 0} {
  # The net at the CLK pins of the named registers, and every register on it
  set apb_counts [dict create]
  foreach {inst net} $clocked {
    foreach pattern $::env(SPARE_PCLK_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        dict incr apb_counts $net
        break
      }
    }
  }
  if {![dict size $apb_counts]} {
    utl::error FLW 975 "spare cells: no register matches $::env(SPARE_PCLK_REGISTERS)"
  }
  set apb_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $apb_counts] 0]
  set apb_registers [lmap {inst net} $clocked {
    if {$net ne $apb_net} continue
    $inst getLocation
  }]
  set apb_driver "no driver"
  foreach iterm [$apb_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set apb_driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  utl::info FLW 977 "spare cells: APB clock [$apb_net getName] from $apb_driver at [llength $apb_registers] registers"

  # Mean and least distance from each site to those registers
  set site_distance {}
  foreach site $sites {
    lassign $site row column x y
    set total 0
    set nearest -1
    foreach location $apb_registers {
      lassign $location rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      incr total $distance
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend site_distance [list "$row $column" [expr {$total / [llength $apb_registers]}] $nearest]
  }

  set flops_per_cluster 0
  foreach {name count} $mix {
    if {[[spare_master $db $name] isSequential]} {
      incr flops_per_cluster $count
    }
  }
  set given 0
  set pclk_report {}
  foreach entry [lsort -integer -index 1 $site_distance] {
    if {$given >= $pclk_flops} break
    lassign $entry key mean nearest
    dict set site_clocks $key [list $apb_net]
    incr given $flops_per_cluster
    lappend pclk_report [format "spare_r%02d_c%02d (mean %.0f um, nearest %.0f um)" {*}$key \
      [expr {double($mean) / $dbu}] [expr {double($nearest) / $dbu}]]
  }
  if {$given < $pclk_flops} {
    utl::error FLW 976 "spare cells: only $given flops can take the APB clock, $pclk_flops wanted"
  }
  utl::info FLW 978 "spare cells: $given flops on the APB clock in [join $pclk_report {, }]"
}

# CLUSTERS
set spare_count 0
set report {}
foreach site $sites {
  lassign $site row column x y
  set prefix [format "spare_r%02d_c%02d" $row $column]
  set clocks [dict get $site_clocks "$row $column"]

  # Ties
  lassign [spare_tie $block [spare_master $db sg13g2_tielo] ${prefix}_tielo L_LO] low_cell low_net
  lassign [spare_tie $block [spare_master $db sg13g2_tiehi] ${prefix}_tiehi L_HI] high_cell high_net
  set cells [list $low_cell $high_cell]

  # Cells; a cluster's flops take its clocks in turn, so where two trees meet each gets one.
  set flop 0
  foreach {name count} $mix {
    set master [spare_master $db $name]
    set kind [string map {sg13g2_ {}} $name]
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        set iterm [$cell findITerm $pin]
        if {$pin eq "CLK"} {
          $iterm connect [lindex $clocks [expr {$flop % [llength $clocks]}]]
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          utl::error FLW 974 "spare cells: [$cell getName]/[[$iterm getMTerm] getName] is left open"
        }
      }
      if {[$master isSequential]} {
        incr flop
      } else {
        $cell setDoNotTouch 1
      }
      lappend cells $cell
    }
  }

  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  # Placement: rows of cells side by side about the site, legalized by the detailed placement.
  set per_row [expr {([llength $cells] + 2) / 3}]
  set offset [expr {-round(12 * $dbu)}]
  set line 0
  set placed 0
  foreach cell $cells {
    set cell_x [expr {$x + $offset}]
    set cell_y [expr {$y + ($line - 1) * $row_height}]
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    incr placed
    if {$placed % $per_row == 0} {
      incr line
      set offset [expr {-round(12 * $dbu)}]
    }
  }
  incr spare_count [llength $cells]
  lappend report "$prefix at [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] um, clocks [lmap net $clocks {$net getName}]"
}

# The supply rules of the floorplan, applied to the new cells too.
global_connect

utl::info FLW 973 "spare cells: [llength $sites] clusters, $spare_count cells, pitch $::env(SPARE_PITCH) um"
if {$pclk_flops > 0} {
  set on_apb 0
  foreach iterm [$apb_net getITerms] {
    if {[string match spare_r* [[$iterm getInst] getName]]} {
      incr on_apb
    }
  }
  utl::info FLW 979 "spare cells: $on_apb flops on the APB clock in all"
}
foreach line $report {
  puts "  $line"
}
