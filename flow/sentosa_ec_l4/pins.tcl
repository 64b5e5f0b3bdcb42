# PINS
# As sentosa_ec's, then the APB row moves east of whatever holds the north-west corner.
source $::env(TOP_PINS)

set apb [concat pclk presetn rst_n [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] \
  pready pslverr irq]
place_row $apb Metal2 north [dict get $fp apb_start] 3.84

# CLOCK MUX
# The clock mux's own flops and gates run on clk_a and clk_b ahead of the tree, each port net
# with one buffer at its pin. Left to the placer, they sat by the APB registers, about 940 um
# from the clock pins, and the wire's slew at their clock pins reached 185 ps at the typical
# corner (limit 150). They are held in a region beside the pins.
set clock_pins {}
foreach port {clk_a clk_b} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend clock_pins [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([lindex $clock_pins 0] + [lindex $clock_pins 1]) / 2}]
set half [expr {round($::env(CLOCK_MUX_REGION) * $dbu / 2)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $region [$core xMin] [expr {$centre - $half}] [expr {[$core xMin] + 2 * $half}] [expr {$centre + $half}]
set group [odb::dbGroup_create $region clock_mux]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_clk_mux[/\\]*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 945 "no clock mux cells (u_clk_mux/*) to hold beside the clock pins"
}
utl::info FLW 946 "clock mux: $members cells in a [expr {2 * $half / $dbu}] um square at the clock pins"
