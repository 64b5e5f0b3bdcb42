FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_EXE
include $(FLAT_ROOT)/tools/tools.mk
endif
include $(FLAT_ROOT)/checks/variant.mk

FLAT_BUILD ?= $(FLAT_ROOT)/build/flat$(OWN_SUFFIX)
FLAT_THREADS ?= 4
FLAT_PYTHON ?= $(or $(PYTHON),python3)
FLAT_SCRIPTS = $(FLAT_ROOT)/checks/flat

# INPUTS
# The routed netlists and the parasitics that sign-off extracted from them. They are read
# where they lie and never rebuilt from here, so a missing one fails.
FLAT_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_SIGNOFF ?= $(FLAT_ROOT)/build/signoff
FLAT_TOP_PARASITICS ?= $(FLAT_SIGNOFF)/$(OWN_PRODUCT)/parasitics
FLAT_LANE_PARASITICS ?= $(FLAT_SIGNOFF)/ec_lane/parasitics
FLAT_SIGNOFF_REPORT ?= $(FLAT_SIGNOFF)/$(OWN_PRODUCT)/report.json
FLAT_CONSTRAINTS ?= $(OWN_CONSTRAINTS)

# MODES
# The clock tree of each functional mode is measured from the converter clock pin that feeds the
# core in it. A functional mode without a source here fails the summary.
FLAT_MODES ?= func_a func_a112 func_b shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_CLOCK_SOURCES = func_a:clk_a func_a112:clk_a func_b:clk_b
flat_source = $(patsubst $(1):%,%,$(filter $(1):%,$(FLAT_CLOCK_SOURCES)))

# LIBRARIES
# The SRAMs have no -40 C view, so their -55 C one stands in at the fast corner, as in sign-off.
FLAT_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
FLAT_SRAM ?= $(or $(SRAM_DIR),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram)
FLAT_MACROS ?= RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
FLAT_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
flat_libs = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lib/$(macro)_$(FLAT_SRAM_CORNER_$(1)).lib)
FLAT_LEFS = $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lef/$(macro).lef)

# $(call flat_session,folder,mode,corner,lane netlist,lane parasitics folder[,script[,top
# parasitics folder]]) times one mode at one corner in a router session of its own, and writes
# folder/MODE_CORNER.rpt.
define flat_session
echo "flat: $(2) at $(3)"; \
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$(1)/$(2)_$(3).rpt FLAT_SOURCE=$(call flat_source,$(2)) \
FLAT_LIBS='$(call flat_libs,$(3))' FLAT_LEFS='$(FLAT_LEFS)' \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(4) FLAT_LANE_PATTERN='$(OWN_LANE_PATTERN)' FLAT_LANES=$(OWN_LANES) \
FLAT_TOP_SPEF=$(or $(7),$(FLAT_TOP_PARASITICS))/$(3).spef FLAT_LANE_SPEF=$(5)/$(3).spef \
FLAT_SDC=$(FLAT_CONSTRAINTS)/sentosa_ec_$(2).sdc \
$(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(FLAT_SCRIPTS)/$(or $(6),flat.tcl) > $(1)/$(2)_$(3).log 2>&1 \
  || { tail -20 $(1)/$(2)_$(3).log; echo "flat: the session for $(2) at $(3) failed, see $(1)/$(2)_$(3).log"; exit 1; };
endef

# $(call flat_sessions,folder,modes,corners,lane netlist,lane parasitics folder)
flat_sessions = $(foreach corner,$(3),$(foreach mode,$(2),$(call flat_session,$(1),$(mode),$(corner),$(4),$(5))))

# $(call flat_summary,folder,modes,corners,lane netlist,lane parasitics folder)
flat_summary = $(FLAT_PYTHON) $(FLAT_SCRIPTS)/summarise.py --reports $(1) --modes $(2) --corners $(3) \
  --top sentosa_ec --netlists $(FLAT_TOP_NETLIST) $(4) --liberty $(call flat_libs,slow_1p08V_125C) \
  --parasitics $(foreach corner,$(3),sentosa_ec=$(FLAT_TOP_PARASITICS)/$(corner).spef ec_lane=$(5)/$(corner).spef) \
  --clock-sources $(FLAT_CLOCK_SOURCES) --signoff-report $(FLAT_SIGNOFF_REPORT)

# $(call flat_inputs,files) fails on the first file that is missing
define flat_inputs
for file in $(1); do \
  if [ ! -f "$$file" ]; then echo "flat: $$file is missing; route both levels and run sign-off first"; exit 1; fi; \
done
endef

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_PARASITICS)/$(corner).spef $(FLAT_LANE_PARASITICS)/$(corner).spef)

.PHONY: flat-check flat-check-bad flat-bad-wire flat-bad-open flat-bad-slack

