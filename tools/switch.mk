SWITCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SWITCH_ROOT)/checks/variant.mk
SWITCH_BUILD ?= $(SWITCH_ROOT)/build/switch$(OWN_SUFFIX)
SWITCH_CHECKS = $(SWITCH_ROOT)/checks/switch
SWITCH_SIM ?= $(or $(SIM_EXE),poppy)
SWITCH_PNR ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
SWITCH_PYTHON ?= $(or $(PYTHON),python3)
# Simulations run one thread each, this many at once.
SWITCH_THREADS ?= 3
SWITCH_SEED ?= 1
SWITCH_SWEEP ?= 16
SWITCH_DUTIES ?= 50 45 55
SWITCH_LANES ?= $(OWN_LANES)
SWITCH_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SWITCH_PLATFORM_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

# CLOCKS
# clk_a runs at each of its grades against clk_b, in MHz to the kHz. The
# testbench and the measurement derive the periods and the beat from these.
SWITCH_CLK_A_MHZ ?= 102.4 112.64
SWITCH_CLK_B_MHZ ?= 76.8
SWITCH_BAD_CLK_A_MHZ ?= $(SWITCH_CLK_A_MHZ)

# ROUTED INPUTS
# Read where the flow and sign-off left them, never rebuilt from here.
SWITCH_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
SWITCH_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SWITCH_TOP_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
SWITCH_LANE_PARASITICS ?= $(SWITCH_ROOT)/build/signoff/ec_lane/parasitics
SWITCH_LANE_PATTERN = $(OWN_LANE_PATTERN)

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
SWITCH_SIM_OPTIONS = --top switch_tb --seed $(SWITCH_SEED) --threads 1 \
  --timescale-override 1ns/1ps +no_notifier -tchk_report tchk.rpt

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

# $(call switch_sdf,folder,libraries,top spef,lane spef,top netlist) also
# lists the core clock pins and writes the testbench's probes on them.
define switch_sdf
$(call switch_inputs,$(2) $(3) $(4) $(5) $(SWITCH_LANE_NETLIST))
$(call switch_fresh,$(3),$(5))
$(call switch_fresh,$(4),$(SWITCH_LANE_NETLIST))
mkdir -p $(1)
rm -f $(1)/sentosa_ec.sdf $(1)/clock_pins.txt $(1)/probe_pins.txt $(1)/switch_probes.sv
SWITCH_LIBS='$(2)' SWITCH_TOP_NETLIST=$(5) SWITCH_LANE_NETLIST=$(SWITCH_LANE_NETLIST) \
SWITCH_TOP_SPEF=$(3) SWITCH_LANE_SPEF=$(4) SWITCH_LANE_PATTERN='$(SWITCH_LANE_PATTERN)' SWITCH_LANES=$(SWITCH_LANES) \
SWITCH_SDF=$(1)/sentosa_ec.sdf SWITCH_SDF_OPTIONS='$(SWITCH_SDF_OPTIONS)' SWITCH_CLOCK_PINS=$(1)/clock_pins.txt \
  $(SWITCH_PNR) -exit -no_splash -threads $(SWITCH_THREADS) $(SWITCH_CHECKS)/write_sdf.tcl > $(1)/sdf.log 2>&1 \
  || { tail -20 $(1)/sdf.log; exit 1; }
test -s $(1)/sentosa_ec.sdf
test -s $(1)/clock_pins.txt
grep -E '^Found .* unannotated|^switch: |^lanes: ' $(1)/sdf.log | sed 's/^\(switch: \)\{0,1\}/switch: $(notdir $(1)): /'
$(SWITCH_PYTHON) $(SWITCH_CHECKS)/probes.py --netlist $(5) --pins $(1)/clock_pins.txt \
  --lane-pattern '$(SWITCH_LANE_PATTERN)' --lane-count $(SWITCH_LANES) --output $(1)/switch_probes.sv \
  --list $(1)/probe_pins.txt
endef

