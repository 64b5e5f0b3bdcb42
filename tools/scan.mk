SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_ROOT)/checks/variant.mk
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan$(OWN_SUFFIX)
SCAN_BENCH = $(SCAN_ROOT)/checks/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_SIM ?= $(or $(SIM_EXE),poppy)
SCAN_PNR ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
SCAN_PYTHON ?= $(or $(PYTHON),python3)
SCAN_LANES ?= $(OWN_LANES)
SCAN_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SCAN_PLATFORM_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

# ROUTED INPUTS
# Read where the flow and sign-off left them, never rebuilt from here.
SCAN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
SCAN_LANE_PARASITICS ?= $(SCAN_ROOT)/build/signoff/ec_lane/parasitics
SCAN_LANE_PATTERN = $(OWN_LANE_PATTERN)
SCAN_TOP_SDC = $(SCAN_ROOT)/constraints/sentosa_ec_shift.sdc
SCAN_LANE_SDC = $(SCAN_ROOT)/constraints/ec_lane_shift.sdc
SCAN_BROKEN_CHAIN ?= 2
scan_comma := ,

# SPARE CELLS
# Spare flops stay off the chains with SCE on their cluster's low tie, also once a change puts
# them to use. Every other flop, the clock mux's own excepted, must be on a chain.
SCAN_SPARES = ^spare_r[0-9]+_c[0-9]+_

# CORNERS
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
SCAN_MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SCAN_LIBS_slow = $(SCAN_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SCAN_MACROS),$(SCAN_PDK)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SCAN_LIBS_fast = $(SCAN_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SCAN_MACROS),$(SCAN_PDK)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SCAN_SPEF_slow = slow_1p08V_125C.spef
SCAN_SPEF_fast = fast_1p32V_m40C.spef

# SIMULATION
# Every cell takes its routed delays and timing checks from the SDF, and a violated check sets
# the flop's notifier, so the flop goes unknown and its chain fails. The SRAMs run their timed
# view. The cells' 10 ps precision would round the delays, so every module runs at 1 ps.
SCAN_OPTIONS = --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --timescale-override 1ns/1ps \
  -tchk_xgen -tchk_report tchk.rpt

# Arcs that timing leaves out (reset to Q) get real values too.
SCAN_SDF_OPTIONS = -compute_unused_arcs

# $(call scan_inputs,files) fails on the first input that is missing
define scan_inputs
@for input in $(1); do \
  if [ ! -f "$$input" ]; then echo "scan: $$input is missing, route and sign off the design first"; exit 1; fi; \
done
endef

# $(call scan_fresh,spef,netlist) fails on parasitics older than their netlist, which come from
# an earlier layout and would time the wrong wires.
define scan_fresh
@if [ "$(1)" -ot "$(2)" ]; then \
  echo "scan: $(1) is older than $(2), extract the routed layout again"; exit 1; \
fi
endef

# $(call scan_trace,folder,module,netlists,options) reads the chains, their lengths and the lanes'
# positions from the netlists
define scan_trace
mkdir -p $(1)
$(SCAN_PYTHON) $(SCAN_BENCH)/scan_chains.py $(abspath $(3)) --top $(2) $(4) --spare '$(SCAN_SPARES)' \
  --json $(1)/chains.json --plusargs $(1)/chains.args > $(1)/trace.log 2>&1; \
  echo $$? > $(1)/trace.status; head -40 $(1)/trace.log
endef

