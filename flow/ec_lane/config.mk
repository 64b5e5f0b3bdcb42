LANE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LANE_SCRIPTS)/../common/platform.mk

export DESIGN_NAME = ec_lane
export DESIGN_NICKNAME = ec_lane
export SDC_FILE = $(FLOW_SDC)
export VERILOG_FILES = $(FLOW_NETLIST)

# BANK
BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib

# FLOORPLAN
include $(FLOW_OUTLINE)
export MACRO_PLACEMENT_TCL = $(LANE_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LANE_SCRIPTS)/pins.tcl
export PDN_TCL = $(LANE_SCRIPTS)/pdn.tcl
export PDN_LANE_OFFSET = 18.9

# PLACEMENT
export PLACE_DENSITY = 0.62
# Two spare clusters, side by side under the bank, since a lane's ECO changes all three copies.
export SPARE_PITCH = 400

# Every signal port's buffer at its pin, with the port net closed to the repairs. Built to the
# speed grade, the timing repair took the buffer off scan_en and hung a scan flop and its own
# buffers on the port net.
export PRE_RESIZE_TCL = $(LANE_SCRIPTS)/../common/port_cells.tcl
export PORT_CELLS_CLOCKS = clk

# CLOCK TREE
# Tree buffers at most 100 um apart (the router takes 151 um, its least). Without the bound the
# lane's insertion was 0.1 ns lower; the top, where it cost 0.9 ns, leaves it out.
export CTS_BUF_DISTANCE = 100
