TOP_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_SCRIPTS)/../common/platform.mk

export DESIGN_NAME = sentosa_ec
export DESIGN_NICKNAME = sentosa_ec
export SDC_FILE = $(FLOW_SDC)
export VERILOG_FILES = $(FLOW_NETLIST)

# MACROS
CAPTURE_RAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
DELAY_RAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_VIEWS)/ec_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CAPTURE_RAM).gds $(SRAM_DIR)/gds/$(DELAY_RAM).gds $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/ec_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_RAM)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(DELAY_RAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/ec_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_RAM)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(DELAY_RAM)_typ_1p20V_25C.lib

# FLOORPLAN
TOP_OUTLINE ?= $(TOP_SCRIPTS)/outline.mk
include $(TOP_OUTLINE)
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/pins.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/lane_straps.tcl
export FLOORPLAN_REGIONS = $(TOP_SCRIPTS)/regions.tcl

# The delay line lies across the strip's boundary on the lane stack, pins facing south into the
# window registers. Standing it upright beside the column (beside, R270) halved the overflow at
# placement, but it turns the SRAM's Metal4 supply pins parallel to the Metal5 straps that must
# cross them, and turns its devices, so it is kept only for comparison. Across, its pins east
# of the boundary face a channel that is closed to the east by the lanes, so the channel is
# 110 um rather than 40, and a third of the delay line lies west of the boundary, which widens
# the strip's passage west of it. Centred on the boundary over a 40 um channel, global routing
# overflowed by 4,800 tracks.
export DELAY_PLACEMENT = across
export DELAY_WEST_SHARE = 0.35
export DELAY_CHANNEL = 110
export MACRO_ORIENT = *u_delay* R0

# The clock mux's synchronizers and enable flops stay plain flops, off the chains, because they
# run on clk_a and clk_b ahead of the test mux, which scan_clk never reaches.
export SCAN_EXCLUDE = u_clk_mux/*

# PLACEMENT
export PLACE_DENSITY = 0.62
# Spare clusters every 180 um, 31 of them clear of the macros. At least ten spare flops hang on
# pclk, because revision 2 used all five that the neighbour rule gave pclk in release 1.3.
export SPARE_PITCH = 180
export SPARE_PCLK_FLOPS = 10
export SPARE_PCLK_REGISTERS = u_apb* u_handshake_pclk*
# Every signal port's buffer at its pin, with the port net closed to the repairs.
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/../common/port_cells.tcl
export PORT_CELLS_CLOCKS = clk_a clk_b pclk scan_clk

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export SHIFT_HOLD_MARGIN = 0.3

# ECO
# Hold margin of the scan links on the routed database, for the difference between the
# router's extraction and sign-off's.
export ECO_HOLD_MARGIN = 0.1

# ROUTING
# The top is denser in wires than the lane, and the router clears what the global router
# leaves on Metal2 and Metal3 at these lower adjustments.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15

# ANTENNAS
# Diodes at the lanes' edges ahead of global routing. Only the broken copy that the antenna
# check must fail is built with 0.
export LANE_ANTENNA_CELLS ?= 1