# $(call scan_sdf,folder,module,netlists,corner,spef,lane spef,sdc) writes the layout's delays at
# one corner and the shift mode's scan_clk period. With a lane spef, the top's lanes are found by
# SCAN_LANE_PATTERN.
define scan_sdf
$(call scan_inputs,$(3) $(5) $(6) $(7) $(SCAN_LIBS_$(4)))
$(call scan_fresh,$(5),$(lastword $(3)))
$(if $(6),$(call scan_fresh,$(6),$(firstword $(3))))
mkdir -p $(1)
rm -f $(1)/layout.sdf $(1)/period.args
SCAN_LIBS='$(SCAN_LIBS_$(4))' SCAN_NETLISTS='$(abspath $(3))' SCAN_DESIGN=$(2) SCAN_SPEF=$(5) \
SCAN_LANE_SPEF='$(6)' SCAN_LANE_PATTERN='$(SCAN_LANE_PATTERN)' SCAN_LANES=$(SCAN_LANES) SCAN_SDC=$(7) SCAN_SDF=$(1)/layout.sdf \
SCAN_PERIOD=$(1)/period.args SCAN_SDF_OPTIONS='$(SCAN_SDF_OPTIONS)' \
  $(SCAN_PNR) -exit -no_splash -threads $(SCAN_THREADS) $(SCAN_BENCH)/write_sdf.tcl > $(1)/sdf.log 2>&1 \
  || { tail -20 $(1)/sdf.log; exit 1; }
test -s $(1)/layout.sdf
test -s $(1)/period.args
@grep -E '^(Found .* unannotated|scan_clk period|lanes: )' $(1)/sdf.log | sed 's/^/scan: $(notdir $(1)): /'
endef

# $(call scan_sdf_top,folder,corner,top netlist) and $(call scan_sdf_lane,folder,corner,lane netlist)
scan_sdf_top = $(call scan_sdf,$(1),sentosa_ec,$(SCAN_LANE_NETLIST) $(3),$(2),$(SCAN_TOP_PARASITICS)/$(SCAN_SPEF_$(2)),$(SCAN_LANE_PARASITICS)/$(SCAN_SPEF_$(2)),$(SCAN_TOP_SDC))
scan_sdf_lane = $(call scan_sdf,$(1),ec_lane,$(3),$(2),$(SCAN_LANE_PARASITICS)/$(SCAN_SPEF_$(2)),,$(SCAN_LANE_SDC))

# $(call scan_sim,folder,testbench,netlists,sdf,plusargs) shifts the patterns and keeps the log,
# exit code and timing-check report in folder
define scan_sim
rm -f $(1)/sim.log $(1)/sim.status $(1)/tchk.rpt
cd $(1) && $(SCAN_SIM) sim $(SCAN_OPTIONS) --top $(2) -F $(SCAN_BENCH)/scan_models.f \
  $(SCAN_BENCH)/$(2).sv $(abspath $(3)) -f chains.args -f period.args -sdf max:$(2).dut=$(4) $(5) \
  > sim.log 2>&1; echo $$? > sim.status
@grep -m 1 '^\[sdf\]' $(1)/sim.log | cut -d';' -f1-4 | sed 's/^/scan: $(notdir $(1)): /' || true
endef

# $(call scan_timed,folder) holds when every cell took its delays and the timing checks ran with
# notifiers
scan_timed = grep -m 1 '^\[sdf\]' $(1)/sim.log | grep -Eq 'cells ([0-9]+)/\1 matched .*parse errors 0' \
  && grep -Eq '^\[tchk\] timing checks \(notifier x-injection ON' $(1)/sim.log && [ -f $(1)/tchk.rpt ]

