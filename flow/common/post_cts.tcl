# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which the constraints can
# only take once the tree exists, so they are read again before timing repair. The stock
# flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
