LANE_WRITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_WRITE_BUILD ?= $(LANE_WRITE_ROOT)/build/lane_write
LANE_WRITE_SEED ?= 1
LANE_WRITE_THREADS ?= 1
LANE_WRITE_SIM ?= $(or $(SIM_EXE),poppy)
LANE_WRITE_PYTHON ?= $(or $(PYTHON),python3)
LANE_WRITE_BENCH = $(LANE_WRITE_ROOT)/tests/lane/ec_lane_write.f
LANE_WRITE_RUNS = test=distance test=traffic,seed=1 test=traffic,seed=2

LANE_WRITE_OPTIONS = --top ec_lane_write_tb --seed $(LANE_WRITE_SEED) --threads $(LANE_WRITE_THREADS) \
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# $(call lane_write_list,root,folder) writes folder/rtl.f, the lane's RTL files under root
define lane_write_list
$(LANE_WRITE_PYTHON) -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], "designs", "ec_lane.json")))["files"]; \
  print("\n".join(os.path.join(sys.argv[1], name) for name in files))' $(1) > $(2)/rtl.f
endef

# $(call lane_write_sim,folder,run) runs one run, named as sign-off names it (test=traffic,seed=1),
# and keeps its log and exit status in folder
define lane_write_sim
(cd $(1) && $(LANE_WRITE_SIM) sim $(LANE_WRITE_OPTIONS) -f rtl.f -F $(LANE_WRITE_BENCH) \
  $$(echo +$(2) | sed 's/,/ +/g') > $(2).log 2>&1; echo $$? > $(2).status)
endef

.PHONY: lane-write-check lane-write-bad

# RTL
lane-write-check:
	mkdir -p $(LANE_WRITE_BUILD)/rtl
	$(call lane_write_list,$(LANE_WRITE_ROOT),$(LANE_WRITE_BUILD)/rtl)
	@folder=$(LANE_WRITE_BUILD)/rtl; status=0; \
	for run in $(LANE_WRITE_RUNS); do \
	  $(call lane_write_sim,$$folder,$$run); \
	  if [ "$$(cat $$folder/$$run.status)" = 0 ] && tail -1 $$folder/$$run.log | grep -q '^BENCH PASS'; then \
	    grep -h '^test ' $$folder/$$run.log; \
	  else \
	    grep -h -m 3 -E '^MISS|FATAL|error' $$folder/$$run.log; \
	    echo "lane write: run $$run failed, see $$folder/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# BAD INPUT
# Copies of the lane whose bank takes a WRITE one edge early and one edge late must each fail
# the distance run on a READ.
lane-write-bad:
	@status=0; \
	for variant in early late; do \
	  folder=$(LANE_WRITE_BUILD)/$$variant; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(LANE_WRITE_ROOT)/rtl $(LANE_WRITE_ROOT)/designs $$folder/; \
	  (cd $$folder && GIT_CEILING_DIRECTORIES="$$(dirname "$$PWD")" \
	    git apply -p1 $(LANE_WRITE_ROOT)/tests/cases/lane_write_$$variant.patch) || exit 1; \
	  $(call lane_write_list,$$folder,$$folder); \
	  $(call lane_write_sim,$$folder,test=distance); \
	  if [ "$$(cat $$folder/test=distance.status)" != 0 ] && grep -q '^MISS distance: .* READ ' $$folder/test=distance.log; then \
	    grep -m 1 '^MISS distance: .* READ ' $$folder/test=distance.log; \
	    echo "lane write: the copy that writes one edge $$variant failed, as it must"; \
	  else \
	    echo "lane write: the copy that writes one edge $$variant was not caught, see $$folder/test=distance.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