# $(call switch_job,folder,sdf folder,top netlist,duty,sweep,clk_a MHz)
# writes the file list and command of one simulation into its own folder.
switch_job = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(SWITCH_MODELS) $(SWITCH_LANE_NETLIST) $(3) $(2)/switch_probes.sv \
    $(SWITCH_CHECKS)/switch_source.sv $(SWITCH_CHECKS)/switch_tb.sv > $(1)/files.f && \
  echo '$(SWITCH_SIM) sim $(SWITCH_SIM_OPTIONS) +duty=$(4) +sweep=$(5) +clk_a_mhz=$(6) +clk_b_mhz=$(SWITCH_CLK_B_MHZ) -f files.f -sdf max:switch_tb.dut=$(2)/sentosa_ec.sdf' > $(1)/command;

# $(call switch_sim,folders) runs the prepared simulations, each keeping its
# log, exit code and timing-check report in its folder. Every cell instance
# must take its delays, or the run proves nothing.
define switch_sim
printf '%s\n' $(1) | xargs -P $(SWITCH_THREADS) -I '{}' sh -c 'cd {} && sh ./command > sim.log 2>&1; echo $$? > sim.status'
@for folder in $(1); do \
  grep -m 1 '^\[sdf\]' $$folder/sim.log | sed "s|^|switch: $${folder#$(SWITCH_BUILD)/}: |" \
    || { echo "switch: no SDF was annotated in $$folder"; exit 1; }; \
  grep -m 1 '^\[sdf\]' $$folder/sim.log | grep -Eq 'cells ([0-9]+)/\1 matched .*parse errors 0' \
    || { echo "switch: the SDF did not annotate every cell in $$folder"; exit 1; }; \
done
endef

switch_folder = $(SWITCH_BUILD)/clk_a_$(1)
switch_check_runs = $(foreach mhz,$(SWITCH_CLK_A_MHZ),$(foreach corner,slow fast,$(foreach duty,$(SWITCH_DUTIES),$(call switch_folder,$(mhz))/$(corner)/duty$(duty))))
switch_runs = $(foreach corner,$(2),$(foreach duty,$(SWITCH_DUTIES),--run $(corner)=$(call switch_folder,$(1))/$(corner)/duty$(duty)))

.PHONY: switch-check switch-check-bad switch-sdf-slow switch-sdf-fast

# EVERY FREQUENCY
# The SDF of each corner serves every frequency. All simulations then share
# one pool of SWITCH_THREADS, and each frequency is judged on its own.
switch-check:
	$(MAKE) --no-print-directory switch-sdf-slow
	$(MAKE) --no-print-directory switch-sdf-fast
	cmp -s $(SWITCH_BUILD)/slow/probe_pins.txt $(SWITCH_BUILD)/fast/probe_pins.txt \
	  || { echo "switch: the corners probed different pins"; exit 1; }
	$(call switch_inputs,$(SWITCH_TOP_NETLIST) $(SWITCH_BUILD)/slow/switch_probes.sv $(SWITCH_BUILD)/fast/switch_probes.sv)
	@$(foreach mhz,$(SWITCH_CLK_A_MHZ),$(foreach corner,slow fast,$(foreach duty,$(SWITCH_DUTIES),\
	  $(call switch_job,$(call switch_folder,$(mhz))/$(corner)/duty$(duty),$(SWITCH_BUILD)/$(corner),$(SWITCH_TOP_NETLIST),$(duty),$(SWITCH_SWEEP),$(mhz))))) true
	$(call switch_sim,$(switch_check_runs))
	@status=0; \
	$(foreach mhz,$(SWITCH_CLK_A_MHZ),\
	  $(SWITCH_PYTHON) $(SWITCH_CHECKS)/measure.py --clk-a-mhz $(mhz) --clk-b-mhz $(SWITCH_CLK_B_MHZ) \
	    $(call switch_runs,$(mhz),slow fast) --pins $(SWITCH_BUILD)/slow/probe_pins.txt \
	    --table $(call switch_folder,$(mhz))/switch_table.txt > $(call switch_folder,$(mhz))/measure.log 2>&1 \
	    || status=1; \
	  cat $(call switch_folder,$(mhz))/measure.log; echo;) \
	exit $$status

switch-sdf-slow:
	$(call switch_sdf,$(SWITCH_BUILD)/slow,$(SWITCH_SLOW_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_TOP_NETLIST))

