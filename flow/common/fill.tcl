# FILL BEFORE DETAILED ROUTING
# Plain fill cells only: the kit's decap cells break rule M1.b, and fill placed ahead of the
# router is routed around rather than under.
filler_placement $::env(FILL_CELLS)
check_placement
