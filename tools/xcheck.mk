XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(XCHECK_ROOT)/checks/variant.mk
XCHECK_BUILD ?= $(XCHECK_ROOT)/build/xcheck$(OWN_SUFFIX)
XCHECK_SEED ?= 1
XCHECK_THREADS ?= 4
XCHECK_SIM ?= $(or $(SIM_EXE),poppy)
XCHECK_PYTHON ?= $(or $(PYTHON),python3)
XCHECK_BENCH = $(XCHECK_ROOT)/tests/xcheck/sentosa_ec_xcheck.f
XCHECK_PROBE = $(XCHECK_ROOT)/tests/xcheck/sentosa_ec_xcheck_clock_probe.sv
XCHECK_BAD_PATCH = $(XCHECK_ROOT)/tests/cases/xcheck_irq_status_no_reset.patch

# The simulator starts every register and memory at X. The SRAM models need
# FUNCTIONAL, because their timed view leaves the core's inputs undriven
# without specify blocks.
XCHECK_OPTIONS = --top sentosa_ec_xcheck_tb --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) \
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps +lanes=$(OWN_LANES)

# The product's design file, from the root
XCHECK_DESIGN ?= $(if $(filter sentosa_ec,$(OWN_PRODUCT)),design.json,designs/$(OWN_PRODUCT).json)

# Netlists of the flow: the top from synthesis, with the lane's own netlist
XCHECK_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
XCHECK_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v

# $(call xcheck_rtl_list,root,list) writes the RTL files that root's copy of the product's design
# file names, one a line
define xcheck_rtl_list
$(XCHECK_PYTHON) -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], sys.argv[2])))["files"]; \
  print("\n".join(os.path.join(sys.argv[1], name) for name in files))' $(1) $(XCHECK_DESIGN) > $(2)
endef

# $(call xcheck_netlists,netlists) fails on a missing netlist and notes one older than the RTL
define xcheck_netlists
@for netlist in $(1); do \
  if [ ! -f "$$netlist" ]; then \
    echo "xcheck: $$netlist is missing, run synthesis first"; exit 1; \
  fi; \
  if [ -n "$$(find $(XCHECK_ROOT)/rtl -name '*.sv' -newer $$netlist | head -1)" ]; then \
    echo "note: $$netlist is older than the RTL"; \
  fi; \
done
endef

# $(call xcheck_sim,folder,sources) runs the testbench and keeps its log in folder
define xcheck_sim
cd $(1) && $(XCHECK_SIM) sim $(XCHECK_OPTIONS) -F $(XCHECK_BENCH) $(2) > sim.log 2>&1; \
  echo $$? > sim.status
endef

# $(call xcheck_pass,folder) passes only on exit 0 with the bench's own pass line
define xcheck_pass
grep -E '^checked ' $(1)/sim.log || true
if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^XCHECK PASS' $(1)/sim.log; then \
  echo "xcheck: $(notdir $(1)) passed"; \
else \
  grep -E 'ERROR|FATAL|error' $(1)/sim.log | head -20; \
  echo "xcheck: $(notdir $(1)) failed, see $(1)/sim.log"; exit 1; \
fi
endef

.PHONY: xcheck xcheck-rtl xcheck-bad xcheck-netlist xcheck-final-bad

xcheck: xcheck-bad xcheck-rtl

# RTL
xcheck-rtl:
	mkdir -p $(XCHECK_BUILD)/rtl
	$(call xcheck_rtl_list,$(XCHECK_ROOT),$(XCHECK_BUILD)/rtl/rtl.f)
	$(call xcheck_sim,$(XCHECK_BUILD)/rtl,-f rtl.f $(XCHECK_PROBE))
	$(call xcheck_pass,$(XCHECK_BUILD)/rtl)

# BAD INPUT
# A copy of the RTL with the IRQ_STATUS reset removed must fail on irq,
# which is enabled but has an unknown status behind it.
xcheck-bad:
	rm -rf $(XCHECK_BUILD)/bad
	mkdir -p $(XCHECK_BUILD)/bad
	cp -r $(XCHECK_ROOT)/rtl $(XCHECK_ROOT)/design.json $(XCHECK_ROOT)/designs $(XCHECK_BUILD)/bad/
	cd $(XCHECK_BUILD)/bad && GIT_CEILING_DIRECTORIES="$$(dirname "$$PWD")" git apply -p1 $(XCHECK_BAD_PATCH)
	$(call xcheck_rtl_list,$(XCHECK_BUILD)/bad,$(XCHECK_BUILD)/bad/rtl.f)
	$(call xcheck_sim,$(XCHECK_BUILD)/bad,-f rtl.f $(XCHECK_PROBE))
	@if [ "$$(cat $(XCHECK_BUILD)/bad/sim.status)" != 0 ] && grep -q 'irq is unknown' $(XCHECK_BUILD)/bad/sim.log; then \
	  grep -m 1 'irq is unknown' $(XCHECK_BUILD)/bad/sim.log; \
	  echo "xcheck: the copy without the IRQ_STATUS reset failed, as it must"; \
	else \
	  echo "xcheck: the copy without the IRQ_STATUS reset was not caught, see $(XCHECK_BUILD)/bad/sim.log"; exit 1; \
	fi

# NETLIST
# The netlists are read where the flow left them and never rebuilt from here,
# so a missing one fails and a stale one is reported.
xcheck-netlist:
	$(call xcheck_netlists,$(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST))
	mkdir -p $(XCHECK_BUILD)/netlist
	$(call xcheck_sim,$(XCHECK_BUILD)/netlist,$(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST))
	$(call xcheck_pass,$(XCHECK_BUILD)/netlist)

# ROUTED NETLISTS, BAD INPUT
# A copy of the routed top whose identification error toggle takes RESET_B from a constant high
# must fail on irq. The toggle then keeps the unknown value that it starts with, and the bench
# enables that interrupt and raises the event.
XCHECK_FINAL_TOP ?= $(OWN_TOP_RESULTS)/6_final.v
XCHECK_FINAL_LANE ?= $(LANE_RESULTS)/6_final.v
XCHECK_BROKEN_REGISTER ?= u_event_ident_error/toggle

xcheck-final-bad:
	$(call xcheck_netlists,$(XCHECK_FINAL_TOP) $(XCHECK_FINAL_LANE))
	rm -rf $(XCHECK_BUILD)/final_bad
	mkdir -p $(XCHECK_BUILD)/final_bad
	$(XCHECK_PYTHON) $(XCHECK_ROOT)/checks/xcheck/drop_reset.py $(XCHECK_FINAL_TOP) \
	  --register $(XCHECK_BROKEN_REGISTER) --output $(XCHECK_BUILD)/final_bad/6_final_broken.v
	$(call xcheck_sim,$(XCHECK_BUILD)/final_bad,$(XCHECK_BUILD)/final_bad/6_final_broken.v $(XCHECK_FINAL_LANE))
	@if [ "$$(cat $(XCHECK_BUILD)/final_bad/sim.status)" != 0 ] && grep -q 'irq is unknown' $(XCHECK_BUILD)/final_bad/sim.log; then \
	  grep -m 1 'irq is unknown' $(XCHECK_BUILD)/final_bad/sim.log; \
	  echo "xcheck: the routed copy without the reset of $(XCHECK_BROKEN_REGISTER) failed, as it must"; \
	else \
	  echo "xcheck: the routed copy without the reset of $(XCHECK_BROKEN_REGISTER) was not caught, see $(XCHECK_BUILD)/final_bad/sim.log"; exit 1; \
	fi
