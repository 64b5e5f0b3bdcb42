# SCAN TWINS
# SCAN_EXCLUDE patterns match instance names without the netlist's escapes. Until the chains are
# stitched, SCD reads the flop's own Q, so shift mode only holds. The swap edits the database
# before the power grid, because the stock scan insertion stops once a grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "scan swap needs a scan_en port"
}
set enable_net [$enable_port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_q"]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  [$scan_flop findITerm SCE] connect $enable_net

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

utl::info FLW 912 "scan swap: $swapped flops swapped, $kept kept by SCAN_EXCLUDE"

# Exceptions that named a swapped flop lost it with the old instance, so the constraints are
# read again onto the new flops, which carry the old names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
