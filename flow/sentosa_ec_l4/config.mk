L4_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(L4_SCRIPTS)/../sentosa_ec/config.mk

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
export CONVERTER_CENTRE ?= 0.6
# Against the lane column, the capture RAMs leave the delay line no overhang into the strip.
ifeq ($(CAPTURE_SIDE),east)
export DELAY_WEST_SHARE = 0
endif
