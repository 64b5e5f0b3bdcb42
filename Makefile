ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/flow/flow.mk
-include $(ROOT)/tools/equiv.mk
-include $(ROOT)/tools/xcheck.mk
-include $(ROOT)/tools/lane_write.mk
-include $(ROOT)/tools/out_clip.mk
-include $(ROOT)/tools/irq_merge.mk
-include $(ROOT)/tools/bench_grade.mk
-include $(ROOT)/tools/mutants.mk
-include $(ROOT)/tools/scan.mk
-include $(ROOT)/tools/flat.mk
-include $(ROOT)/tools/switch.mk
-include $(ROOT)/checks/antenna/antenna.mk
-include $(ROOT)/checks/mutants/mutants.mk
-include $(ROOT)/flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# --record, once a layout's figures are to be kept in runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_OUT = build/ci

.PHONY: all ci ci-function ci-layout cases lane-cases bench-cases model-check model-check-bad bench-top bench-top-l4 bench-lane early-top early-lane floorplan-check floorplan-bad utilization-bad equiv signoff

all: place-top

# TEST VECTORS
# The committed vectors in tests/cases are written by the reference model, each product's
# testbench vectors in a folder of the product's name.
cases:
	$(PYTHON) model/gen_cases.py

lane-cases:
	$(PYTHON) model/gen_lane_cases.py

# The model's studies are options that are off by default: at its defaults it must still
# write exactly the committed vectors of both products and of the lane.
model-check:
	$(PYTHON) model/check_default.py

