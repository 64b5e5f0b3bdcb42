FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
LANES ?= 3
PYTHON ?= python3
VIEW_EXE ?= openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
CAPTURE_RAM := RM_IHPSG13_1P_1024x32_c2_bm_bist
DELAY_RAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Packages are read first, the shared one ahead of the others.
RTL_PACKAGES = $(FLOW_ROOT)/rtl/ec_pkg.sv $(filter-out %/ec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
LANE_SDC ?= $(FLOW_ROOT)/constraints/ec_lane_func.sdc
TOP_SDC ?= $(FLOW_ROOT)/constraints/sentosa_ec_func_a.sdc
FLOW_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/common/,platform.mk tracks.tcl routing.tcl rows.tcl scan_swap.tcl scan_stitch.tcl \
  outline.py)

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
  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=$(3)_report run
$(PYTHON) $(FLOW_ROOT)/flow/common/congestion_png.py --def $(2)/$(3).def --lef $(word 2,$(STD_LEFS)) $(5) \
  --report $(4)/congestion.rpt --output $(4)/congestion.png
TECH_LEF=$(word 1,$(STD_LEFS)) SC_LEF=$(word 2,$(STD_LEFS)) ADDITIONAL_LEFS='$(5)' PICTURE_DEF=$(2)/$(3).def \
  PICTURE_FILE=$(4)/layout.png PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
  $(VIEW_EXE) -exit -no_splash $(FLOW_ROOT)/flow/common/picture.tcl > $(4)/picture.log 2>&1
endef