switch-sdf-fast:
	$(call switch_sdf,$(SWITCH_BUILD)/fast,$(SWITCH_FAST_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_FAST_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_FAST_SPEF),$(SWITCH_TOP_NETLIST))

# BAD INPUTS
# Two broken copies of the top, with the routed delays of the real netlist at
# the slow corner and a short sweep, must each fail on their own fault at
# every frequency of SWITCH_BAD_CLK_A_MHZ:
#   glitch   u_gate_b takes the select ahead of its synchronizer, so short
#            phases reach the mux output and the register clock pins
#   no_reset the enable of side A ignores rst_n, so a stopped clk_a that is
#            selected is never cleared and the recovery fails
SWITCH_FAULTS = glitch no_reset
switch_bad_runs = $(foreach mhz,$(SWITCH_BAD_CLK_A_MHZ),$(foreach fault,$(SWITCH_FAULTS),$(SWITCH_BUILD)/bad/$(fault)/clk_a_$(mhz)))

switch-check-bad:
	rm -rf $(SWITCH_BUILD)/bad
	$(call switch_inputs,$(SWITCH_TOP_NETLIST))
	$(call switch_sdf,$(SWITCH_BUILD)/bad,$(SWITCH_SLOW_LIBS),$(SWITCH_TOP_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_LANE_PARASITICS)/$(SWITCH_SLOW_SPEF),$(SWITCH_TOP_NETLIST))
	for fault in $(SWITCH_FAULTS); do \
	  $(SWITCH_PYTHON) $(SWITCH_CHECKS)/break_mux.py --fault $$fault $(SWITCH_TOP_NETLIST) \
	    $(SWITCH_BUILD)/bad/$$fault/sentosa_ec_bad.v || exit 1; \
	done
	@$(foreach mhz,$(SWITCH_BAD_CLK_A_MHZ),$(foreach fault,$(SWITCH_FAULTS),\
	  $(call switch_job,$(SWITCH_BUILD)/bad/$(fault)/clk_a_$(mhz),$(SWITCH_BUILD)/bad,$(SWITCH_BUILD)/bad/$(fault)/sentosa_ec_bad.v,50,2,$(mhz)))) true
	$(call switch_sim,$(switch_bad_runs))
	@for mhz in $(SWITCH_BAD_CLK_A_MHZ); do for fault in $(SWITCH_FAULTS); do \
	  folder=$(SWITCH_BUILD)/bad/$$fault/clk_a_$$mhz; \
	  log=$$folder/measure.log; \
	  case $$fault in \
	    glitch) expected='^MISS slow 50/50: (mux_out A_to_B: (high|low) phase of .* shorter than|clk_core A_to_B: a phase .* below its pin)' ;; \
	    no_reset) expected='^MISS slow( 50/50)?: .*clk_a stopped high: enables 1 0 and mux output 1 with rst_n low' ;; \
	  esac; \
	  if $(SWITCH_PYTHON) $(SWITCH_CHECKS)/measure.py --clk-a-mhz $$mhz --clk-b-mhz $(SWITCH_CLK_B_MHZ) \
	      --run slow=$$folder --pins $(SWITCH_BUILD)/bad/probe_pins.txt > $$log 2>&1; then \
	    cat $$log; echo "switch: the $$fault copy at $$mhz MHz was not caught"; exit 1; \
	  elif [ $$fault = glitch ] && ! { grep -Eq '^MISS slow 50/50: mux_out A_to_B: (high|low) phase' $$log && \
	      grep -Eq '^MISS slow 50/50: clk_core A_to_B: a phase' $$log; }; then \
	    cat $$log; echo "switch: the glitch copy at $$mhz MHz failed, but not on a short phase at both points"; exit 1; \
	  elif ! grep -Eq "$$expected" $$log; then \
	    cat $$log; echo "switch: the $$fault copy at $$mhz MHz failed, but not on its own fault"; exit 1; \
	  else \
	    grep -m 4 -E "$$expected" $$log | cut -c 1-240; \
	    echo "switch: the $$fault copy at $$mhz MHz failed on its own fault, as it must"; \
	  fi; \
	done; done
