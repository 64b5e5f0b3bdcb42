# SHIFT HOLD AFTER GLOBAL ROUTING
# The repair at global routing times func_a alone and rebuffers long nets, which can take out
# the delay cells that the tree step put on scan links: in r4 the link from the APB chain into
# the core chain lost them and missed hold by 57 ps once extracted. Hold in shift is repaired
# again on the global routes, and the nets that changed are routed again.
global_route -start_incremental

set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

set_mode func_a
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -end_incremental
estimate_parasitics -global_routing
