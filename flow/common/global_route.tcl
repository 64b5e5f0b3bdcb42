# LAYER ADJUSTMENTS
# Detailed routing is most of the run on this kit and crowding Metal2 slows it most, so the
# global router leaves part of the lower layers free, as GRT_LAYER_ADJUSTMENTS lists them
# (layer, share). Placement keeps the flat figure of FASTROUTE_TCL.
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
