L4_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(L4_SCRIPTS)/../sentosa_ec/config.mk

# SYNTHESIS
# At four lanes the identification's paths into the lane operand port leave 8 ps at the grade
# in synthesis at medium effort, and missed func_a112 setup by 0.01 to 0.11 ns in five of seven
# layouts; high effort gives them 67 ps (runs/top_l4_r1.rst).
export SYNTH_EFFORT = high

# FLOORPLAN
# Four lanes fill the east column from the south edge, and the delay line tops them over a
# 110 um channel. Both capture RAMs stand one above the other in the north of the west strip
# (CAPTURE_SIDE west, against the converter edge, or east, against the lane column).
export OUTLINE_COLUMN = delay
export MACRO_PLACEMENT_TCL = $(L4_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(L4_SCRIPTS)/pins.tcl
export FLOORPLAN_REGIONS = $(L4_SCRIPTS)/regions.tcl
export TOP_PINS = $(TOP_SCRIPTS)/pins.tcl
export CAPTURE_SIDE ?= west
export CAPTURE_CHANNEL ?= 40
export CONVERTER_CENTRE ?= 0.44
export CLOCK_MUX_REGION = 60
# Against the lane column, the capture RAMs leave the delay line no overhang into the strip.
ifeq ($(CAPTURE_SIDE),east)
export DELAY_WEST_SHARE = 0
endif

# SCAN
# Each lane begins its chain. At its end, lane 2's chain output crossed about 1,900 um of the
# die to scan_out[7] on the south edge and missed func_a112's output budget by 0.07 ns.
export SCAN_SEGMENTS_FIRST = 1

# REPAIR
# Setup is repaired to 0.1 ns above the grade's period, which the logic depth of those paths
# leaves little of.
export SETUP_SLACK_MARGIN = 0.1
