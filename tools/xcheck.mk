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
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# Netlists of the flow: the top from synthesis, with the lane's own netlist
XCHECK_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
XCHECK_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
XCHECK_NETLIST_PROBES ?=

# Revision 2's RTL is the patched copy of the sources, with the design's own file list.
XCHECK_RTL_ROOT = $(if $(filter rev2,$(OWN_VARIANT)),$(XCHECK_ROOT)/build/rev2/src,$(XCHECK_ROOT))

# $(call xcheck_rtl_list,root,list[,file root]) writes the RTL files that root's design.json
# names, found under file root or else under root, one a line
define xcheck_rtl_list
$(XCHECK_PYTHON) -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]; \
  print("\n".join(os.path.join(sys.argv[2], name) for name in files))' $(1) $(or $(3),$(1)) > $(2)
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

.PHONY: xcheck xcheck-rtl xcheck-bad xcheck-netlist xcheck-layout xcheck-registers-bad

xcheck: xcheck-bad xcheck-rtl

# RTL
xcheck-rtl:
	mkdir -p $(XCHECK_BUILD)/rtl
	$(call xcheck_rtl_list,$(XCHECK_ROOT),$(XCHECK_BUILD)/rtl/rtl.f,$(XCHECK_RTL_ROOT))
	$(call xcheck_sim,$(XCHECK_BUILD)/rtl,-f rtl.f $(XCHECK_PROBE))
	$(call xcheck_pass,$(XCHECK_BUILD)/rtl)

# BAD INPUT
# A copy of the RTL with the IRQ_STATUS reset removed must fail on irq,
# which is enabled but has an unknown status behind it.
xcheck-bad:
	rm -rf $(XCHECK_BUILD)/bad
	mkdir -p $(XCHECK_BUILD)/bad
	cp -r $(XCHECK_RTL_ROOT)/rtl $(XCHECK_ROOT)/design.json $(XCHECK_BUILD)/bad/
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
	@for netlist in $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST); do \
	  if [ ! -f "$$netlist" ]; then \
	    echo "xcheck: $$netlist is missing, run synthesis first"; exit 1; \
	  fi; \
	  if [ -n "$$(find $(XCHECK_ROOT)/rtl -name '*.sv' -newer $$netlist | head -1)" ]; then \
	    echo "note: $$netlist is older than the RTL"; \
	  fi; \
	done
	mkdir -p $(XCHECK_BUILD)/netlist
	$(call xcheck_sim,$(XCHECK_BUILD)/netlist,$(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) $(XCHECK_NETLIST_PROBES))
	$(call xcheck_pass,$(XCHECK_BUILD)/netlist)

# ROUTED NETLISTS
# The variant's routed top with the routed lane. Revision 2 built its registers from spare flops,
# and a probe on each spare's own pins must find it known when rst_n rises at the end of the
# bench's reset, which is the specification's minimum length, and never unknown after that. A
# register without reset in the RTL (the two stages of the OUT_CLIP synchronizer) must also be
# known from the second rising edge of its clock after rst_n falls, since its source resets at
# once. The probe is written from the table of spares that the ECO left beside its netlist.
XCHECK_NEW_REGISTERS = $(if $(filter rev2,$(OWN_VARIANT)),$(OWN_TOP_RESULTS)/rev2_spares.txt)
XCHECK_NO_RESET = /u_sync/(stage1|q)$$
XCHECK_LAYOUT_BUILD = $(XCHECK_BUILD)/final
XCHECK_REGISTERS_PROBE = $(XCHECK_LAYOUT_BUILD)/new_registers.sv

# $(call xcheck_probe,folder) writes the probe of the new registers into folder
define xcheck_probe
@if [ ! -f "$(XCHECK_NEW_REGISTERS)" ]; then echo "xcheck: $(XCHECK_NEW_REGISTERS) is missing, run the ECO first"; exit 1; fi
mkdir -p $(1)
$(XCHECK_PYTHON) $(XCHECK_ROOT)/checks/xcheck/new_registers.py $(XCHECK_NEW_REGISTERS) \
  --no-reset '$(XCHECK_NO_RESET)' --probe $(1)/new_registers.sv
endef

# $(call xcheck_registers,log) prints what the probe saw, and passes only when it saw every
# register of the table known at the end of reset and to the end of the run
define xcheck_registers
@grep -E '^new register' $(1) || true
@count=$$(grep -c '  register on ' $(XCHECK_NEW_REGISTERS)); \
if grep -q "^new registers: $$count of $$count known at the end of reset" $(1) \
  && grep -q "^new registers: $$count of $$count known at the end of the run" $(1); then \
  echo "xcheck: all $$count new registers known after reset"; \
else \
  echo "xcheck: not every one of the $$count new registers was seen known after reset, see $(1)"; exit 1; \
fi
endef

xcheck-layout:
	$(if $(XCHECK_NEW_REGISTERS),$(call xcheck_probe,$(XCHECK_LAYOUT_BUILD)))
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_TOP_NETLIST=$(OWN_TOP_RESULTS)/6_final.v \
	  XCHECK_LANE_NETLIST=$(LANE_RESULTS)/6_final.v XCHECK_BUILD=$(XCHECK_LAYOUT_BUILD) \
	  XCHECK_NETLIST_PROBES='$(if $(XCHECK_NEW_REGISTERS),$(XCHECK_REGISTERS_PROBE))'
	$(if $(XCHECK_NEW_REGISTERS),$(call xcheck_registers,$(XCHECK_LAYOUT_BUILD)/netlist/sim.log))

# A copy of revision 2's routed top whose OUT_CLIP toggle register takes RESET_B from a high tie
# must fail on that register, and on the synchronizer stages that it feeds.
XCHECK_BROKEN_REGISTER ?= u_event_out_clip/toggle

xcheck-registers-bad:
	@test -n "$(XCHECK_NEW_REGISTERS)" || { echo "xcheck: only revision 2 has new registers (OWN_VARIANT=rev2)"; exit 1; }
	rm -rf $(XCHECK_BUILD)/bad_registers
	$(call xcheck_probe,$(XCHECK_BUILD)/bad_registers)
	$(XCHECK_PYTHON) $(XCHECK_ROOT)/checks/xcheck/new_registers.py $(XCHECK_NEW_REGISTERS) \
	  --break-reset '$(XCHECK_BROKEN_REGISTER)' --netlist $(OWN_TOP_RESULTS)/6_final.v \
	  --output $(XCHECK_BUILD)/bad_registers/6_final_broken.v
	$(call xcheck_sim,$(XCHECK_BUILD)/bad_registers,$(XCHECK_BUILD)/bad_registers/6_final_broken.v \
	  $(LANE_RESULTS)/6_final.v $(XCHECK_BUILD)/bad_registers/new_registers.sv)
	@grep -E '^new registers? ' $(XCHECK_BUILD)/bad_registers/sim.log | grep -v ': 0 at the end' || true
	@if [ "$$(cat $(XCHECK_BUILD)/bad_registers/sim.status)" != 0 ] \
	  && grep -q '^new register $(XCHECK_BROKEN_REGISTER) on .*: unknown at the end of reset' $(XCHECK_BUILD)/bad_registers/sim.log; then \
	  echo "xcheck: the copy without the reset of $(XCHECK_BROKEN_REGISTER) failed on it, as it must"; \
	else \
	  echo "xcheck: the copy without the reset of $(XCHECK_BROKEN_REGISTER) was not caught, see $(XCHECK_BUILD)/bad_registers/sim.log"; exit 1; \
	fi
