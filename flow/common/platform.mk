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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_COLUMN_WIDTH = 100
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