# $(call scan_pass,folder) passes only on a clean trace, every cell timed, exit 0, the bench's own
# pass line and no timing-check violation
define scan_pass
@grep -E '^(chain |rst_n|scan_clk period|\[tchk\])|ERROR|chain [0-9]+:' $(1)/sim.log | head -20 || true
@if [ "$$(cat $(1)/trace.status)" = 0 ] && [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^SCAN PASS' $(1)/sim.log \
  && $(call scan_timed,$(1)) && grep -Eq '^\[tchk\] .*: 0 violation' $(1)/sim.log \
  && [ "$$(wc -l < $(1)/tchk.rpt)" = 1 ]; then \
  echo "scan: $(notdir $(1)) passed"; \
else \
  echo "scan: $(notdir $(1)) failed, see $(1)/trace.log, sim.log and tchk.rpt"; exit 1; \
fi
endef

.PHONY: scan-check scan-check-bad scan-lane scan-top scan-lane-slow scan-lane-fast scan-top-slow \
  scan-top-fast scan-top-resets scan-bad-top scan-bad-lane scan-bad-resets scan-bad-hold scan-bad-clock \
  scan-bad-lanes scan-sdf-lanes

scan-check: scan-lane scan-top scan-top-resets

scan-lane: scan-lane-slow scan-lane-fast

scan-top: scan-top-slow scan-top-fast

# LANE ALONE
scan-lane-slow scan-lane-fast: scan-lane-%:
	$(call scan_inputs,$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/lane_$*
	$(call scan_trace,$(SCAN_BUILD)/lane_$*,ec_lane,$(SCAN_LANE_NETLIST))
	$(call scan_sdf_lane,$(SCAN_BUILD)/lane_$*,$*,$(SCAN_LANE_NETLIST))
	$(call scan_sim,$(SCAN_BUILD)/lane_$*,scan_shift_lane_tb,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/lane_$*/layout.sdf)
	$(call scan_pass,$(SCAN_BUILD)/lane_$*)

# TOP WITH LANES
# The lane is a black box in the top netlist, so the lane's netlist supplies every instance.
scan-top-slow scan-top-fast: scan-top-%:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/top_$*
	$(call scan_trace,$(SCAN_BUILD)/top_$*,sentosa_ec,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sdf_top,$(SCAN_BUILD)/top_$*,$*,$(SCAN_TOP_NETLIST))
	$(call scan_sim,$(SCAN_BUILD)/top_$*,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_BUILD)/top_$*/layout.sdf)
	$(call scan_pass,$(SCAN_BUILD)/top_$*)

# rst_n and presetn stay low through the whole shift, at the slow corner.
scan-top-resets:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/top_resets
	$(call scan_trace,$(SCAN_BUILD)/top_resets,sentosa_ec,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sdf_top,$(SCAN_BUILD)/top_resets,slow,$(SCAN_TOP_NETLIST))
	$(call scan_sim,$(SCAN_BUILD)/top_resets,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_BUILD)/top_resets/layout.sdf,+resets_held)
	$(call scan_pass,$(SCAN_BUILD)/top_resets)

# BAD INPUT
# $(call scan_caught,folder,trace fault,simulation error,chains passed) passes only when the trace
# and the simulation both fail with the expected message, on one chain alone.
define scan_caught
@grep -hE '^broken|^FAULT' $(1)/break.log $(1)/trace.log | head -3 || true
@grep -E '^chain |chain [0-9]+:|^SCAN' $(1)/sim.log || true
@if [ "$$(cat $(1)/trace.status)" != 0 ] && grep -qE '$(2)' $(1)/trace.log \
  && [ "$$(cat $(1)/sim.status)" != 0 ] && grep -qE '$(3)' $(1)/sim.log && $(call scan_timed,$(1)) \
  && [ "$$(grep -cE 'chain [0-9]+: (the pattern|[0-9]+ wrong|length [0-9]+ in)' $(1)/sim.log)" = 1 ] \
  && [ "$$(grep -cE '^chain [0-9]+: length [0-9]+, netlist' $(1)/sim.log)" = $(4) ]; then \
  echo "scan: the broken copy in $(notdir $(1)) failed on that chain alone, as it must"; \
else \
  echo "scan: the broken copy in $(notdir $(1)) was not caught as it must be, see $(1)"; exit 1; \
fi
endef

# In the top, one flop halfway along chain SCAN_BROKEN_CHAIN reads its own output, so the chain
# carries unknowns. In the lane, one flop halfway along reads a tie-low cell, so the chain carries
# known zeros. Each copy must fail on that chain alone. The timing faults and the reset copy
# follow at the end.
scan-check-bad: scan-bad-top scan-bad-lane scan-bad-resets scan-bad-hold scan-bad-clock scan-bad-lanes

