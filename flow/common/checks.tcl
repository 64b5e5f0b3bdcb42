# DESIGN
# Any failed check, or one that cannot run, ends the session with exit status 1.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc report_check {name passed detail} {
  global failures
  if {$passed} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc captured {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  if {$status} {
    append text "\n$message"
  }
  return [list $status $text]
}

proc first_lines {text count} {
  return [join [lrange [split [string trim $text] \n] 0 [expr {$count - 1}]] "\n    "]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The SDC as written must read without a single warning: a name that matches nothing, or a
# command left with an empty list, is reported as a warning while it is read.
foreach sdc $::env(CHECK_SDC) {
  lassign [captured {read_sdc $sdc}] status text
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  report_check "sdc [file tail $sdc]" [expr {!$status && $warnings == 0}] \
    "$warnings warnings while reading\n    [first_lines $text 20]"
}
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Every end that the timer leaves untimed fails the check.
lassign [captured {check_setup -unconstrained_endpoints -verbose}] status text
set unconstrained {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  lappend unconstrained $name
}
report_check "unconstrained endpoints" [expr {!$status && [llength $unconstrained] == 0}] \
  "[llength $unconstrained] ends\n    [join [lrange $unconstrained 0 19] "\n    "]"
lassign [captured {check_setup -no_clock -verbose}] status text
report_check "unclocked registers" [expr {!$status && [string trim $text] eq ""}] "[first_lines $text 20]"

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, in the planned orientation,
# clear of every other macro and of every row. MACRO_ORIENT pairs instance patterns with an
# orientation; every other macro is in R0.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name at ($x $y) is off the manufacturing grid"
  }
  set planned R0
  if {[info exists ::env(MACRO_ORIENT)]} {
    foreach {pattern orient} $::env(MACRO_ORIENT) {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set planned $orient
      }
    }
  }
  if {[$inst getOrient] ne $planned} {
    lappend faults "$name is in [$inst getOrient], not $planned"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$box xMin] < [$r xMax] && [$r xMin] < [$box xMax] && [$box yMin] < [$r yMax] && [$r yMin] < [$box yMax]} {
      lappend faults "$name covers row [$row getName]"
      break
    }
  }
}
report_check "macros" [expr {[llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults\n    [join [lrange $faults 0 19] "\n    "]"

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each supply net's
# straps, rails and macro pins form one connected grid. Cells are not legal yet after global
# placement, so their own pins are left to the check above.
set faults {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[$mterm getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[$mterm getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
report_check "supply pins" [expr {[llength $faults] == 0}] \
  "[llength $faults] faults\n    [join [lrange $faults 0 19] "\n    "]"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set name [$net getName]
    lassign [captured {check_power_grid -net $name -floorplanning}] status text
    report_check "grid $name" [expr {!$status}] "[first_lines $text 20]"
  }
}

if {$failures} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
