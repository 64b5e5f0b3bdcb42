# The lane's functional constraints, in func at clk_a's nominal period and in func112 at the
# speed grade's.
# CLOCK
# The lane runs on the top's core clock, timed at clk_a's period, the shorter of the two sources:
# lane_mhz is clk_a's frequency, set by the mode file before this is read.
set lane_clock clk
set lane_period [expr {1000.0 / $lane_mhz}]
create_clock -name $lane_clock -period $lane_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks $lane_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $lane_clock]

# MODE
# scan_en is low outside scan mode, so the clock gate follows its enable and the chain is idle.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ec_lane_ports.sdc]