scan-bad-top:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_top
	mkdir -p $(SCAN_BUILD)/bad_top
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_chain.py $(SCAN_TOP_NETLIST) --top sentosa_ec --block ec_lane \
	  --chain $(SCAN_BROKEN_CHAIN) --mode own-output --output $(SCAN_BUILD)/bad_top/6_final_broken.v \
	  --record $(SCAN_BUILD)/bad_top/broken.json > $(SCAN_BUILD)/bad_top/break.log
	touch -r $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/bad_top/6_final_broken.v
	$(call scan_trace,$(SCAN_BUILD)/bad_top,sentosa_ec,$(SCAN_BUILD)/bad_top/6_final_broken.v $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sdf_top,$(SCAN_BUILD)/bad_top,slow,$(SCAN_BUILD)/bad_top/6_final_broken.v)
	$(call scan_sim,$(SCAN_BUILD)/bad_top,scan_shift_top_tb,$(SCAN_BUILD)/bad_top/6_final_broken.v $(SCAN_LANE_NETLIST),$(SCAN_BUILD)/bad_top/layout.sdf)
	$(call scan_caught,$(SCAN_BUILD)/bad_top,^FAULT sentosa_ec chain $(SCAN_BROKEN_CHAIN): loops back,chain $(SCAN_BROKEN_CHAIN): the pattern never returns,7)

