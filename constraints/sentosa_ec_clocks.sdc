# CLOCKS
# All four clocks exist in every mode, so that the clock mux's own registers are always clocked.
# Case analysis in the mode file decides which source reaches the core and the APB domain.
# clk_a runs at 102.4 MHz, or at the 112.64 MHz speed grade in func_a112: the mode file sets
# clk_a_mhz, and the period and every budget that is a share of it follow from that figure.
set period(clk_a) [expr {1000.0 / $clk_a_mhz}]
set period(clk_b) 13.0208333
set period(pclk) 40.0
set period(scan_clk) 50.0

create_clock -name clk_a -period $period(clk_a) [get_ports clk_a]
create_clock -name clk_b -period $period(clk_b) [get_ports clk_b]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]

# UNCERTAINTY
foreach clock {clk_a clk_b pclk scan_clk} {
  set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK PORTS
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk_a clk_b pclk scan_clk}]
