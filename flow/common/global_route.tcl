# LAYER ADJUSTMENTS
# Detailed routing is most of the run on this kit and crowding Metal2 slows it most, so the
# global router leaves more of Metal2 and Metal3 free. Placement keeps the flat figure.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