scan-bad-lane:
	$(call scan_inputs,$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_lane
	mkdir -p $(SCAN_BUILD)/bad_lane
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_chain.py $(SCAN_LANE_NETLIST) --top ec_lane --chain 0 --mode tie-low \
	  --output $(SCAN_BUILD)/bad_lane/6_final_broken.v --record $(SCAN_BUILD)/bad_lane/broken.json \
	  > $(SCAN_BUILD)/bad_lane/break.log
	touch -r $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/bad_lane/6_final_broken.v
	$(call scan_trace,$(SCAN_BUILD)/bad_lane,ec_lane,$(SCAN_BUILD)/bad_lane/6_final_broken.v)
	$(call scan_sdf_lane,$(SCAN_BUILD)/bad_lane,slow,$(SCAN_BUILD)/bad_lane/6_final_broken.v)
	$(call scan_sim,$(SCAN_BUILD)/bad_lane,scan_shift_lane_tb,$(SCAN_BUILD)/bad_lane/6_final_broken.v,$(SCAN_BUILD)/bad_lane/layout.sdf)
	$(call scan_caught,$(SCAN_BUILD)/bad_lane,^FAULT ec_lane chain 0: driven by sg13g2_tielo,chain 0: the pattern never returns in [0-9]+ cycles$(scan_comma) output [0-9]+ zeros$(scan_comma) 0 ones,0)

# u_reset_core without its scan_mode override, shifted with the resets held low. The chains keep
# their structure, so the trace must pass, and exactly the chains that hold a flop or lane behind
# that synchronizer must carry zeros.
scan-bad-resets:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_resets
	mkdir -p $(SCAN_BUILD)/bad_resets
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_reset.py $(SCAN_TOP_NETLIST) --top sentosa_ec --block ec_lane \
	  --synchronizer u_reset_core --output $(SCAN_BUILD)/bad_resets/6_final_broken.v \
	  --record $(SCAN_BUILD)/bad_resets/broken.json > $(SCAN_BUILD)/bad_resets/break.log
	touch -r $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/bad_resets/6_final_broken.v
	$(call scan_trace,$(SCAN_BUILD)/bad_resets,sentosa_ec,$(SCAN_BUILD)/bad_resets/6_final_broken.v $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sdf_top,$(SCAN_BUILD)/bad_resets,slow,$(SCAN_BUILD)/bad_resets/6_final_broken.v)
	$(call scan_sim,$(SCAN_BUILD)/bad_resets,scan_shift_top_tb,$(SCAN_BUILD)/bad_resets/6_final_broken.v $(SCAN_LANE_NETLIST),$(SCAN_BUILD)/bad_resets/layout.sdf,+resets_held)
	@cat $(SCAN_BUILD)/bad_resets/break.log
	@grep -E '^(rst_n|chain |SCAN)|chain [0-9]+:' $(SCAN_BUILD)/bad_resets/sim.log || true
	@expected="$$($(SCAN_PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["chains"])' $(SCAN_BUILD)/bad_resets/broken.json)"; \
	failed="$$(grep -oE 'chain [0-9]+: the pattern never returns in [0-9]+ cycles, output [0-9]+ zeros, 0 ones' $(SCAN_BUILD)/bad_resets/sim.log | cut -d' ' -f2 | tr -d : | xargs)"; \
	if [ "$$(cat $(SCAN_BUILD)/bad_resets/trace.status)" = 0 ] && [ "$$(cat $(SCAN_BUILD)/bad_resets/sim.status)" != 0 ] \
	  && $(call scan_timed,$(SCAN_BUILD)/bad_resets) && [ -n "$$expected" ] && [ "$$failed" = "$$expected" ] \
	  && [ "$$(grep -cE 'chain [0-9]+: (the pattern|[0-9]+ wrong|length [0-9]+ in)' $(SCAN_BUILD)/bad_resets/sim.log)" = "$$(echo $$expected | wc -w)" ]; then \
	  echo "scan: the reset copy stopped chains $$failed at zero, as it must"; \
	else \
	  echo "scan: the reset copy was not caught as it must be (chains stopped: $${failed:-none}, expected: $$expected), see $(SCAN_BUILD)/bad_resets"; exit 1; \
	fi

# The SDF copies keep the routed netlist and break one link of chain SCAN_BROKEN_CHAIN at the
# fast corner. A hold limit of 2 ns on one flop's SCD must be reported at that flop alone and
# turn its chain unknown. A clock wire of 5 ns into one lane flop lets its new scan input race
# through, so the lane's chain must come out one flop short.
scan-bad-hold:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_hold
	$(call scan_trace,$(SCAN_BUILD)/bad_hold,sentosa_ec,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sdf_top,$(SCAN_BUILD)/bad_hold,fast,$(SCAN_TOP_NETLIST))
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_timing.py $(SCAN_BUILD)/bad_hold/layout.sdf $(SCAN_TOP_NETLIST) --top sentosa_ec \
	  --block ec_lane --chain $(SCAN_BROKEN_CHAIN) --mode hold-limit --delay 2.0 \
	  --output $(SCAN_BUILD)/bad_hold/layout_broken.sdf --record $(SCAN_BUILD)/bad_hold/broken.json \
	  > $(SCAN_BUILD)/bad_hold/break.log
	$(call scan_sim,$(SCAN_BUILD)/bad_hold,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_BUILD)/bad_hold/layout_broken.sdf)
	@cat $(SCAN_BUILD)/bad_hold/break.log
	@grep -E '^(chain |SCAN|\[tchk\])|chain [0-9]+:' $(SCAN_BUILD)/bad_hold/sim.log || true
	@sed -n 2,3p $(SCAN_BUILD)/bad_hold/tchk.rpt
	@flop="$$($(SCAN_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["flop"])' $(SCAN_BUILD)/bad_hold/broken.json)"; \
	rows=$$(tail -n +2 $(SCAN_BUILD)/bad_hold/tchk.rpt | wc -l); \
	others=$$(tail -n +2 $(SCAN_BUILD)/bad_hold/tchk.rpt | awk -F'\t' -v flop="scan_shift_top_tb.dut.$$flop" '$$2 != flop || $$4 != "$$hold"' | wc -l); \
	if [ "$$(cat $(SCAN_BUILD)/bad_hold/sim.status)" != 0 ] && $(call scan_timed,$(SCAN_BUILD)/bad_hold) \
	  && [ "$$rows" -gt 0 ] && [ "$$others" = 0 ] \
	  && grep -qE 'chain $(SCAN_BROKEN_CHAIN): ([0-9]+ wrong|the pattern never returns)' $(SCAN_BUILD)/bad_hold/sim.log \
	  && [ "$$(grep -cE 'chain [0-9]+: (the pattern|[0-9]+ wrong|length [0-9]+ in)' $(SCAN_BUILD)/bad_hold/sim.log)" = 1 ] \
	  && [ "$$(grep -cE '^chain [0-9]+: length [0-9]+, netlist' $(SCAN_BUILD)/bad_hold/sim.log)" = 7 ]; then \
	  echo "scan: the hold copy failed on $$rows hold violations at $$flop and on chain $(SCAN_BROKEN_CHAIN) alone, as it must"; \
	else \
	  echo "scan: the hold copy was not caught as it must be ($$rows violations, $$others elsewhere), see $(SCAN_BUILD)/bad_hold"; exit 1; \
	fi