# LANE
LANE_VARIANT ?= base
LANE_WORK = $(FLOW_BUILD)/ec_lane/$(LANE_VARIANT)
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/ec_lane/base
LANE_VIEWS = $(LANE_WORK)/views
LANE_FLOW = $(call stock_flow,ec_lane,$(LANE_WORK),$(LANE_SDC),$(LANE_RESULTS))
LANE_CONFIG = $(wildcard $(FLOW_ROOT)/flow/ec_lane/*) $(FLOW_SCRIPTS)

.PHONY: synth-lane place-lane abstract-lane report-lane check-lane
synth-lane: $(LANE_RESULTS)/1_2_yosys.v
place-lane: $(LANE_RESULTS)/3_place.def
abstract-lane: $(LANE_VIEWS)/ec_lane_slow.lib
report-lane: $(LANE_WORK)/place_reports/3_place/layout.png
check-lane: $(LANE_WORK)/checks.ok

# The SDC files source their neighbours, so the flow gets a one-line SDC that sources the
# constraints where they stand.
$(LANE_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(LANE_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,ec_lane,$(RTL_FILES),,,$(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib,\
	  $(STD_LEFS) $(SRAM_DIR)/lef/$(BANK).lef,$(LANE_SDC),$@,$(LANE_WORK)/synth)
	echo 'source $(LANE_SDC)' > $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_WORK)/outline.mk: $(LANE_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/flow/common/outline.py
	$(PYTHON) $(FLOW_ROOT)/flow/common/outline.py lane --cells $(LANE_WORK)/synth/synth_cells_flat.txt --output $@

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_WORK)/outline.mk $(LANE_CONFIG)
	$(LANE_FLOW) do-1_synth do-floorplan do-place

$(LANE_RESULTS)/3_place.def: $(LANE_RESULTS)/3_place.odb
	$(call write_def,$(LANE_FLOW),$(LANE_RESULTS),2_floorplan)
	$(call write_def,$(LANE_FLOW),$(LANE_RESULTS),3_place)

$(LANE_WORK)/place_reports/3_place/layout.png: $(LANE_RESULTS)/3_place.def $(FLOW_ROOT)/flow/common/report_place.tcl
	$(call place_reports,$(LANE_FLOW),$(LANE_RESULTS),3_place,$(dir $@),$(SRAM_DIR)/lef/$(BANK).lef)

$(LANE_WORK)/checks.ok: $(LANE_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/checks.tcl
	rm -f $@
	$(LANE_FLOW) CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$(LANE_SDC) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_9_checks run
	touch $@

# Each corner's timing view is written in a session of its own, since a session that holds
# several corners writes the slow clock-to-output into every view.
$(LANE_VIEWS)/ec_lane_slow.lib: $(LANE_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(LANE_FLOW) CORNERS=fast VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=3_9_abstract_fast run
	$(LANE_FLOW) CORNERS=typ VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=3_9_abstract_typ run
	$(LANE_FLOW) CORNERS=slow VIEWS_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=3_9_abstract_slow run

# TOP
TOP_VARIANT ?= l$(LANES)
TOP_WORK = $(FLOW_BUILD)/sentosa_ec/$(TOP_VARIANT)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sentosa_ec/base
# Each lane is one segment of a top-level chain, as long as the lane's own chain.
TOP_FLOW = $(call stock_flow,sentosa_ec,$(TOP_WORK),$(TOP_SDC),$(TOP_RESULTS)) LANE_VIEWS=$(LANE_VIEWS) LANES=$(LANES) \
  SCAN_SEGMENT_LENGTH=$(shell grep -c ' sg13g2_sdfrbp' $(LANE_RESULTS)/3_place.def 2>/dev/null)
TOP_CONFIG = $(wildcard $(FLOW_ROOT)/flow/sentosa_ec/*) $(FLOW_SCRIPTS)
TOP_SYNTH_LIBS = $(STD_SLOW_LIB) $(wildcard $(LANE_VIEWS)/ec_lane_slow.lib) \
  $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib
TOP_SYNTH_LEFS = $(STD_LEFS) $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef \
  $(wildcard $(LANE_VIEWS)/ec_lane.lef)

.PHONY: synth-top place-top check-top report-top legalize-top
synth-top: $(TOP_RESULTS)/1_2_yosys.v
place-top: $(TOP_RESULTS)/3_3_place_gp.def
check-top: $(TOP_WORK)/checks.ok
report-top: $(TOP_WORK)/place_reports/3_3_place_gp/layout.png
legalize-top: $(TOP_WORK)/place_reports/3_place/layout.png
TOP_BLOCK_LEFS = $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_VIEWS)/ec_lane.lef

$(TOP_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(LANE_VIEWS)/ec_lane_slow.lib
	$(call synthesize,sentosa_ec,$(RTL_FILES),LANES=$(LANES),ec_lane,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),\
	  $(TOP_SDC),$@,$(TOP_WORK)/synth)
	echo 'source $(TOP_SDC)' > $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_WORK)/outline.mk: $(TOP_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/flow/common/outline.py
	$(PYTHON) $(FLOW_ROOT)/flow/common/outline.py top --lanes $(LANES) --cells $(TOP_WORK)/synth/synth_cells_flat.txt \
	  --lane-cells $(LANE_WORK)/synth/synth_cells_flat.txt --output $@

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/outline.mk $(TOP_CONFIG) $(LANE_VIEWS)/ec_lane_slow.lib \
  $(LANE_RESULTS)/3_place.def
	$(TOP_FLOW) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_3_place_gp.def: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),2_floorplan)
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),3_3_place_gp)

$(TOP_WORK)/place_reports/3_3_place_gp/layout.png: $(TOP_RESULTS)/3_3_place_gp.def $(FLOW_ROOT)/flow/common/report_place.tcl
	$(call place_reports,$(TOP_FLOW),$(TOP_RESULTS),3_3_place_gp,$(dir $@),$(TOP_BLOCK_LEFS))

# Repair and legal placement, for the record of placed timing; the checks stop at global placement.
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(TOP_FLOW),$(TOP_RESULTS),3_place)

$(TOP_WORK)/place_reports/3_place/layout.png: $(TOP_RESULTS)/3_place.def $(FLOW_ROOT)/flow/common/report_place.tcl
	$(call place_reports,$(TOP_FLOW),$(TOP_RESULTS),3_place,$(dir $@),$(TOP_BLOCK_LEFS))

# The continuous-integration target: both levels through their placement checks.
.PHONY: check-flow
check-flow: check-lane check-top

# Placement checks: unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies each fail the target.
$(TOP_WORK)/checks.ok: $(TOP_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/common/checks.tcl
	rm -f $@
	$(TOP_FLOW) CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_9_checks run
	touch $@
