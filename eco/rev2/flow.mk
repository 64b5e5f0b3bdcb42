# REVISION 2, A METAL-ONLY ECO ON THE BASE
# Revision 2 is made on the base's routed top, in a flow variant of its own, from the patched
# copy of the sources that eco/eco.mk builds. Its netlist for the equivalence check is the
# patched RTL synthesized as the base was, with the base's choices of operators and the borders
# of the modules built apart, so that only the changed logic is built anew.
REV2_SRC = $(FLOW_ROOT)/build/rev2/src
REV2_SYNTH = $(FLOW_ROOT)/build/rev2/synth
REV2_RTL_FILES = $(patsubst $(FLOW_ROOT)/rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
REV2_SDC = $(REV2_SRC)/constraints/sentosa_ec_func_a.sdc
REV2_RESULTS = $(FLOW_BUILD)/sentosa_ec/l$(LANES)_final/results/ihp-sg13g2/sentosa_ec/rev2
REV2_BASE = $(FLOW_BUILD)/sentosa_ec/l$(LANES)_final/results/ihp-sg13g2/sentosa_ec/base
REV2_FLOW = $(TOP_FLOW) FLOW_VARIANT=rev2 FLOW_SDC=$(REV2_SDC)
REV2_ECO_STAMP := $(call stamp,sentosa_ec-rev2-eco,$(addprefix $(FLOW_ROOT)/eco/rev2/,eco.tcl gates.tcl flow.mk) \
  $(wildcard $(FLOW_ROOT)/eco/rev2/*.patch))

.PHONY: rev2-synth rev2-layout rev2-gates
rev2-synth: $(REV2_SYNTH)/sentosa_ec.v

$(REV2_SYNTH)/sentosa_ec.v: SYNTH_KEEP = $(TOP_SYNTH_KEEP)
$(REV2_SYNTH)/sentosa_ec.v: SYNTH_LIKE = $(FLOW_BUILD)/sentosa_ec/l$(LANES)_final/synth/synth_choices.txt
$(REV2_SYNTH)/sentosa_ec.v: SYNTH_BORDERS = $(FLOW_BUILD)/sentosa_ec/l$(LANES)_final/synth/synth_borders.txt
$(REV2_SYNTH)/sentosa_ec.v: $(REV2_SRC)/sources.done $(LANE_FINAL_VIEWS)/ec_lane_slow.lib $(REV2_BASE)/1_2_yosys.v
	$(call synthesize,sentosa_ec,$(REV2_RTL_FILES),LANES=$(LANES),ec_lane,$(STD_SLOW_LIB) $(LANE_FINAL_VIEWS)/ec_lane_slow.lib \
	  $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib,\
	  $(STD_LEFS) $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_FINAL_VIEWS)/ec_lane.lef,\
	  $(REV2_SDC),$@,$(REV2_SYNTH))

# The gate table is generated from eco/rev2/gates.py and committed; this checks that it is current.
rev2-gates:
	$(PYTHON) $(FLOW_ROOT)/eco/rev2/gates.py --output $(FLOW_ROOT)/build/rev2/gates.tcl
	cmp $(FLOW_ROOT)/build/rev2/gates.tcl $(FLOW_ROOT)/eco/rev2/gates.tcl

ifeq ($(LANE_VIEWS_FROM),final)
rev2-layout: $(REV2_RESULTS)/6_final.gds
else
rev2-layout:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) LANE_VIEWS_FROM=final $@
endif

$(REV2_RESULTS)/6_1_fill.odb: $(REV2_BASE)/6_final.gds $(REV2_SRC)/sources.done $(REV2_ECO_STAMP)
	mkdir -p $(REV2_RESULTS)
	$(REV2_FLOW) ECO_BASE_DB=$(REV2_BASE)/6_final.odb ECO_GATES=$(FLOW_ROOT)/eco/rev2/gates.tcl \
	  RUN_SCRIPT=$(FLOW_ROOT)/eco/rev2/eco.tcl RUN_LOG_NAME_STEM=6_0_rev2_eco run
	toggle=$$(awk '$$1 == "u_event_out_clip/toggle" {print $$5}' $(REV2_RESULTS)/rev2_spares.txt); \
	  grep -q "\"$$toggle\"" $(FLOW_ROOT)/signoff/sentosa_ec_rev2.toml || \
	  { echo "rev2: the sign-off configuration's crossings do not name $$toggle, the new toggle register"; rm -f $@; exit 1; }

$(REV2_RESULTS)/6_final.gds: $(REV2_RESULTS)/6_1_fill.odb $(TOP_FINISH_STAMP)
	$(REV2_FLOW) do-6_final.sdc do-6_report
	$(REV2_FLOW) do-gds
	$(PYTHON) $(COMMON)/gds_pins.py $@ || { rm -f $@; exit 1; }

# The new paths' worst slack in every mode at both corners, on sign-off's extraction
REV2_PATHS = $(FLOW_ROOT)/build/rev2/paths
.PHONY: rev2-paths
ifeq ($(LANE_VIEWS_FROM),final)
rev2-paths:
	mkdir -p $(REV2_PATHS)
	for mode in func_a func_b shift; do \
	  $(REV2_FLOW) PATHS_MODE=$$mode PATHS_SDC=$(REV2_SRC)/constraints/sentosa_ec_$$mode.sdc \
	    PATHS_PARASITICS=$(FLOW_ROOT)/build/signoff/sentosa_ec_rev2/parasitics PATHS_OUT=$(REV2_PATHS)/$$mode.txt \
	    RUN_SCRIPT=$(FLOW_ROOT)/eco/rev2/paths.tcl RUN_LOG_NAME_STEM=6_9_rev2_paths_$$mode run > $(REV2_PATHS)/$$mode.log 2>&1 \
	    || { tail -20 $(REV2_PATHS)/$$mode.log; exit 1; }; \
	done
	cat $(REV2_PATHS)/func_a.txt $(REV2_PATHS)/func_b.txt $(REV2_PATHS)/shift.txt
else
rev2-paths:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) LANE_VIEWS_FROM=final $@
endif

# PICTURES
# Revision 2's routed top, and both tops with the spares marked (revision 2's used spares and new
# wires in red).
REV2_PICTURES = $(FLOW_ROOT)/build/rev2/pictures
# The LEF list takes every word after --lef, so it comes after the layout and the picture's names.
SPARE_PICTURE = QT_QPA_PLATFORM=offscreen $(PYTHON) $(FLOW_ROOT)/scripts/spare_picture.py
SPARE_PICTURE_OPTIONS = --width 480 \
  --lef $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_FINAL_VIEWS)/ec_lane.lef
.PHONY: rev2-pictures
rev2-pictures: rev2-layout
	mkdir -p $(REV2_PICTURES)
	QT_QPA_PLATFORM=offscreen $(PYTHON) $(COMMON)/routed_picture.py $(REV2_RESULTS)/6_final.gds $(REV2_PICTURES)/rev2_routed.png --width 480
	$(SPARE_PICTURE) $(REV2_BASE)/6_final.def $(REV2_PICTURES)/base_spares.png $(SPARE_PICTURE_OPTIONS)
	$(SPARE_PICTURE) $(REV2_RESULTS)/6_final.def $(REV2_PICTURES)/rev2_spares.png --used $(REV2_RESULTS)/rev2_spares.txt \
	  $(SPARE_PICTURE_OPTIONS)

# The spares of each level and, for revision 2, used and left, with no spare changed from the base
.PHONY: rev2-spares
rev2-spares: rev2-layout
	$(PYTHON) $(FLOW_ROOT)/scripts/spares.py $(LANE_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/spares.py $(REV2_BASE)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/spares.py $(REV2_RESULTS)/6_final.def --start $(REV2_BASE)/6_final.def

# The spare report must fail on a copy of revision 2's layout in which one spare is resized.
.PHONY: rev2-spares-bad
rev2-spares-bad:
	mkdir -p $(FLOW_ROOT)/build/rev2
	sed 's/- spare_r00_c00_nand2_1_0 sg13g2_nand2_1 /- spare_r00_c00_nand2_1_0 sg13g2_nand2_2 /' $(REV2_RESULTS)/6_final.def \
	  > $(FLOW_ROOT)/build/rev2/resized_spare.def
	! $(PYTHON) $(FLOW_ROOT)/scripts/spares.py $(FLOW_ROOT)/build/rev2/resized_spare.def --start $(REV2_BASE)/6_final.def \
	  > $(FLOW_ROOT)/build/rev2/spares_bad.log 2>&1
	grep '^FAIL  spare_r00_c00_nand2_1_0 is sg13g2_nand2_2' $(FLOW_ROOT)/build/rev2/spares_bad.log