scan-bad-clock:
	$(call scan_inputs,$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_clock
	$(call scan_trace,$(SCAN_BUILD)/bad_clock,ec_lane,$(SCAN_LANE_NETLIST))
	$(call scan_sdf_lane,$(SCAN_BUILD)/bad_clock,fast,$(SCAN_LANE_NETLIST))
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_timing.py $(SCAN_BUILD)/bad_clock/layout.sdf $(SCAN_LANE_NETLIST) --top ec_lane \
	  --chain 0 --mode late-clock --delay 5.0 --output $(SCAN_BUILD)/bad_clock/layout_broken.sdf \
	  --record $(SCAN_BUILD)/bad_clock/broken.json > $(SCAN_BUILD)/bad_clock/break.log
	$(call scan_sim,$(SCAN_BUILD)/bad_clock,scan_shift_lane_tb,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/bad_clock/layout_broken.sdf)
	@cat $(SCAN_BUILD)/bad_clock/break.log
	@grep -E '^(chain |SCAN|\[tchk\])|chain [0-9]+:' $(SCAN_BUILD)/bad_clock/sim.log || true
	@length=$$(grep -oE '^netlist ec_lane chain 0: [0-9]+' $(SCAN_BUILD)/bad_clock/trace.log | grep -oE '[0-9]+$$'); \
	if [ "$$(cat $(SCAN_BUILD)/bad_clock/trace.status)" = 0 ] && [ "$$(cat $(SCAN_BUILD)/bad_clock/sim.status)" != 0 ] \
	  && $(call scan_timed,$(SCAN_BUILD)/bad_clock) && [ -n "$$length" ] \
	  && grep -q "chain 0: length $$((length - 1)) in simulation, $$length in the netlist" $(SCAN_BUILD)/bad_clock/sim.log; then \
	  echo "scan: the late clock copy came out one flop short, as it must"; \
	else \
	  echo "scan: the late clock copy was not caught as it must be, see $(SCAN_BUILD)/bad_clock"; exit 1; \
	fi

# The top's delays asked for with one lane fewer than the product has must stop on the lane
# count, since a lane left out would be simulated without its wires.
scan-bad-lanes:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_lanes
	mkdir -p $(SCAN_BUILD)/bad_lanes
	@fewer=$$(( $(SCAN_LANES) - 1 )); \
	if $(MAKE) --no-print-directory scan-sdf-lanes SCAN_LANES=$$fewer > $(SCAN_BUILD)/bad_lanes/make.log 2>&1; then \
	  echo "scan: the top's delays were written for $$fewer lanes, see $(SCAN_BUILD)/bad_lanes"; exit 1; \
	elif grep -E "lanes: $(SCAN_LANES) lane instances .*, the product has $$fewer\$$" $(SCAN_BUILD)/bad_lanes/sdf.log; then \
	  echo "scan: the top's delays for $$fewer lanes stopped on the lane count, as they must"; \
	else \
	  tail -5 $(SCAN_BUILD)/bad_lanes/make.log; echo "scan: the copy with a lane too few failed for another reason"; exit 1; \
	fi

scan-sdf-lanes:
	$(call scan_sdf_top,$(SCAN_BUILD)/bad_lanes,slow,$(SCAN_TOP_NETLIST))
