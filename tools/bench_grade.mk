BENCH_GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_GRADE_BUILD ?= $(BENCH_GRADE_ROOT)/build/bench_grade
BENCH_GRADE_PERIOD ?= 8.87784091
BENCH_GRADE_THREADS ?= 1
BENCH_GRADE_SIM ?= $(or $(SIM_EXE),poppy)
BENCH_GRADE_PYTHON ?= $(or $(PYTHON),python3)
BENCH_GRADE_PRODUCTS ?= $(or $(PRODUCTS),sentosa_ec)
bench_grade_design = $(if $(filter sentosa_ec,$(1)),design.json,designs/$(1).json)

# The bench's switch runs take the nominal clk_a period as the shortest core clock period that a
# switch may leave, so at the grade they report every clk_a period as too short. The switch sweep
# shows the switch at both clk_a frequencies instead.
BENCH_GRADE_SKIP = +test=switch
BENCH_GRADE_SKIP_REASON = its switch checks take the nominal clk_a period as the shortest core clock period, \
  so every clk_a period at the grade fails them (the switch sweep runs at both frequencies)

# The SRAM models need FUNCTIONAL, because their timed view leaves the core's inputs undriven
# without specify blocks. The cells that the RTL instantiates come from the kit.
BENCH_GRADE_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# $(call bench_grade_lists,folder,design) writes folder/files.f, the RTL and bench files of the
# product's design file after the kit's models, and folder/runs.txt, the bench's plusargs one run a line
define bench_grade_lists
cd $(BENCH_GRADE_ROOT) && $(BENCH_GRADE_PYTHON) -c 'import json, sys; \
  design = json.load(open(sys.argv[2])); \
  bench = design["bench"]; \
  print("\n".join(sys.argv[3:] + design["files"] + bench["files"]), file=open(sys.argv[1] + "/files.f", "w")); \
  print("\n".join(bench["plusargs"]), file=open(sys.argv[1] + "/runs.txt", "w")); \
  print(bench["top"], file=open(sys.argv[1] + "/top.txt", "w"))' $(1) $(2) $(BENCH_GRADE_MODELS)
endef

BENCH_GRADE_TARGETS = $(addprefix bench-grade-,$(BENCH_GRADE_PRODUCTS))
.PHONY: bench-grade $(BENCH_GRADE_TARGETS)

# Every run of each product's bench but the switch runs, on the RTL with clk_a at the grade's
# period. A run is named and judged as sign-off names and judges it.
bench-grade: $(BENCH_GRADE_TARGETS)

$(BENCH_GRADE_TARGETS): bench-grade-%: bench-cases
	mkdir -p $(BENCH_GRADE_BUILD)/$*
	$(call bench_grade_lists,$(BENCH_GRADE_BUILD)/$*,$(call bench_grade_design,$*))
	@cd $(BENCH_GRADE_ROOT); folder=$(BENCH_GRADE_BUILD)/$*; status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  if [ "$$run" = "$(BENCH_GRADE_SKIP)" ]; then \
	    echo "$* bench at $(BENCH_GRADE_PERIOD) ns: $$name not run, because $(BENCH_GRADE_SKIP_REASON)"; \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  $(BENCH_GRADE_SIM) sim -f $$folder/files.f --top $$(cat $$folder/top.txt) --threads $(BENCH_GRADE_THREADS) \
	    --build-threads $(BENCH_GRADE_THREADS) \
	    -nospecify +define+FUNCTIONAL --timescale 1ns/1fs $$run +period_ns=$(BENCH_GRADE_PERIOD) \
	    > $$folder/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code = 0 ] && tail -1 $$folder/$$name.log | grep -q '^BENCH PASS' \
	    && ! grep -q -E 'BENCH FAIL|^ERROR' $$folder/$$name.log; then \
	    echo "$* bench at $(BENCH_GRADE_PERIOD) ns: $$name passed ($$seconds s)"; \
	  else \
	    grep -h -m 5 -E '^MISS|BENCH FAIL|^ERROR' $$folder/$$name.log; \
	    echo "$* bench at $(BENCH_GRADE_PERIOD) ns: $$name failed (exit $$code, $$seconds s), see $$folder/$$name.log"; \
	    status=1; \
	  fi; \
	done < $$folder/runs.txt; \
	exit $$status