# Every mode at every corner, timed and its clock tree measured across both levels
flat-check:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/check
	mkdir -p $(FLAT_BUILD)/check
	@$(call flat_sessions,$(FLAT_BUILD)/check,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS))
	@$(call flat_summary,$(FLAT_BUILD)/check,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS)) \
	  > $(FLAT_BUILD)/check/summary.txt 2>&1; status=$$?; cat $(FLAT_BUILD)/check/summary.txt; exit $$status

# BAD INPUTS
# Each damaged copy of the lane must fail the check for its own reason, at func_a and the slow
# corner. $(call flat_bad,name,lane netlist,lane parasitics folder,expected line)
FLAT_BAD_CORNER = slow_1p08V_125C

define flat_bad
@$(call flat_sessions,$(FLAT_BUILD)/bad/$(1),func_a,$(FLAT_BAD_CORNER),$(2),$(3))
@if $(call flat_summary,$(FLAT_BUILD)/bad/$(1),func_a,$(FLAT_BAD_CORNER),$(2),$(3)) > $(FLAT_BUILD)/bad/$(1)/summary.txt 2>&1; then \
  echo "flat: the $(1) copy passed, see $(FLAT_BUILD)/bad/$(1)/summary.txt"; exit 1; \
fi
@if grep -E '$(4)' $(FLAT_BUILD)/bad/$(1)/summary.txt; then \
  echo "flat: the $(1) copy failed, as it must"; \
else \
  grep '^FAIL' $(FLAT_BUILD)/bad/$(1)/summary.txt; \
  echo "flat: the $(1) copy failed for another reason, see $(FLAT_BUILD)/bad/$(1)/summary.txt"; exit 1; \
fi
endef

flat-check-bad: flat-bad-wire flat-bad-open flat-bad-slack

# The lane's clock port net with sixty times its capacitance delays every lane register. At
# twenty times it stayed inside both limits on top r7 (2.679 ns insertion, 0.382 ns skew).
flat-bad-wire:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/bad/wire
	mkdir -p $(FLAT_BUILD)/bad/wire/parasitics
	$(FLAT_PYTHON) $(FLAT_SCRIPTS)/bad_copy.py spef $(FLAT_LANE_PARASITICS)/$(FLAT_BAD_CORNER).spef \
	  $(FLAT_BUILD)/bad/wire/parasitics/$(FLAT_BAD_CORNER).spef --net clk --factor 60
	$(call flat_bad,wire,$(FLAT_LANE_NETLIST),$(FLAT_BUILD)/bad/wire/parasitics,^FAIL clock (insertion|skew) func_a)

# A lane without its first leaf clock buffer leaves the registers behind it unclocked.
flat-bad-open:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/bad/open
	mkdir -p $(FLAT_BUILD)/bad/open
	$(FLAT_PYTHON) $(FLAT_SCRIPTS)/bad_copy.py netlist $(FLAT_LANE_NETLIST) $(FLAT_BUILD)/bad/open/ec_lane.v \
	  --drop '^clkbuf_leaf_'
	$(call flat_bad,open,$(FLAT_BUILD)/bad/open/ec_lane.v,$(FLAT_LANE_PARASITICS),^FAIL clock arrival func_a)

# Twice every capacitance in the lane makes its paths miss setup. Half as much again, which
# served on release 1.3's layout, left the first 2.0 layout's worst flat path at +0.079 ns.
flat-bad-slack:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/bad/slack
	mkdir -p $(FLAT_BUILD)/bad/slack/parasitics
	$(FLAT_PYTHON) $(FLAT_SCRIPTS)/bad_copy.py spef $(FLAT_LANE_PARASITICS)/$(FLAT_BAD_CORNER).spef \
	  $(FLAT_BUILD)/bad/slack/parasitics/$(FLAT_BAD_CORNER).spef --factor 2
	$(call flat_bad,slack,$(FLAT_LANE_NETLIST),$(FLAT_BUILD)/bad/slack/parasitics,^FAIL timing setup func_a)

# CONVERTER INPUTS
# Each converter input's worst setup path at the slow corner, with the delay of the hold cells
# that the shift repair put on it: in func_a for the run record, and in func_a112, where every
# input must keep at least FLAT_PADDING_LIMIT of setup slack.
FLAT_PADDING_CORNER = slow_1p08V_125C
FLAT_PADDING_MODES = func_a func_a112
FLAT_PADDING_MODE = func_a112
FLAT_PADDING_LIMIT = 1.5