# The same check must fail on a copy of the vectors with one word changed in the lane's set, and
# with the four-lane identification expecting the three-lane schedule's cycles.
model-check-bad:
	rm -rf $(CI_OUT)/bad_cases
	mkdir -p $(CI_OUT)/bad_cases
	cp -r tests/cases/*.hex $(addprefix tests/cases/,$(PRODUCTS)) $(CI_OUT)/bad_cases/
	sed -i '2s/^0/1/' $(CI_OUT)/bad_cases/lane_mac.hex
	sed -i 's/^0211c000 0000817e /0211c000 0000aaf8 /' $(CI_OUT)/bad_cases/sentosa_ec_l4/ident.prog.hex
	! $(PYTHON) model/check_default.py --cases $(CI_OUT)/bad_cases > $(CI_OUT)/model_bad.log 2>&1
	grep 'lane_mac.hex' $(CI_OUT)/model_bad.log
	grep 'sentosa_ec_l4/ident.prog.hex' $(CI_OUT)/model_bad.log

# Each product's testbench reads the vectors of its own folder, so every one must be there.
BENCH_CASES = $(foreach product,$(PRODUCTS),$(foreach case,live ident track lag_edges workload, \
  $(foreach kind,prog stim expect,tests/cases/$(product)/$(case).$(kind).hex)))
bench-cases: $(BENCH_CASES)

# FUNCTION
bench-top: bench-cases
	$(SIGNOFF) run signoff/sentosa_ec.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sentosa_ec.bench

bench-top-l4: bench-cases
	$(SIGNOFF) run signoff/sentosa_ec_l4.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/sentosa_ec_l4.bench

bench-lane:
	$(SIGNOFF) run signoff/ec_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(CI_OUT)/ec_lane.bench

# CONSTRAINTS ON THE PLACED DESIGN
early-lane: place-lane
	$(SIGNOFF) run signoff/ec_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_RESULTS)/3_place.def --out $(CI_OUT)/ec_lane.early

# The top of the product that PRODUCT names (sentosa_ec unless given)
early-top: place-top
	$(SIGNOFF) run signoff/$(PRODUCT).toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/3_3_place_gp.def \
	  -D lane_views=$(patsubst $(ROOT)/%,%,$(LANE_VIEWS)) --out $(CI_OUT)/$(PRODUCT).early

floorplan-check: place-lane place-top
	$(PYTHON) scripts/check_floorplan.py \
	  --lane $(LANE_RESULTS)/3_place.def --lane-config flow/ec_lane/config.mk \
	  --top $(TOP_RESULTS)/3_3_place_gp.def --top-config flow/$(PRODUCT)/config.mk \
	  --signoff-config signoff/$(PRODUCT).toml --lef $(LANE_VIEWS)/ec_lane.lef

# The check must fail on a DEF with two converter pins swapped.
floorplan-bad:
	mkdir -p $(CI_OUT)
	! $(PYTHON) scripts/check_floorplan.py --top tests/cases/floorplan_swapped_pin.def --only pins > $(CI_OUT)/floorplan_bad.log 2>&1
	grep -q '^FAIL  floorplan/sentosa_ec/pins/order' $(CI_OUT)/floorplan_bad.log

# The start utilization must fail on a copy of the placed lane whose rows are twice as long.
utilization-bad: place-lane
	mkdir -p $(CI_OUT)
	perl -pe 's/^(ROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)/$$1 . 2 * $$2/e' $(LANE_RESULTS)/3_place.def > $(CI_OUT)/lane_wide_rows.def
	! $(PYTHON) scripts/check_floorplan.py --lane $(CI_OUT)/lane_wide_rows.def --lane-config flow/ec_lane/config.mk \
	  --only utilization > $(CI_OUT)/utilization_bad.log 2>&1
	grep '^FAIL  floorplan/ec_lane/utilization' $(CI_OUT)/utilization_bad.log

equiv: equiv-lane equiv-top

# The function runs and the flow go side by side in two makes, because the stock flow's
# stage goals must run one after another and would not under a parallel make.
# The four-lane product's bench, coverage and mutants take a third make of their own.
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) bench-top-l4 > $(CI_OUT)/function_l4.log 2>&1 & function_l4=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$function; function=$$?; \
	wait $$function_l4; function_l4=$$?; \
	cat $(CI_OUT)/function.log $(CI_OUT)/function_l4.log; \
	echo "ci: function exit $$function, four-lane bench exit $$function_l4, layout exit $$layout"; \
	test $$function = 0 && test $$function_l4 = 0 && test $$layout = 0

ci-function: bench-top bench-lane xcheck lane-write-check lane-write-bad out-clip-check out-clip-bad bench-grade \
  floorplan-bad model-check model-check-bad irq-merge-check irq-merge-bad

# The tops are placed on the routed lane's views, as their layouts are, so that the floorplan check
# judges the placement that is routed. The four-lane product takes the top's steps after the
# three-lane product's, on the same lane.
CI_LAYOUT_TOP = check-top check-top-bad equiv-top early-top floorplan-check
ci-layout: check-lane equiv-lane early-lane utilization-bad
	$(MAKE) --no-print-directory LANE_VIEWS_FROM=final $(CI_LAYOUT_TOP)
	$(MAKE) --no-print-directory LANE_VIEWS_FROM=final PRODUCT=sentosa_ec_l4 $(CI_LAYOUT_TOP)

# SIGN-OFF
# Both products and their shared lane to GDS, then the whole sign-off of the lane and of each
# product's top, one at a time, then the project's own checks of each product on its routed
# netlists and on sign-off's extraction, and the spare reports.
# Power and IR drop are also taken at the nominal clock. The lane is signed off a second time,
# whole, with its power at the nominal clock, since a top counts a lane's power only from a
# lane run that passed; each top's nominal power run takes that report. A product's nominal
# power run and own checks start once its top is signed off, beside the next product's sign-off.
# The strict antenna deck and its broken copies read only the GDS, so they run beside each top's
# sign-off. A failure stops nothing that follows it, and fails the target at the end. The top
# built without the lane-edge antenna cells passes the strict deck (runs/antenna.rst), so that
# copy is run for sentosa_ec and its outcome printed, and the long wires at a lane pin and at a
# top pin are the copies that must fail.
# The release run is make signoff SIGNOFF_FLAGS=--release, then make handoff.
SIGNOFF_LOGS = build/signoff/logs
# Power and IR drop at the nominal clock, beside the sign-offs' figures at the speed grade
NOMINAL_POWER_LANE = -D run_name=ec_lane_nominal -D power_mode=func -D power_workload=test=mac
NOMINAL_POWER_TOP = -D power_mode=func_a -D power_workload=test=workload \
  -D lane_report=build/signoff/ec_lane_nominal/report.json
signoff: gds-lane views-lane gds-top picture-top bench-cases
	$(MAKE) --no-print-directory PRODUCT=sentosa_ec_l4 gds-top picture-top
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run signoff/ec_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/ec_lane || status=1; \
	$(SIGNOFF) run signoff/ec_lane.toml -j $(SIGNOFF_CORES) $(NOMINAL_POWER_LANE) \
	  --out build/signoff/ec_lane_nominal > $(SIGNOFF_LOGS)/ec_lane_nominal.log 2>&1 || status=1; \
	grep -h '^SIGNOFF\|^figures' $(SIGNOFF_LOGS)/ec_lane_nominal.log; \
	$(MAKE) --no-print-directory $(ANTENNA_DECK) || status=1; \
	$(MAKE) --no-print-directory antenna-check-bad > $(SIGNOFF_LOGS)/antenna_bad.log 2>&1 & antenna_bad=$$!; \
	after=""; \
	for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory PRODUCT=$$product -k -j2 antenna-check antenna-check-bad-wire antenna-check-bad-top-wire \
	    > $(SIGNOFF_LOGS)/antenna_$$product.log 2>&1 & antenna=$$!; \
	  $(SIGNOFF) run signoff/$$product.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$product || status=1; \
	  wait $$antenna || status=1; \
	  grep -h '^antenna' $(SIGNOFF_LOGS)/antenna_$$product.log; \
	  ( failed=0; \
	    $(SIGNOFF) run signoff/$$product.toml -j 4 --only power,ir $(NOMINAL_POWER_TOP) \
	      --out build/signoff/$${product}_nominal > $(SIGNOFF_LOGS)/nominal_power_$$product.log 2>&1 || failed=1; \
	    $(MAKE) --no-print-directory PRODUCT=$$product own-checks || failed=1; \
	    exit $$failed ) > $(SIGNOFF_LOGS)/after_$$product.log 2>&1 & after="$$after $$!"; \
	done; \
	for pid in $$after; do wait $$pid || status=1; done; \
	wait $$antenna_bad; \
	grep -h '^antenna' $(SIGNOFF_LOGS)/antenna_bad.log; \
	for product in $(PRODUCTS); do \
	  grep -h '^PASS\|^FAIL\|^ERROR\|^figures' $(SIGNOFF_LOGS)/nominal_power_$$product.log; \
	  grep -h '^own checks' $(SIGNOFF_LOGS)/after_$$product.log; \
	  $(MAKE) --no-print-directory PRODUCT=$$product spares spares-bad spare-picture \
	    > $(SIGNOFF_LOGS)/spares_$$product.log 2>&1 || status=1; \
	  cat $(SIGNOFF_LOGS)/spares_$$product.log; \
	done; \
	exit $$status

# SPARES
# The spares of each level: cells by kind, used and free, the flops' clocks, and no spare changed
# from its planned cell. The product's flow configuration is read by make, since a product's
# config.mk may take the figure from the one that it includes.
.PHONY: spares spares-bad spare-picture
SPARE_PCLK_FLOPS := $(shell printf 'include %s\nvalue:\n\t@echo $$(SPARE_PCLK_FLOPS)\n' $(ROOT)/flow/$(PRODUCT)/config.mk \
  | MAKEFLAGS= $(MAKE) --no-print-directory -s -f - value)
SPARES_BUILD = build/spares$(OWN_SUFFIX)
spares:
	@if [ -z "$(SPARE_PCLK_FLOPS)" ]; then echo "spares: no SPARE_PCLK_FLOPS in flow/$(PRODUCT)/config.mk"; exit 1; fi
	$(PYTHON) scripts/spares.py $(LANE_RESULTS)/6_final.def
	$(PYTHON) scripts/spares.py $(TOP_FINAL_RESULTS)/6_final.def --min-flops pclk=$(SPARE_PCLK_FLOPS)

# The spare report must fail on a copy of the top's layout in which its first spare NAND2 is
# resized ...
spares-bad:
	@if [ -z "$(SPARE_PCLK_FLOPS)" ]; then echo "spares: no SPARE_PCLK_FLOPS in flow/$(PRODUCT)/config.mk"; exit 1; fi
	mkdir -p $(SPARES_BUILD)
	spare="$$(grep -m 1 -o '^ *- spare_r[0-9]*_c[0-9]*_nand2_1_[0-9]* sg13g2_nand2_1 ' $(TOP_FINAL_RESULTS)/6_final.def | awk '{print $$2}')"; \
	test -n "$$spare" || { echo "spares: no spare NAND2 in $(TOP_FINAL_RESULTS)/6_final.def"; exit 1; }; \
	sed "s/- $$spare sg13g2_nand2_1 /- $$spare sg13g2_nand2_2 /" $(TOP_FINAL_RESULTS)/6_final.def \
	  > $(SPARES_BUILD)/resized_spare.def; \
	! $(PYTHON) scripts/spares.py $(SPARES_BUILD)/resized_spare.def > $(SPARES_BUILD)/spares_bad.log 2>&1 || exit 1; \
	grep "^FAIL  $$spare is sg13g2_nand2_2" $(SPARES_BUILD)/spares_bad.log
# ... and on a copy in which every spare flop's clock pin is moved onto the core tree's root net.
	flops="$$(grep -o '( spare_r[0-9]*_c[0-9]*_sdfrbpq_1_[0-9]* CLK )' $(TOP_FINAL_RESULTS)/6_final.def | tr '\n' ' ')"; \
	sed -e 's/ ( spare_r[0-9]*_c[0-9]*_sdfrbpq_1_[0-9]* CLK )//g' -e "s/( u_test_mux_core..u_mux X )/& $$flops/" \
	  $(TOP_FINAL_RESULTS)/6_final.def > $(SPARES_BUILD)/spares_off_pclk.def
	! $(PYTHON) scripts/spares.py $(SPARES_BUILD)/spares_off_pclk.def --min-flops pclk=$(SPARE_PCLK_FLOPS) \
	  > $(SPARES_BUILD)/spares_off_pclk.log 2>&1
	grep '^FAIL  pclk tree has 0 spare flops, fewer than $(SPARE_PCLK_FLOPS)' $(SPARES_BUILD)/spares_off_pclk.log

# The top with its spares marked
spare-picture:
	mkdir -p $(SPARES_BUILD)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/spare_picture.py $(TOP_FINAL_RESULTS)/6_final.def $(SPARES_BUILD)/top_spares.png \
	  --width 480 --lef $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef $(LANE_FINAL_VIEWS)/ec_lane.lef

# OWN CHECKS
# Each check runs on the routed netlists of the product that PRODUCT names, and each is also run
# once on a broken copy, which it must fail. The three groups have build folders of their own and
# run side by side, each keeping its log; a group goes on past a failure.
OWN_CHECK_GROUPS = scan flat switch
OWN_LOGS = $(SIGNOFF_LOGS)$(OWN_SUFFIX)
own_checks_scan = scan-check scan-check-bad
own_checks_flat = flat-check flat-check-bad xcheck-final xcheck-final-bad port-padding port-padding-bad ram-reads
own_checks_switch = switch-check switch-check-bad
.PHONY: own-checks $(addprefix own-checks-,$(OWN_CHECK_GROUPS))
own-checks:
	mkdir -p $(OWN_LOGS)
	status=0; \
	for group in $(OWN_CHECK_GROUPS); do \
	  $(MAKE) --no-print-directory -k own-checks-$$group > $(OWN_LOGS)/own_$$group.log 2>&1 & \
	  eval pid_$$group=$$!; \
	done; \
	for group in $(OWN_CHECK_GROUPS); do \
	  eval wait \$$pid_$$group && echo "own checks: $(OWN_PRODUCT) $$group passed" || { echo "own checks: $(OWN_PRODUCT) $$group failed, see $(OWN_LOGS)/own_$$group.log"; status=1; }; \
	done; \
	exit $$status

$(addprefix own-checks-,$(OWN_CHECK_GROUPS)): own-checks-%:
	$(MAKE) --no-print-directory -k $(own_checks_$*)

xcheck-final:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_TOP_NETLIST=$(OWN_TOP_RESULTS)/6_final.v \
	  XCHECK_LANE_NETLIST=$(LANE_RESULTS)/6_final.v XCHECK_BUILD=$(ROOT)/build/xcheck$(OWN_SUFFIX)/final
