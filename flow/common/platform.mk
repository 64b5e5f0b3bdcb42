export PLATFORM = ihp-sg13g2
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROW_HALO_X = 7.68
export MACRO_ROW_HALO_Y = 7.56
export MACRO_PLACE_HALO = 7.68 7.56

# POWER GRID
# The top's TopMetal1 strap pitch, which every level keeps.
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 75.6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_COLUMN_WIDTH = 100
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SKIP_REPORT_METRICS = 1

# REPAIR
# Nets are repaired to 80% of their capacitance limit. A metal-only ECO routes the nets around
# its spares again and can lengthen a neighbour's wire, so a base that left a net at its limit
# could not take one (a 296 fF net rose to 301.5 fF in an ECO trial on release 1.3's base). At
# 90%, one buffer of the first grade build drove 308.8 fF once extracted.
export CAP_MARGIN = 20

# SPARE CELLS
# One cluster: the scan flop that every register behind the trees uses, two-input gates, an
# inverter pair, a multiplexer, an exclusive-or, an AND-OR and an OR-AND inverter, a buffer and
# a hold delay cell. A level sets the pitch. Sites within the keep-out of a macro's edge are
# refused. The specification's section on spare cells derives the mix and the pitches. A level
# with an APB clock can set a minimum count of spare flops on it (SPARE_PCLK_FLOPS), which
# the clusters nearest the registers that SPARE_PCLK_REGISTERS matches then carry.
export SPARE_CELLS = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_inv_1 2 sg13g2_mux2_1 1 \
  sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
export SPARE_MACRO_KEEPOUT = 16
export SPARE_PCLK_FLOPS = 0

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters keep to 8 sinks. A level
# may bound the distance between tree buffers by CTS_BUF_DISTANCE. The timing repair that the
# tree step would run is moved into POST_CTS_TCL, after the constraints are read again. The
# margin pads hold into the SRAMs, whose fast-corner hold the estimate reads low.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  $(if $(CTS_BUF_DISTANCE),-distance_between_buffers $(CTS_BUF_DISTANCE)) $(PNR_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
