SWITCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SWITCH_BUILD ?= $(SWITCH_ROOT)/build/switch
SWITCH_CHECKS = $(SWITCH_ROOT)/checks/switch
SWITCH_SIM ?= $(or $(SIM_EXE),poppy)
SWITCH_PNR ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
SWITCH_PYTHON ?= $(or $(PYTHON),python3)
SWITCH_THREADS ?= 4
SWITCH_SEED ?= 1
SWITCH_PAIRS ?= 6
SWITCH_LANES ?= $(or $(LANES),3)
SWITCH_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SWITCH_PLATFORM_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

# ROUTED INPUTS
# Read where the flow and sign-off left them, never rebuilt from here.
SWITCH_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
SWITCH_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SWITCH_TOP_PARASITICS ?= $(SWITCH_ROOT)/build/signoff/sentosa_ec/parasitics
SWITCH_LANE_PARASITICS ?= $(SWITCH_ROOT)/build/signoff/ec_lane/parasitics
SWITCH_LANE_INSTANCES = $(wordlist 1,$(SWITCH_LANES),u_lane0 u_lane1 u_lane2 u_lane3)

# CORNERS
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
SWITCH_MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SWITCH_SLOW_LIBS = $(SWITCH_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SWITCH_MACROS),$(SWITCH_PDK)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SWITCH_FAST_LIBS = $(SWITCH_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SWITCH_MACROS),$(SWITCH_PDK)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SWITCH_SLOW_SPEF = slow_1p08V_125C.spef
SWITCH_FAST_SPEF = fast_1p32V_m40C.spef

# SIMULATION MODELS
# The SRAMs run their timed view, whose delayed inputs the timing checks drive.
SWITCH_MODELS = $(SWITCH_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SWITCH_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SWITCH_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SWITCH_PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SWITCH_MACROS),$(SWITCH_PDK)/sg13g2_sram/verilog/$(macro).v)

# Timing checks report without setting notifiers, so a violation is listed
# and judged but never turns a register into X. The cells' 10 ps precision
# would round the delays, so every module runs at 1 ps.
SWITCH_SIM_OPTIONS = --top switch_tb --seed $(SWITCH_SEED) --threads $(SWITCH_THREADS) \
  --timescale-override 1ns/1ps +no_notifier -tchk_report tchk.rpt +pairs=$(SWITCH_PAIRS)

# Arcs that timing leaves out (set and reset to Q) get real values too.
SWITCH_SDF_OPTIONS = -compute_unused_arcs

# $(call switch_inputs,files) fails on the first missing input
define switch_inputs
@for input in $(1); do \
  if [ ! -f "$$input" ]; then echo "switch: $$input is missing"; exit 1; fi; \
done
endef

# $(call switch_fresh,spef,netlist) fails on parasitics older than their
# netlist, which come from an earlier layout and would time the wrong wires.
define switch_fresh
@if [ "$(1)" -ot "$(2)" ]; then \
  echo "switch: $(1) is older than $(2), extract the routed layout again"; exit 1; \
fi
endef

# $(call switch_sdf,folder,libraries,top spef,lane spef,top netlist)
define switch_sdf
$(call switch_inputs,$(2) $(3) $(4) $(5) $(SWITCH_LANE_NETLIST))
$(call switch_fresh,$(3),$(5))
$(call switch_fresh,$(4),$(SWITCH_LANE_NETLIST))
mkdir -p $(1)
rm -f $(1)/sentosa_ec.sdf
SWITCH_LIBS='$(2)' SWITCH_TOP_NETLIST=$(5) SWITCH_LANE_NETLIST=$(SWITCH_LANE_NETLIST) \
SWITCH_TOP_SPEF=$(3) SWITCH_LANE_SPEF=$(4) SWITCH_LANE_INSTANCES='$(SWITCH_LANE_INSTANCES)' \
SWITCH_SDF=$(1)/sentosa_ec.sdf SWITCH_SDF_OPTIONS='$(SWITCH_SDF_OPTIONS)' \
  $(SWITCH_PNR) -exit -no_splash -threads $(SWITCH_THREADS) $(SWITCH_CHECKS)/write_sdf.tcl > $(1)/sdf.log 2>&1 \
  || { tail -20 $(1)/sdf.log; exit 1; }
test -s $(1)/sentosa_ec.sdf
grep -E '^Found .* unannotated' $(1)/sdf.log | sed 's/^/switch: $(notdir $(1)): /'
endef