# $(call flat_padding_judge,report) fails on an input under the limit and on a report that did
# not end
define flat_padding_judge
awk -v limit=$(FLAT_PADDING_LIMIT) -v mode=$(FLAT_PADDING_MODE) ' \
  $$1 == "port" { table = 1; next } \
  $$1 == "end" { ended = 1; next } \
  table && NF == 7 { \
    ports++; \
    if (ports == 1 || $$4 < worst) { worst = $$4; worst_port = $$1 }; \
    if ($$4 < limit) { print "FAIL padding " mode " " $$1 ": setup slack " $$4 " ns, under " limit " ns"; failed++ }; \
  } \
  END { \
    if (!ended || !ports) { print "FAIL padding " mode ": the report is incomplete"; exit 1 }; \
    print "padding: " ports " converter inputs in " mode ", worst setup slack " worst " ns at " worst_port; \
    if (failed) { print "padding: FAIL (" failed " inputs under " limit " ns)"; exit 1 }; \
    print "padding: PASS (every input at least " limit " ns)"; \
  }' $(1)
endef

.PHONY: port-padding port-padding-bad
port-padding:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/padding
	mkdir -p $(FLAT_BUILD)/padding
	@$(foreach mode,$(FLAT_PADDING_MODES),$(call flat_session,$(FLAT_BUILD)/padding,$(mode),$(FLAT_PADDING_CORNER),$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS),port_padding.tcl))
	@for mode in $(FLAT_PADDING_MODES); do echo "$$mode:"; column -t $(FLAT_BUILD)/padding/$${mode}_$(FLAT_PADDING_CORNER).rpt; done
	@$(call flat_padding_judge,$(FLAT_BUILD)/padding/$(FLAT_PADDING_MODE)_$(FLAT_PADDING_CORNER).rpt)

# SRAM READS
# The worst read of every SRAM, top and lanes, in func_a and func_a112 at the slow corner, for
# the run record; a session that finds no SRAM or no read path fails.
FLAT_RAM_MODES ?= func_a func_a112
.PHONY: ram-reads
ram-reads:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/ram_reads
	mkdir -p $(FLAT_BUILD)/ram_reads
	@$(foreach mode,$(FLAT_RAM_MODES),$(call flat_session,$(FLAT_BUILD)/ram_reads,$(mode),slow_1p08V_125C,$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS),ram_reads.tcl))
	@for mode in $(FLAT_RAM_MODES); do echo "$$mode, slow: SRAM, macro, worst read slack (ns), endpoint"; \
	  grep -v "^parasitics" $(FLAT_BUILD)/ram_reads/$${mode}_slow_1p08V_125C.rpt | column -t; \
	  if grep -q ' none$$' $(FLAT_BUILD)/ram_reads/$${mode}_slow_1p08V_125C.rpt; then echo "ram-reads: an SRAM without a read path"; exit 1; fi; \
	done

# BAD INPUT
# A copy of the top's extraction in which the wire from the cv_ref_valid pin has 1,000 times its
# capacitance must fail on that input. 300 times took its func_a112 slack from 2.634 to 0.363 ns
# on release 1.3's layout, but only from 3.481 to 1.896 ns on the first 2.0 layout, whose port
# net is a few microns long.
FLAT_PADDING_BAD_PORT = cv_ref_valid
FLAT_PADDING_BAD_FACTOR = 1000

port-padding-bad:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/padding_bad
	mkdir -p $(FLAT_BUILD)/padding_bad/parasitics
	$(FLAT_PYTHON) $(FLAT_SCRIPTS)/bad_copy.py spef $(FLAT_TOP_PARASITICS)/$(FLAT_PADDING_CORNER).spef \
	  $(FLAT_BUILD)/padding_bad/parasitics/$(FLAT_PADDING_CORNER).spef --net $(FLAT_PADDING_BAD_PORT) --factor $(FLAT_PADDING_BAD_FACTOR)
	@$(call flat_session,$(FLAT_BUILD)/padding_bad,$(FLAT_PADDING_MODE),$(FLAT_PADDING_CORNER),$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS),port_padding.tcl,$(FLAT_BUILD)/padding_bad/parasitics)
	@if $(call flat_padding_judge,$(FLAT_BUILD)/padding_bad/$(FLAT_PADDING_MODE)_$(FLAT_PADDING_CORNER).rpt) \
	  > $(FLAT_BUILD)/padding_bad/judge.txt; then \
	  cat $(FLAT_BUILD)/padding_bad/judge.txt; echo "padding: the $(FLAT_PADDING_BAD_PORT) copy passed"; exit 1; \
	fi
	@cat $(FLAT_BUILD)/padding_bad/judge.txt
	@if grep -q '^FAIL padding $(FLAT_PADDING_MODE) $(FLAT_PADDING_BAD_PORT):' $(FLAT_BUILD)/padding_bad/judge.txt; then \
	  echo "padding: the $(FLAT_PADDING_BAD_PORT) copy failed on that input, as it must"; \
	else \
	  echo "padding: the $(FLAT_PADDING_BAD_PORT) copy failed for another reason"; exit 1; \
	fi
