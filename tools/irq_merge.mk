IRQ_MERGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IRQ_MERGE_BUILD ?= $(IRQ_MERGE_ROOT)/build/irq_merge
IRQ_MERGE_PHASES ?= 1000
IRQ_MERGE_THREADS ?= 1
IRQ_MERGE_SIM ?= $(or $(SIM_EXE),poppy)
IRQ_MERGE_PYTHON ?= $(or $(PYTHON),python3)
IRQ_MERGE_BENCH = $(IRQ_MERGE_ROOT)/tests/irq_merge/sentosa_ec_irq_merge.f
IRQ_MERGE_RUNS = $(IRQ_MERGE_ROOT)/tests/irq_merge/runs.txt

# The SRAM models need FUNCTIONAL, because their timed view leaves the core's inputs undriven
# without specify blocks.
IRQ_MERGE_OPTIONS = --top sentosa_ec_irq_merge_tb --threads $(IRQ_MERGE_THREADS) --build-threads $(IRQ_MERGE_THREADS) \
  -nospecify +define+FUNCTIONAL --timescale 1ns/1fs +phases=$(IRQ_MERGE_PHASES)

# $(call irq_merge_list,root,folder) writes folder/rtl.f, the RTL files of root's design.json
define irq_merge_list
$(IRQ_MERGE_PYTHON) -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]; \
  print("\n".join(os.path.join(sys.argv[1], name) for name in files))' $(1) > $(2)/rtl.f
endef

# $(call irq_merge_sim,folder) runs each line of the runs file in folder, the line's first word
# naming its log, prints each run's figures and outcome, and lists the failed runs in
# folder/failed.txt
define irq_merge_sim
: > $(1)/failed.txt; \
while read -r name plusargs; do \
  start=$$(date +%s); \
  (cd $(1) && $(IRQ_MERGE_SIM) sim $(IRQ_MERGE_OPTIONS) -f rtl.f -F $(IRQ_MERGE_BENCH) $$plusargs \
    > $$name.log 2>&1 < /dev/null); \
  code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -h '^irq merge: .* worst' $(1)/$$name.log || echo "irq merge: $$name printed no figures"; \
  if [ $$code = 0 ] && tail -1 $(1)/$$name.log | grep -q '^BENCH PASS' && ! grep -q '^ERROR' $(1)/$$name.log; then \
    echo "irq merge: $$name passed ($$seconds s)"; \
  else \
    echo $$name >> $(1)/failed.txt; \
    echo "irq merge: $$name failed (exit $$code, $$seconds s), see $(1)/$$name.log"; \
  fi; \
done < $(IRQ_MERGE_RUNS)
endef

.PHONY: irq-merge-check irq-merge-bad

# RTL
irq-merge-check:
	rm -rf $(IRQ_MERGE_BUILD)/rtl
	mkdir -p $(IRQ_MERGE_BUILD)/rtl
	$(call irq_merge_list,$(IRQ_MERGE_ROOT),$(IRQ_MERGE_BUILD)/rtl)
	@folder=$(IRQ_MERGE_BUILD)/rtl; \
	$(call irq_merge_sim,$$folder); \
	for name in $$(cat $$folder/failed.txt); do \
	  grep -h -m 2 -E '^MISS [^r]|^ERROR' $$folder/$$name.log; grep -h '^MISS report' $$folder/$$name.log; \
	done; \
	test ! -s $$folder/failed.txt

# BAD INPUT
# Two copies of the RTL must fail at every clock: one whose event toggles hold for 20 cycles
# instead of 16, which lets C wait up to 20 cycles, and one whose toggle passes through a third
# synchronizer flop, which makes every event a pclk cycle later. At 112.64 MHz the RTL itself
# meets its bound, so the copies' misses there come from the edits alone.
IRQ_MERGE_VARIANTS = hold stage
irq_merge_edit_hold = -e 's/parameter int HOLD_CYCLES = 16$$/parameter int HOLD_CYCLES = 20/'
irq_merge_check_hold = grep -q 'parameter int HOLD_CYCLES = 20$$'
irq_merge_miss_hold = ^MISS report: [0-9]+ C events over
irq_merge_edit_stage = -e 's/\.d     (toggle),/.d     (toggle_late),/' \
  -e '/^  logic toggle_last;$$/a\  logic toggle_late;' \
  -e '/^  logic toggle_last;$$/a\  always_ff @(posedge dst_clk) toggle_late <= toggle;'
irq_merge_check_stage = grep -q '(toggle_late),' $$file && grep -q 'toggle_late <= toggle;'
irq_merge_miss_stage = ^MISS report: [0-9]+ isolated events outside

irq-merge-bad:
	@status=0; \
	for variant in $(IRQ_MERGE_VARIANTS); do \
	  folder=$(IRQ_MERGE_BUILD)/$$variant; file=$$folder/rtl/ec_sync_toggle.sv; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(IRQ_MERGE_ROOT)/rtl $(IRQ_MERGE_ROOT)/design.json $$folder/; \
	  case $$variant in \
	    hold) sed -i $(irq_merge_edit_hold) $$file; $(irq_merge_check_hold) $$file;; \
	    stage) sed -i $(irq_merge_edit_stage) $$file; $(irq_merge_check_stage) $$file;; \
	  esac || { echo "irq merge: the edit for the $$variant copy did not match rtl/ec_sync_toggle.sv"; exit 1; }; \
	  $(call irq_merge_list,$$folder,$$folder); \
	  $(call irq_merge_sim,$$folder) > $$folder/runs.log; \
	  case $$variant in \
	    hold) pattern='$(irq_merge_miss_hold)';; \
	    stage) pattern='$(irq_merge_miss_stage)';; \
	  esac; \
	  caught=0; \
	  while read -r name plusargs; do \
	    if grep -q -F -x $$name $$folder/failed.txt && grep -q -E "$$pattern" $$folder/$$name.log; then \
	      caught=$$((caught + 1)); \
	      grep -h -m 1 -E "$$pattern" $$folder/$$name.log; \
	    fi; \
	  done < $(IRQ_MERGE_RUNS); \
	  if [ $$caught = $$(wc -l < $(IRQ_MERGE_RUNS)) ]; then \
	    echo "irq merge: the $$variant copy failed at all $$caught clocks, as it must"; \
	  else \
	    cat $$folder/runs.log; \
	    echo "irq merge: the $$variant copy was caught at $$caught clocks only, see $$folder"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