# $(call switch_sim,folder,top netlist,sdf) runs the testbench with the delays
# annotated and keeps its log, exit code and timing-check report in folder.
# Every cell instance must take its delays, or the run proves nothing.
define switch_sim
$(call switch_inputs,$(2) $(3))
rm -f $(1)/sim.log $(1)/sim.status $(1)/tchk.rpt
printf '%s\n' $(SWITCH_MODELS) $(SWITCH_LANE_NETLIST) $(2) $(SWITCH_CHECKS)/switch_tb.sv > $(1)/files.f
cd $(1) && $(SWITCH_SIM) sim $(SWITCH_SIM_OPTIONS) -f files.f -sdf max:switch_tb.dut=$(3) > sim.log 2>&1; \
  echo $$? > $(1)/sim.status
@grep -m 1 '^\[sdf\]' $(1)/sim.log | sed 's/^/switch: $(notdir $(1)): /' || { echo "switch: no SDF was annotated in $(1)"; exit 1; }
@grep -m 1 '^\[sdf\]' $(1)/sim.log | grep -Eq 'cells ([0-9]+)/\1 matched .*parse errors 0' \
  || { echo "switch: the SDF did not annotate every cell in $(1)"; exit 1; }
endef

.PHONY: switch-check switch-check-bad switch-run-slow switch-run-fast

# BOTH CORNERS
switch-check: switch-run-slow switch-run-fast
	$(SWITCH_PYTHON) $(SWITCH_CHECKS)/measure.py --run slow=$(SWITCH_BUILD)/slow --run fast=$(SWITCH_BUILD)/fast \
	  --table $(SWITCH_BUILD)/switch_table.txt

switch-run-slow:
	$(call switch_sdf,$(SWITCH_BUILD)/slow,$(SWITCH_SLOW_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_TOP_NETLIST))
	$(call switch_sim,$(SWITCH_BUILD)/slow,$(SWITCH_TOP_NETLIST),$(SWITCH_BUILD)/slow/sentosa_ec.sdf)

switch-run-fast:
	$(call switch_sdf,$(SWITCH_BUILD)/fast,$(SWITCH_FAST_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_FAST_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_FAST_SPEF),$(SWITCH_TOP_NETLIST))
	$(call switch_sim,$(SWITCH_BUILD)/fast,$(SWITCH_TOP_NETLIST),$(SWITCH_BUILD)/fast/sentosa_ec.sdf)

# BAD INPUT
# A copy of the top whose u_gate_b takes the select ahead of its synchronizer
# must fail on a short phase at the mux output. The copy keeps the routed
# delays of the real netlist at the slow corner.
switch-check-bad:
	rm -rf $(SWITCH_BUILD)/bad
	$(call switch_inputs,$(SWITCH_TOP_NETLIST))
	$(SWITCH_PYTHON) $(SWITCH_CHECKS)/break_mux.py $(SWITCH_TOP_NETLIST) $(SWITCH_BUILD)/bad/sentosa_ec_bad.v
	$(call switch_sdf,$(SWITCH_BUILD)/bad,$(SWITCH_SLOW_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_TOP_NETLIST))
	$(call switch_sim,$(SWITCH_BUILD)/bad,$(SWITCH_BUILD)/bad/sentosa_ec_bad.v,$(SWITCH_BUILD)/bad/sentosa_ec.sdf)
	@if $(SWITCH_PYTHON) $(SWITCH_CHECKS)/measure.py --run slow=$(SWITCH_BUILD)/bad > $(SWITCH_BUILD)/bad/measure.log 2>&1; then \
	  cat $(SWITCH_BUILD)/bad/measure.log; echo "switch: the glitching mux was not caught"; exit 1; \
	elif grep -Eq '^MISS slow: mux_out A_to_B: (high|low) phase of .* shorter than' $(SWITCH_BUILD)/bad/measure.log; then \
	  grep -E '^(corner|slow) ' $(SWITCH_BUILD)/bad/measure.log; \
	  grep -m 3 -E '^MISS slow: mux_out A_to_B: (high|low) phase' $(SWITCH_BUILD)/bad/measure.log; \
	  echo "switch: the glitching mux failed on a short phase at the mux output, as it must"; \
	else \
	  cat $(SWITCH_BUILD)/bad/measure.log; echo "switch: the glitching mux failed, but not on a short phase"; exit 1; \
	fi
