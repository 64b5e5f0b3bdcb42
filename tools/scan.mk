SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_BENCH = $(SCAN_ROOT)/checks/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_SIM ?= $(or $(SIM_EXE),poppy)
SCAN_PYTHON ?= $(or $(PYTHON),python3)

# Routed netlists, read where the flow left them and never rebuilt from here
SCAN_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_BROKEN_CHAIN ?= 2
scan_comma := ,

# Poppy runs these models race-free at zero delay: a flop behind 40 clock buffers still took the
# old value of its neighbour, where Icarus lost the bit. The bench does not rely on that event
# order. Specify blocks stay on so that flop_delay.sdf puts 1 ns on every clock-to-Q path, and
# timing checks are off because shift timing is signed off statically. The simulator reports the
# file's entries for flop types that a netlist lacks as not applied. The SRAM models need
# FUNCTIONAL for a core without timing.
SCAN_OPTIONS = --seed $(SCAN_SEED) --threads $(SCAN_THREADS) -notimingchecks +define+FUNCTIONAL \
  --timescale 1ns/1ps

# $(call scan_inputs,netlists) fails on a netlist that is missing
define scan_inputs
@for netlist in $(1); do \
  if [ ! -f "$$netlist" ]; then \
    echo "scan: $$netlist is missing, route the design first"; exit 1; \
  fi; \
done
endef

# $(call scan_trace,folder,module,netlists,options) reads the chains and their lengths from the netlists
define scan_trace
mkdir -p $(1)
$(SCAN_PYTHON) $(SCAN_BENCH)/scan_chains.py $(abspath $(3)) --top $(2) $(4) \
  --json $(1)/chains.json --plusargs $(1)/chains.args > $(1)/trace.log 2>&1; \
  echo $$? > $(1)/trace.status; head -40 $(1)/trace.log
endef

# $(call scan_sim,folder,testbench,netlists) shifts the patterns and keeps the log in folder
define scan_sim
cd $(1) && $(SCAN_SIM) sim $(SCAN_OPTIONS) --top $(2) -F $(SCAN_BENCH)/scan_models.f \
  $(SCAN_BENCH)/$(2).sv $(abspath $(3)) -f chains.args +flop_delays=$(SCAN_BENCH)/flop_delay.sdf > sim.log 2>&1; \
  echo $$? > sim.status
endef

# $(call scan_pass,folder) passes only on a clean trace, exit 0 and the bench's own pass line
define scan_pass
@grep -E '^chain |ERROR|chain [0-9]+:' $(1)/sim.log | head -20 || true
@if [ "$$(cat $(1)/trace.status)" = 0 ] && [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^SCAN PASS' $(1)/sim.log; then \
  echo "scan: $(notdir $(1)) passed"; \
else \
  echo "scan: $(notdir $(1)) failed, see $(1)/trace.log and $(1)/sim.log"; exit 1; \
fi
endef

.PHONY: scan-check scan-check-bad scan-lane scan-top scan-bad-top scan-bad-lane

scan-check: scan-lane scan-top

# LANE ALONE
scan-lane:
	$(call scan_inputs,$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/lane
	$(call scan_trace,$(SCAN_BUILD)/lane,ec_lane,$(SCAN_LANE_NETLIST))
	$(call scan_sim,$(SCAN_BUILD)/lane,scan_shift_lane_tb,$(SCAN_LANE_NETLIST))
	$(call scan_pass,$(SCAN_BUILD)/lane)

# TOP WITH LANES
# The lane is a black box in the top netlist, so the lane's netlist supplies every instance.
scan-top:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/top
	$(call scan_trace,$(SCAN_BUILD)/top,sentosa_ec,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sim,$(SCAN_BUILD)/top,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	$(call scan_pass,$(SCAN_BUILD)/top)

# BAD INPUT
# $(call scan_caught,folder,trace fault,simulation error,chains passed) passes only when the trace
# and the simulation both fail with the expected message, on one chain alone.
define scan_caught
@grep -hE '^broken|^FAULT' $(1)/break.log $(1)/trace.log | head -3 || true
@grep -E '^chain |chain [0-9]+:|^SCAN' $(1)/sim.log || true
@if [ "$$(cat $(1)/trace.status)" != 0 ] && grep -qE '$(2)' $(1)/trace.log \
  && [ "$$(cat $(1)/sim.status)" != 0 ] && grep -qE '$(3)' $(1)/sim.log \
  && [ "$$(grep -cE 'chain [0-9]+: (the pattern|[0-9]+ wrong|length [0-9]+ in)' $(1)/sim.log)" = 1 ] \
  && [ "$$(grep -cE '^chain [0-9]+: length [0-9]+, netlist' $(1)/sim.log)" = $(4) ]; then \
  echo "scan: the broken copy in $(notdir $(1)) failed on that chain alone, as it must"; \
else \
  echo "scan: the broken copy in $(notdir $(1)) was not caught as it must be, see $(1)"; exit 1; \
fi
endef

# In the top, one flop halfway along chain SCAN_BROKEN_CHAIN reads its own output, so the chain
# carries unknowns. In the lane, one flop halfway along reads a tie-low cell, so the chain carries
# known zeros. Each copy must fail on that chain alone.
scan-check-bad: scan-bad-top scan-bad-lane

scan-bad-top:
	$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_top
	mkdir -p $(SCAN_BUILD)/bad_top
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_chain.py $(SCAN_TOP_NETLIST) --top sentosa_ec --block ec_lane \
	  --chain $(SCAN_BROKEN_CHAIN) --mode own-output --output $(SCAN_BUILD)/bad_top/6_final_broken.v \
	  --record $(SCAN_BUILD)/bad_top/broken.json > $(SCAN_BUILD)/bad_top/break.log
	$(call scan_trace,$(SCAN_BUILD)/bad_top,sentosa_ec,$(SCAN_BUILD)/bad_top/6_final_broken.v $(SCAN_LANE_NETLIST),--block ec_lane --unscanned '^u_clk_mux/')
	$(call scan_sim,$(SCAN_BUILD)/bad_top,scan_shift_top_tb,$(SCAN_BUILD)/bad_top/6_final_broken.v $(SCAN_LANE_NETLIST))
	$(call scan_caught,$(SCAN_BUILD)/bad_top,^FAULT sentosa_ec chain $(SCAN_BROKEN_CHAIN): loops back,chain $(SCAN_BROKEN_CHAIN): the pattern never returns,7)

scan-bad-lane:
	$(call scan_inputs,$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_BUILD)/bad_lane
	mkdir -p $(SCAN_BUILD)/bad_lane
	$(SCAN_PYTHON) $(SCAN_BENCH)/break_chain.py $(SCAN_LANE_NETLIST) --top ec_lane --chain 0 --mode tie-low \
	  --output $(SCAN_BUILD)/bad_lane/6_final_broken.v --record $(SCAN_BUILD)/bad_lane/broken.json \
	  > $(SCAN_BUILD)/bad_lane/break.log
	$(call scan_trace,$(SCAN_BUILD)/bad_lane,ec_lane,$(SCAN_BUILD)/bad_lane/6_final_broken.v)
	$(call scan_sim,$(SCAN_BUILD)/bad_lane,scan_shift_lane_tb,$(SCAN_BUILD)/bad_lane/6_final_broken.v)
	$(call scan_caught,$(SCAN_BUILD)/bad_lane,^FAULT ec_lane chain 0: driven by sg13g2_tielo,chain 0: the pattern never returns in [0-9]+ cycles$(scan_comma) output [0-9]+ zeros$(scan_comma) 0 ones,0)
