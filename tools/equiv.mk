EQUIV_BUILD ?= $(FLOW_ROOT)/build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300
EQUIV_SYNTH_EXE := $(SYNTH_EXE) $(TOOLS_DIR)/equiv_synth.tcl
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

# STEPS
# $(call equiv_write_netlist,database,netlist) writes a placed database out as a netlist
define equiv_write_netlist
mkdir -p $(dir $(2))
ODB_FILE=$(1) NETLIST_FILE=$(2) $(PNR_RUN) $(FLOW_ROOT)/flow/common/write_netlist.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

# $(call equiv_reference,top,options,libraries,folder,files) writes the RTL as the reference
define equiv_reference
mkdir -p $(4)/in
$(SYNTH_EXE) ref --top $(1) $(2) $(addprefix --lib ,$(3)) --findings $(4)/ref.findings -o $(4)/in/ref.v \
  $(5) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(4)/ref.findings || true
endef

# $(call equiv_run,folder,job template,libraries,flow netlist) proves in/net.v against in/ref.v
# The prover refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real build folder with every input in in/. Only exit status 0 is a proof; 2 means that
# the budget ran out without an answer, which fails as well.
define equiv_run
rm -f $(1)/equiv.pass
cmp -s $(1)/synth/net.v $(4) || echo "note: the flow's netlist is not the one whose stages guide the proof"
rm -rf $(1)/in/st
cp -r $(1)/synth/stages $(1)/in/st
sed -e "s|@LIBERTY_FILES@|$(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(3),'$(realpath $(lib))'))|" \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' $(2) > $(1)/job.yaml
status=0; cd "$$(readlink -f $(1))" && { $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; }; \
  grep -h -E 'Found difference|diagnosis|Verdict' eqcheck.out | cut -c1-400; \
  grep -q 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status
touch $(1)/equiv.pass
endef

.PHONY: equiv-lane equiv-top

# LANE
EQUIV_LANE = $(EQUIV_BUILD)/ec_lane
EQUIV_LANE_LIBS = $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

equiv-lane: $(EQUIV_LANE)/equiv.pass

# Synthesis is run again as the flow ran it, with its stages kept, whenever the flow's netlist
# changes. The same inputs give the same netlist, which the proof step compares.
$(EQUIV_LANE)/synth/net.v: private SYNTH_EXE := $(EQUIV_SYNTH_EXE)
$(EQUIV_LANE)/synth/net.v: SYNTH_EFFORT = $(LANE_SYNTH_EFFORT)
$(EQUIV_LANE)/synth/net.v: $(LANE_RESULTS)/1_2_yosys.v $(TOOLS_DIR)/equiv_synth.tcl
	rm -rf $(EQUIV_LANE)/synth
	$(call synthesize,ec_lane,$(LANE_RTL_FILES),,,$(EQUIV_LANE_LIBS),$(STD_LEFS) $(SRAM_DIR)/lef/$(BANK).lef,\
	  $(LANE_SYNTH_SDC),$@,$(EQUIV_LANE)/synth)

$(EQUIV_LANE)/in/ref.v: $(LANE_RTL_FILES)
	$(call equiv_reference,ec_lane,--remove-port scan_out,$(EQUIV_LANE_LIBS),$(EQUIV_LANE),$(LANE_RTL_FILES))

$(EQUIV_LANE)/placed.v: $(LANE_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/write_netlist.tcl
	$(call equiv_write_netlist,$<,$@)

$(EQUIV_LANE)/in/net.v: $(EQUIV_LANE)/placed.v $(TOOLS_DIR)/equiv_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) $(TOOLS_DIR)/equiv_netlist.py --top ec_lane --remove-port scan_out $< $@

$(EQUIV_LANE)/equiv.pass: $(EQUIV_LANE)/in/ref.v $(EQUIV_LANE)/in/net.v $(EQUIV_LANE)/synth/net.v \
  $(TOOLS_DIR)/equiv_lane.yaml
	$(call equiv_run,$(EQUIV_LANE),$(TOOLS_DIR)/equiv_lane.yaml,$(EQUIV_LANE_LIBS),$(LANE_RESULTS)/1_2_yosys.v)

# TOP
# The lanes are black boxes, compared at their pins like the SRAMs. The prover takes the lane
# from its timing view, as synthesis did, so that it can read the stages.
EQUIV_TOP = $(EQUIV_BUILD)/$(PRODUCT)
EQUIV_TOP_LIBS = $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib

equiv-top: $(EQUIV_TOP)/equiv.pass

$(EQUIV_TOP)/synth/net.v: private SYNTH_EXE := $(EQUIV_SYNTH_EXE)
$(EQUIV_TOP)/synth/net.v: SYNTH_KEEP = $(TOP_SYNTH_KEEP)
$(EQUIV_TOP)/synth/net.v: SYNTH_EFFORT = $(TOP_SYNTH_EFFORT)
$(EQUIV_TOP)/synth/net.v: $(TOP_RESULTS)/1_2_yosys.v $(TOOLS_DIR)/equiv_synth.tcl
	rm -rf $(EQUIV_TOP)/synth
	$(call synthesize,sentosa_ec,$(RTL_FILES),,ec_lane,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),\
	  $(TOP_SYNTH_SDC),$@,$(EQUIV_TOP)/synth)

$(EQUIV_TOP)/in/ref.v: $(RTL_FILES)
	$(call equiv_reference,sentosa_ec,--blackbox ec_lane --remove-port scan_out,\
	  $(EQUIV_TOP_LIBS),$(EQUIV_TOP),$(RTL_FILES))

$(EQUIV_TOP)/placed.v: $(TOP_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/common/write_netlist.tcl
	$(call equiv_write_netlist,$<,$@)

# The stitched chains drive each lane's scan_in, which the RTL ties low. The pins are tied low
# again in the copy, because a lane ignores scan_in while scan_en is low, which the lane's own
# proof covers.
$(EQUIV_TOP)/in/net.v: $(EQUIV_TOP)/placed.v $(TOOLS_DIR)/equiv_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) $(TOOLS_DIR)/equiv_netlist.py --top sentosa_ec --remove-port scan_out --tie-low ec_lane/scan_in $< $@

$(EQUIV_TOP)/equiv.pass: $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/net.v $(EQUIV_TOP)/synth/net.v \
  $(TOOLS_DIR)/equiv_top.yaml $(LANE_VIEWS)/ec_lane_slow.lib
	$(call equiv_run,$(EQUIV_TOP),$(TOOLS_DIR)/equiv_top.yaml,$(EQUIV_TOP_LIBS) $(LANE_VIEWS)/ec_lane_slow.lib,\
	  $(TOP_RESULTS)/1_2_yosys.v)
