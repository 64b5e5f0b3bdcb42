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
FLAT_TOP_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
FLAT_LANE_PARASITICS ?= $(FLAT_ROOT)/build/signoff/ec_lane/parasitics
FLAT_SIGNOFF_REPORT ?= $(OWN_SIGNOFF)/report.json
FLAT_CONSTRAINTS ?= $(OWN_CONSTRAINTS)

FLAT_MODES ?= func_a func_b shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C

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

# $(call flat_session,folder,mode,corner,lane netlist,lane parasitics folder[,script]) times one
# mode at one corner in a router session of its own, and writes folder/MODE_CORNER.rpt.
define flat_session
echo "flat: $(2) at $(3)"; \
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$(1)/$(2)_$(3).rpt \
FLAT_LIBS='$(call flat_libs,$(3))' FLAT_LEFS='$(FLAT_LEFS)' \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(4) \
FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(3).spef FLAT_LANE_SPEF=$(5)/$(3).spef \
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
  --signoff-report $(FLAT_SIGNOFF_REPORT)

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

# Half as much again of every capacitance in the lane makes its multiplier paths miss setup.
flat-bad-slack:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/bad/slack
	mkdir -p $(FLAT_BUILD)/bad/slack/parasitics
	$(FLAT_PYTHON) $(FLAT_SCRIPTS)/bad_copy.py spef $(FLAT_LANE_PARASITICS)/$(FLAT_BAD_CORNER).spef \
	  $(FLAT_BUILD)/bad/slack/parasitics/$(FLAT_BAD_CORNER).spef --factor 1.5
	$(call flat_bad,slack,$(FLAT_LANE_NETLIST),$(FLAT_BUILD)/bad/slack/parasitics,^FAIL timing setup func_a)

# HOLD PADDING OF THE CONVERTER INPUTS
# Not a check: a table for the run record of what the shift hold repair costs func_a setup.
.PHONY: port-padding
port-padding:
	@$(call flat_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_BUILD)/padding
	mkdir -p $(FLAT_BUILD)/padding
	@$(call flat_session,$(FLAT_BUILD)/padding,func_a,slow_1p08V_125C,$(FLAT_LANE_NETLIST),$(FLAT_LANE_PARASITICS),port_padding.tcl)
	column -t $(FLAT_BUILD)/padding/func_a_slow_1p08V_125C.rpt
