FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
PYTHON ?= python3
VIEW_EXE ?= openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
CAPTURE_RAM := RM_IHPSG13_1P_1024x32_c2_bm_bist
DELAY_RAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# PRODUCTS
# sentosa_ec has three lanes and sentosa_ec_l4 four. Each product's design file lists its RTL,
# its own configuration package among it, which sets the lane count; synthesis reads that list.
PRODUCT ?= sentosa_ec
PRODUCTS = sentosa_ec sentosa_ec_l4
product_design = $(FLOW_ROOT)/$(if $(filter sentosa_ec,$(1)),design.json,designs/$(1).json)
design_files = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
RTL_FILES := $(call design_files,$(call product_design,$(PRODUCT)))
LANE_RTL_FILES := $(call design_files,$(FLOW_ROOT)/designs/ec_lane.json)
LANES := $(shell sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' $(filter %/products/$(PRODUCT)_pkg.sv,$(RTL_FILES)))
ifeq ($(LANES),)
$(error no lane count for product $(PRODUCT) in its configuration package)
endif

# CONSTRAINTS BY STAGE
# Both levels are timed and repaired at the 112.64 MHz speed grade from the clock tree on, whose
# constraints hold every path of the nominal functional mode to a shorter period. Floorplan and
# placement repair at the nominal period: repaired to the grade there, the top's own cells grew
# by 9,800 um2 and each lane's by 1,700 um2 before the tree, which took the top's starting
# utilization to 54.23%, over the floorplan's 52 +- 2. The top is synthesized at the grade, whose
# identification engine it needs (the solver's row into the lane operand port missed by 0.22 ns
# when mapped at the nominal period), for 2,700 um2 more in the live path; the lane is
# synthesized at the nominal period, since at the grade it grew by 2,500 um2 and needed a row
# more than 1.3's outline. Built so, the top starts at 53.79% and meets func_a112 by 0.144 ns.
LANE_SDC ?= $(FLOW_ROOT)/constraints/ec_lane_func112.sdc
LANE_SYNTH_SDC ?= $(FLOW_ROOT)/constraints/ec_lane_func.sdc
LANE_PLACE_SDC ?= $(FLOW_ROOT)/constraints/ec_lane_func.sdc
TOP_SDC ?= $(FLOW_ROOT)/constraints/sentosa_ec_func_a112.sdc
TOP_SYNTH_SDC ?= $(FLOW_ROOT)/constraints/sentosa_ec_func_a112.sdc
TOP_PLACE_SDC ?= $(FLOW_ROOT)/constraints/sentosa_ec_func_a.sdc

COMMON := $(FLOW_ROOT)/flow/common
FLOW_SCRIPTS := $(addprefix $(COMMON)/,platform.mk tracks.tcl routing.tcl rows.tcl scan_swap.tcl scan_stitch.tcl \
  global_place_done.tcl spares.tcl port_cells.tcl outline.py)
ROUTE_SCRIPTS := $(addprefix $(COMMON)/,platform.mk post_cts.tcl global_route.tcl fill.tcl)
REPORT_SCRIPTS := $(addprefix $(COMMON)/,report_place.tcl congestion_png.py picture.tcl)

# CONTENT STAMPS
# Each stage depends on a stamp of its committed inputs, whose date moves only when their
# content does, so neither a fresh clone nor a touched file redoes a stage. Generated files keep
# their dates. $(call stamp,name,files,settings)
STAMP_DIR = $(FLOW_BUILD)/stamps
stamp = $(or $(shell $(PYTHON) $(COMMON)/stamp.py --root $(FLOW_ROOT) $(STAMP_DIR)/$(1).sha $(2) \
  $(foreach setting,$(3),--setting '$(setting)')),$(error no stamp for $(1), see the message above))
SYNTH_SETTINGS = $(SYNTH_DONT_USE) effort=$(SYNTH_EFFORT) keep=$(SYNTH_KEEP)

# The stock flow's stages are run by their unconditional targets; this file decides
# what needs running. The netlist and its SDC are marked old so that the stock flow
# never tries to synthesize them itself.
define stock_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(2) FLOW_SDC=$(3) FLOW_NETLIST=$(4)/1_2_yosys.v FLOW_OUTLINE=$(2)/outline.mk \
  NUM_CORES=$(FLOW_CORES) $(PNR_FLOW_VARS) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc
endef

# $(call write_def,flow,results,stage) keeps a DEF of a stage beside its database
write_def = $(1) ODB_FILE=$(2)/$(3).odb DEF_FILE=$(2)/$(3).def RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
  RUN_LOG_NAME_STEM=$(3)_def run

# $(call place_reports,flow,results,stage,report folder,block lefs) times a placed stage and
# draws its layout and its global-route congestion.
define place_reports
$(1) REPORT_DB=$(2)/$(3).odb REPORT_SDC=$(2)/2_floorplan.sdc REPORT_DIR=$(4) \
  RUN_SCRIPT=$(COMMON)/report_place.tcl RUN_LOG_NAME_STEM=$(3)_report run
$(PYTHON) $(COMMON)/congestion_png.py --def $(2)/$(3).def --lef $(word 2,$(STD_LEFS)) $(5) \
  --report $(4)/congestion.rpt --output $(4)/congestion.png
$(call picture,$(2)/$(3).def,$(4),$(5))
endef

# $(call picture,def,report folder,block lefs) draws the macros and the grid of a layout.
define picture
mkdir -p $(2)
TECH_LEF=$(word 1,$(STD_LEFS)) SC_LEF=$(word 2,$(STD_LEFS)) ADDITIONAL_LEFS='$(3)' PICTURE_DEF=$(1) \
  PICTURE_FILE=$(2)/layout.png PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
  $(VIEW_EXE) -exit -no_splash $(COMMON)/picture.tcl > $(2)/picture.log 2>&1
endef

# $(call route_reports,flow,results,stage,report folder,block lefs) times a stage after the
# clock tree, with propagated clocks, and draws its cell density.
define route_reports
$(1) REPORT_DB=$(2)/$(3).odb REPORT_SDC=$(2)/$(3).sdc REPORT_DIR=$(4) \
  RUN_SCRIPT=$(COMMON)/report_route.tcl RUN_LOG_NAME_STEM=$(3)_report run
$(PYTHON) $(COMMON)/congestion_png.py --def $(2)/$(3).def --lef $(word 2,$(STD_LEFS)) $(5) --output $(4)/density.png
endef

# $(call finish,flow,results) writes the final database, DEF and netlist, and the merged GDS
# with every pin shape also on the layer's drawing datatype.
define finish
$(1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(1) do-gds
$(PYTHON) $(COMMON)/gds_pins.py $(2)/6_final.gds || { rm -f $(2)/6_final.gds; exit 1; }
endef

# LANE
LANE_VARIANT ?= base
LANE_SYNTH_EFFORT := $(SYNTH_EFFORT)
LANE_WORK = $(FLOW_BUILD)/ec_lane/$(LANE_VARIANT)
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/ec_lane/base
LANE_PLACED_VIEWS = $(LANE_WORK)/views
LANE_FINAL_VIEWS = $(LANE_WORK)/views_final
# The top takes the lane's views from the routed lane, or from its placement where only the
# top's placement is wanted, as in continuous integration.
LANE_VIEWS_FROM ?= placed
LANE_VIEWS = $(if $(filter final,$(LANE_VIEWS_FROM)),$(LANE_FINAL_VIEWS),$(LANE_PLACED_VIEWS))
# The lane's outline is fixed; $(LANE_WORK)/outline.mk derives it afresh for make outline-top.
LANE_OUTLINE ?= $(FLOW_ROOT)/flow/ec_lane/outline.mk
LANE_FLOW = $(call stock_flow,ec_lane,$(LANE_WORK),$(LANE_SDC),$(LANE_RESULTS)) FLOW_OUTLINE=$(LANE_OUTLINE)
LANE_SDC_FILES = $(wildcard $(dir $(LANE_SDC))ec_lane_*.sdc)
LANE_OWN = $(wildcard $(FLOW_ROOT)/flow/ec_lane/*)

LANE_SYNTH_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-synth,$(LANE_RTL_FILES) $(LANE_SDC_FILES) $(TOOLS_DIR)/synth.tcl \
  $(TOOLS_DIR)/tools.mk,$(SYNTH_SETTINGS) sdc=$(LANE_SYNTH_SDC) place_sdc=$(LANE_PLACE_SDC))
LANE_PLACE_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-place,$(LANE_OWN) $(FLOW_SCRIPTS) $(LANE_SDC_FILES) \
  $(TOOLS_DIR)/tools.mk,sdc=$(LANE_SDC))
LANE_CHECK_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-checks,$(COMMON)/checks.tcl $(LANE_SDC_FILES),sdc=$(LANE_SDC))
LANE_REPORT_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-report,$(REPORT_SCRIPTS))
LANE_VIEWS_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-views,$(COMMON)/abstract.tcl $(LANE_SDC_FILES))
LANE_ROUTE_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-route,$(LANE_OWN) $(ROUTE_SCRIPTS) $(LANE_SDC_FILES) \
  $(TOOLS_DIR)/tools.mk,sdc=$(LANE_SDC))
LANE_FINISH_STAMP := $(call stamp,ec_lane-$(LANE_VARIANT)-finish,$(COMMON)/gds_pins.py $(COMMON)/report_route.tcl)

.PHONY: synth-lane place-lane abstract-lane report-lane check-lane
synth-lane: $(LANE_RESULTS)/1_2_yosys.v
place-lane: $(LANE_RESULTS)/3_place.def
abstract-lane: $(LANE_PLACED_VIEWS)/ec_lane_slow.lib
report-lane: $(LANE_WORK)/place_reports/3_place/layout.png
check-lane: $(LANE_WORK)/checks.ok

# The SDC files source their neighbours, so the flow gets a one-line SDC that sources the
# constraints where they stand.
# The top's target-specific settings reach the lane when the top's synthesis asks for its views,
# so the lane states its own.
$(LANE_RESULTS)/1_2_yosys.v: SYNTH_KEEP =
$(LANE_RESULTS)/1_2_yosys.v: SYNTH_EFFORT = $(LANE_SYNTH_EFFORT)
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH_STAMP)
	$(call synthesize,ec_lane,$(LANE_RTL_FILES),,,$(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib,\
	  $(STD_LEFS) $(SRAM_DIR)/lef/$(BANK).lef,$(LANE_SYNTH_SDC),$@,$(LANE_WORK)/synth)
	echo 'source $(LANE_PLACE_SDC)' > $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_WORK)/outline.mk: $(LANE_RESULTS)/1_2_yosys.v $(LANE_PLACE_STAMP)
	$(PYTHON) $(COMMON)/outline.py lane --cells $(LANE_WORK)/synth/synth_cells_flat.txt \
	  --bank-lef $(SRAM_DIR)/lef/$(BANK).lef --output $@

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_OUTLINE) $(LANE_PLACE_STAMP)
	$(LANE_FLOW) do-1_synth do-floorplan do-place

$(LANE_RESULTS)/3_place.def: $(LANE_RESULTS)/3_place.odb
	$(call write_def,$(LANE_FLOW),$(LANE_RESULTS),2_floorplan)
	$(call write_def,$(LANE_FLOW),$(LANE_RESULTS),3_place)

$(LANE_WORK)/place_reports/3_place/layout.png: $(LANE_RESULTS)/3_place.def $(LANE_REPORT_STAMP)
	$(call place_reports,$(LANE_FLOW),$(LANE_RESULTS),3_place,$(dir $@),$(SRAM_DIR)/lef/$(BANK).lef)

$(LANE_WORK)/checks.ok: $(LANE_RESULTS)/3_place.odb $(LANE_CHECK_STAMP)
	rm -f $@
	$(LANE_FLOW) CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$(LANE_SDC) \
	  RUN_SCRIPT=$(COMMON)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks run
	touch $@

# Each corner's timing view is written in a session of its own, since a session that holds
# several corners writes the slow clock-to-output into every view.
# The views are written beside the folder and replace it only when one of them differs, so
# that a lane stage redone with the same result leaves their dates, and the top, as they were.
# $(call lane_views,stage,folder)
lane_view = $(LANE_FLOW) CORNERS=$(3) VIEWS_STAGE=$(1) VIEWS_DIR=$(2) RUN_SCRIPT=$(COMMON)/abstract.tcl \
  RUN_LOG_NAME_STEM=$(1)_abstract_$(3) run
define lane_views
rm -rf $(2).new
mkdir -p $(2).new $(2)
$(call lane_view,$(1),$(2).new,fast)
$(call lane_view,$(1),$(2).new,typ)
$(call lane_view,$(1),$(2).new,slow)
if diff -rq -x views.ok $(2).new $(2) > /dev/null; then \
  echo "views: $(notdir $(2)) unchanged, dates kept"; \
else \
  find $(2) -mindepth 1 -maxdepth 1 ! -name views.ok -exec rm -rf {} + && cp -r $(2).new/. $(2)/; \
fi
rm -rf $(2).new
touch $(2)/views.ok
endef

$(LANE_PLACED_VIEWS)/views.ok: $(LANE_RESULTS)/3_place.odb $(LANE_VIEWS_STAMP)
	$(call lane_views,3_place,$(LANE_PLACED_VIEWS))

$(LANE_PLACED_VIEWS)/ec_lane_slow.lib: $(LANE_PLACED_VIEWS)/views.ok ;

# LANE, CLOCK TREE TO GDS
# Each stage keeps its database, so a run can be judged and stopped at the tree or at
# global routing before detailed routing is spent on it.
.PHONY: cts-lane grt-lane route-lane gds-lane views-lane report-lane-route
cts-lane: $(LANE_RESULTS)/4_cts.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
gds-lane: $(LANE_RESULTS)/6_final.gds
views-lane: $(LANE_FINAL_VIEWS)/ec_lane_slow.lib
report-lane-route: $(LANE_WORK)/route_reports/6_final/density.png

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_ROUTE_STAMP)
	$(LANE_FLOW) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb $(LANE_FINISH_STAMP)
	$(call finish,$(LANE_FLOW),$(LANE_RESULTS))

$(LANE_FINAL_VIEWS)/views.ok: $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS_STAMP)
	$(call lane_views,6_final,$(LANE_FINAL_VIEWS))

$(LANE_FINAL_VIEWS)/ec_lane_slow.lib: $(LANE_FINAL_VIEWS)/views.ok ;

$(LANE_WORK)/route_reports/6_final/density.png: $(LANE_RESULTS)/6_final.gds $(LANE_REPORT_STAMP)
	$(call route_reports,$(LANE_FLOW),$(LANE_RESULTS),6_final,$(dir $@),$(SRAM_DIR)/lef/$(BANK).lef)

# TOP
TOP_VARIANT ?= l$(LANES)$(if $(filter final,$(LANE_VIEWS_FROM)),_final)
TOP_WORK = $(FLOW_BUILD)/$(PRODUCT)/$(TOP_VARIANT)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sentosa_ec/base
# The routed top, whatever variant this call places
TOP_FINAL_WORK = $(FLOW_BUILD)/$(PRODUCT)/l$(LANES)_final
TOP_FINAL_RESULTS = $(TOP_FINAL_WORK)/results/ihp-sg13g2/sentosa_ec/base
# Each lane is one segment of a top-level chain, as long as the lane's own chain.
TOP_SHIFT_SDC ?= $(FLOW_ROOT)/constraints/sentosa_ec_shift.sdc
# The committed outline, or another outline file for a trial (TOP_OUTLINE), such as the one that
# make outline-top derives, in a variant of its own (TOP_VARIANT).
TOP_OUTLINE ?= $(FLOW_ROOT)/flow/$(PRODUCT)/outline.mk
TOP_FLOW = $(call stock_flow,$(PRODUCT),$(TOP_WORK),$(TOP_SDC),$(TOP_RESULTS)) LANE_VIEWS=$(LANE_VIEWS) LANES=$(LANES) \
  SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_OUTLINE=$(TOP_OUTLINE) \
  SCAN_SEGMENT_LENGTH=$(shell grep -c ' sg13g2_sdfrbp' $(LANE_RESULTS)/3_place.def 2>/dev/null) \
  $(if $(filter final,$(LANE_VIEWS_FROM)),LANE_GDS=$(LANE_RESULTS)/6_final.gds)
TOP_SDC_FILES = $(wildcard $(dir $(TOP_SDC))sentosa_ec_*.sdc)
# The hooks from the clock tree on are left out of the placement's stamp.
# A product other than sentosa_ec takes the three-lane product's scripts where it has none of its own.
TOP_ROUTE_HOOKS = $(addprefix $(FLOW_ROOT)/flow/sentosa_ec/,clock_tree.tcl post_cts.tcl lane_antennas.tcl \
  pre_global_route.tcl post_global_route.tcl eco.tcl)
TOP_OWN = $(filter-out $(TOP_ROUTE_HOOKS),$(sort $(wildcard $(FLOW_ROOT)/flow/sentosa_ec/* $(FLOW_ROOT)/flow/$(PRODUCT)/*)))
TOP_SYNTH_LIBS = $(STD_SLOW_LIB) $(wildcard $(LANE_VIEWS)/ec_lane_slow.lib) \
  $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib
TOP_SYNTH_LEFS = $(STD_LEFS) $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef \
  $(wildcard $(LANE_VIEWS)/ec_lane.lef)
TOP_BLOCK_LEFS = $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_VIEWS)/ec_lane.lef

# The live path and the identification engine are each built apart, with their ports as
# borders. A later change elsewhere in the top then leaves their netlists as they are, when its
# synthesis is given this run's choices and borders, so that its equivalence with the layout
# can be proved register by register.
TOP_SYNTH_KEEP = -ports ec_live ec_ident
# A product's config.mk can ask for more synthesis effort at the top (SYNTH_EFFORT there).
TOP_SYNTH_EFFORT := $(or $(shell sed -n 's/^export SYNTH_EFFORT = //p' $(FLOW_ROOT)/flow/$(PRODUCT)/config.mk),$(SYNTH_EFFORT))
TOP_SYNTH_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-synth,$(RTL_FILES) $(TOP_SDC_FILES) $(TOOLS_DIR)/synth.tcl \
  $(TOOLS_DIR)/tools.mk,$(SYNTH_SETTINGS) sdc=$(TOP_SYNTH_SDC) place_sdc=$(TOP_PLACE_SDC) lanes=$(LANES) \
  top_keep=$(TOP_SYNTH_KEEP) top_effort=$(TOP_SYNTH_EFFORT))
TOP_PLACE_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-place,$(TOP_OWN) $(TOP_OUTLINE) $(FLOW_SCRIPTS) $(TOP_SDC_FILES) \
  $(TOOLS_DIR)/tools.mk,sdc=$(TOP_SDC) lanes=$(LANES))
TOP_CHECK_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-checks,$(COMMON)/checks.tcl $(TOP_SDC_FILES),sdc=$(TOP_SDC))
TOP_REPORT_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-report,$(REPORT_SCRIPTS))
TOP_ROUTE_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-route,$(TOP_OWN) $(TOP_ROUTE_HOOKS) $(ROUTE_SCRIPTS) $(TOP_SDC_FILES) \
  $(TOOLS_DIR)/tools.mk,sdc=$(TOP_SDC) lanes=$(LANES))
TOP_FINISH_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-finish,$(COMMON)/gds_pins.py $(COMMON)/report_route.tcl)

.PHONY: synth-top floorplan-top place-top check-top report-top legalize-top
synth-top: $(TOP_RESULTS)/1_2_yosys.v
floorplan-top: $(TOP_WORK)/floorplan_reports/layout.png
place-top: $(TOP_RESULTS)/3_3_place_gp.def
check-top: $(TOP_WORK)/checks.ok
report-top: $(TOP_WORK)/place_reports/3_3_place_gp/layout.png
legalize-top: $(TOP_WORK)/place_reports/3_place/layout.png

$(TOP_RESULTS)/1_2_yosys.v: SYNTH_KEEP = $(TOP_SYNTH_KEEP)
$(TOP_RESULTS)/1_2_yosys.v: SYNTH_EFFORT = $(TOP_SYNTH_EFFORT)
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_STAMP) $(LANE_VIEWS)/ec_lane_slow.lib
	$(call synthesize,sentosa_ec,$(RTL_FILES),,ec_lane,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),\
	  $(TOP_SYNTH_SDC),$@,$(TOP_WORK)/synth)
	echo 'source $(TOP_PLACE_SDC)' > $(TOP_RESULTS)/1_2_yosys.sdc

# Each product's outline is fixed in its flow folder's outline.mk; this derives it afresh from the
# present synthesis, for comparison, and checks that the east column holds what the product's
# floorplan stacks in it (OUTLINE_COLUMN in its config.mk).
TOP_OUTLINE_COLUMN := $(or $(shell sed -n 's/^export OUTLINE_COLUMN = //p' $(FLOW_ROOT)/flow/$(PRODUCT)/config.mk),capture)
.PHONY: outline-top
outline-top: $(TOP_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.v $(LANE_WORK)/outline.mk
	$(PYTHON) $(COMMON)/outline.py top --lanes $(LANES) --column $(TOP_OUTLINE_COLUMN) --cells $(TOP_WORK)/synth/synth_cells_flat.txt \
	  --lane-cells $(LANE_WORK)/synth/synth_cells_flat.txt --lane-outline $(LANE_WORK)/outline.mk \
	  --capture-lef $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef --delay-lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef \
	  --output $(TOP_WORK)/outline_derived.mk

# Floorplan: outline, macros, pins and the power grid, and a picture of them
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_PLACE_STAMP) \
  $(LANE_VIEWS)/ec_lane_slow.lib $(LANE_RESULTS)/3_place.def
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/2_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),2_floorplan)

$(TOP_WORK)/floorplan_reports/layout.png: $(TOP_RESULTS)/2_floorplan.def $(TOP_REPORT_STAMP)
	$(call picture,$<,$(dir $@),$(TOP_BLOCK_LEFS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_3_place_gp.def: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.def
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),3_3_place_gp)

$(TOP_WORK)/place_reports/3_3_place_gp/layout.png: $(TOP_RESULTS)/3_3_place_gp.def $(TOP_REPORT_STAMP)
	$(call place_reports,$(TOP_FLOW),$(TOP_RESULTS),3_3_place_gp,$(dir $@),$(TOP_BLOCK_LEFS))

# Repair and legal placement, for the record of placed timing; the checks stop at global placement.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),3_place)

$(TOP_WORK)/place_reports/3_place/layout.png: $(TOP_RESULTS)/3_place.def $(TOP_REPORT_STAMP)
	$(call place_reports,$(TOP_FLOW),$(TOP_RESULTS),3_place,$(dir $@),$(TOP_BLOCK_LEFS))

# TOP, CLOCK TREE TO GDS
# The top is routed on the routed lane's views, in a variant of its own, from synthesis on.
.PHONY: cts-top grt-top route-top gds-top views-top report-top-route
ifeq ($(LANE_VIEWS_FROM),final)
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_RESULTS)/6_final.gds
views-top: $(TOP_WORK)/views_final/sentosa_ec_slow.lib
report-top-route: $(TOP_WORK)/route_reports/6_final/density.png
else
cts-top grt-top route-top gds-top views-top report-top-route:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) LANE_VIEWS_FROM=final $@
endif

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_STAMP)
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt

# A scripted ECO on the routed database repairs shift hold on extracted wires.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) RUN_SCRIPT=$(FLOW_ROOT)/flow/sentosa_ec/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds $(TOP_FINISH_STAMP)
	$(call finish,$(TOP_FLOW),$(TOP_RESULTS))

# Views of the routed top as its flow sees it, func_a at each corner, one corner a session as for the
# lane. The views that integration receives come from make handoff.
TOP_VIEWS_STAMP := $(call stamp,$(PRODUCT)-$(TOP_VARIANT)-views,$(COMMON)/abstract.tcl $(TOP_SDC_FILES))
top_view = $(TOP_FLOW) CORNERS=$(1) VIEWS_STAGE=6_final VIEWS_DIR=$(TOP_WORK)/views_final RUN_SCRIPT=$(COMMON)/abstract.tcl \
  RUN_LOG_NAME_STEM=6_final_abstract_$(1) run

$(TOP_WORK)/views_final/sentosa_ec_slow.lib: $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS_STAMP)
	mkdir -p $(TOP_WORK)/views_final
	$(call top_view,fast)
	$(call top_view,typ)
	$(call top_view,slow)

$(TOP_WORK)/route_reports/6_final/density.png: $(TOP_RESULTS)/6_final.gds $(TOP_REPORT_STAMP)
	$(call route_reports,$(TOP_FLOW),$(TOP_RESULTS),6_final,$(dir $@),$(TOP_BLOCK_LEFS))

# The routed top's wires with the macros outlined, the README's picture
.PHONY: picture-top
picture-top:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) LANE_VIEWS_FROM=final $(TOP_FINAL_WORK)/route_reports/6_final/routed.png

$(TOP_WORK)/route_reports/6_final/routed.png: $(TOP_RESULTS)/6_final.gds $(COMMON)/routed_picture.py
	mkdir -p $(dir $@)
	$(PYTHON) $(COMMON)/routed_picture.py $< $@ --width 480

# The continuous-integration target: both levels through their placement checks.
.PHONY: check-flow
check-flow: check-lane check-top

# Placement checks: unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies each fail the target.
$(TOP_WORK)/checks.ok: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_CHECK_STAMP)
	rm -f $@
	$(TOP_FLOW) CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) \
	  RUN_SCRIPT=$(COMMON)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks run
	touch $@

# The checks must fail on a copy of the constraints without the reset ports' input delay, which
# leaves the first stages of the pclk reset synchronizers untimed.
CHECK_BAD_DIR = $(FLOW_BUILD)/check_bad/$(PRODUCT)
.PHONY: check-top-bad
check-top-bad: $(TOP_RESULTS)/3_3_place_gp.odb
	rm -rf $(CHECK_BAD_DIR) && mkdir -p $(CHECK_BAD_DIR)/constraints
	cp $(TOP_SDC_FILES) $(CHECK_BAD_DIR)/constraints/
	sed -i '/^set_input_delay .*{rst_n presetn}/d' $(CHECK_BAD_DIR)/constraints/sentosa_ec_resets.sdc
	! grep -q '^set_input_delay' $(CHECK_BAD_DIR)/constraints/sentosa_ec_resets.sdc
	! $(TOP_FLOW) CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CHECK_BAD_DIR)/constraints/$(notdir $(TOP_SDC)) \
	  RUN_SCRIPT=$(COMMON)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks_bad run > $(CHECK_BAD_DIR)/checks.log 2>&1
	grep -A 4 '^CHECK FAIL unconstrained endpoints' $(CHECK_BAD_DIR)/checks.log | tee $(CHECK_BAD_DIR)/ends.txt
	grep -q 'u_reset_pclk' $(CHECK_BAD_DIR)/ends.txt && grep -q 'u_preset_pclk' $(CHECK_BAD_DIR)/ends.txt
