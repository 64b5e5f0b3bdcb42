OUT_CLIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT_CLIP_BUILD ?= $(OUT_CLIP_ROOT)/build/out_clip
OUT_CLIP_SEEDS ?= $(shell seq 1 16)
OUT_CLIP_THREADS ?= 1
OUT_CLIP_SIM ?= $(or $(SIM_EXE),poppy)
OUT_CLIP_PYTHON ?= $(or $(PYTHON),python3)
OUT_CLIP_BENCH = $(OUT_CLIP_ROOT)/tests/out_clip/sentosa_ec_out_clip.f

# Each seed starts every register and memory of the design at a random two-state value, which
# rst_n, held low from time 0, must clear. The SRAM models need FUNCTIONAL, because their timed
# view leaves the core's inputs undriven without specify blocks.
OUT_CLIP_OPTIONS = --top sentosa_ec_out_clip_tb --threads $(OUT_CLIP_THREADS) --build-threads $(OUT_CLIP_THREADS) \
  --two-state-module sentosa_ec \
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# $(call out_clip_list,root,folder) writes folder/rtl.f, the RTL files of root's design.json
define out_clip_list
$(OUT_CLIP_PYTHON) -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]; \
  print("\n".join(os.path.join(sys.argv[1], name) for name in files))' $(1) > $(2)/rtl.f
endef

# $(call out_clip_sim,folder,seed) runs one seed and keeps its log and exit status in folder
define out_clip_sim
(cd $(1) && $(OUT_CLIP_SIM) sim $(OUT_CLIP_OPTIONS) --seed $(2) --two-state=random:$(2) -f rtl.f -F $(OUT_CLIP_BENCH) \
  +seed=$(2) > seed$(2).log 2>&1; echo $$? > seed$(2).status)
endef

.PHONY: out-clip-check out-clip-bad

# RTL
out-clip-check:
	mkdir -p $(OUT_CLIP_BUILD)/rtl
	$(call out_clip_list,$(OUT_CLIP_ROOT),$(OUT_CLIP_BUILD)/rtl)
	@folder=$(OUT_CLIP_BUILD)/rtl; status=0; \
	for seed in $(OUT_CLIP_SEEDS); do \
	  $(call out_clip_sim,$$folder,$$seed); \
	  if [ "$$(cat $$folder/seed$$seed.status)" = 0 ] && tail -1 $$folder/seed$$seed.log | grep -q '^BENCH PASS'; then \
	    echo "out clip: seed $$seed passed, $$(grep -h '^power-on:' $$folder/seed$$seed.log | sed 's/^power-on: //')"; \
	  else \
	    grep -h -m 5 -E '^MISS|BENCH FAIL|^ERROR' $$folder/seed$$seed.log; \
	    echo "out clip: seed $$seed failed, see $$folder/seed$$seed.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# BAD INPUT
# Two copies of the RTL must fail: one that takes the OUT_CLIP event without the core reset's
# gating, and one that gates it by CORE_RESET alone, without the two pclk cycles after it. Each
# edit takes event_out_clip out of the masked group. Each copy must be caught both from a start
# state at power-on and in the release rounds.
OUT_CLIP_VARIANTS = ungated no_wait
OUT_CLIP_GROUP = event_ident_error, event_track_limit, event_commit
out_clip_split = -e 's/{event_out_clip, $(OUT_CLIP_GROUP)}/{event_out_clip$(1), {$(OUT_CLIP_GROUP)}/' \
  -e 's/& {4{\(!core_reset.*\)}};/\& {3{\1}}};/'
out_clip_edit_ungated = $(call out_clip_split,)
out_clip_edit_no_wait = $(call out_clip_split, \& !core_reset)

out-clip-bad:
	@status=0; \
	for variant in $(OUT_CLIP_VARIANTS); do \
	  folder=$(OUT_CLIP_BUILD)/$$variant; power_on=0; rounds=0; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(OUT_CLIP_ROOT)/rtl $(OUT_CLIP_ROOT)/design.json $$folder/; \
	  case $$variant in \
	    ungated) sed -i $(out_clip_edit_ungated) $$folder/rtl/ec_apb_regs.sv;; \
	    no_wait) sed -i $(out_clip_edit_no_wait) $$folder/rtl/ec_apb_regs.sv;; \
	  esac; \
	  if ! grep -q '& {3{!core_reset' $$folder/rtl/ec_apb_regs.sv; then \
	    echo "out clip: the gating of OUT_CLIP was not found in rtl/ec_apb_regs.sv, so no $$variant copy was made"; \
	    exit 1; \
	  fi; \
	  $(call out_clip_list,$$folder,$$folder); \
	  for seed in $(OUT_CLIP_SEEDS); do \
	    $(call out_clip_sim,$$folder,$$seed); \
	    log=$$folder/seed$$seed.log; \
	    if [ "$$(cat $$folder/seed$$seed.status)" != 0 ]; then \
	      grep -q -E '^MISS power-on: (irq rose|the reset raised)' $$log && power_on=$$((power_on + 1)); \
	      grep -q '^MISS release round .*OUT_CLIP set by the edge' $$log && rounds=$$((rounds + 1)); \
	    fi; \
	  done; \
	  grep -h -m 1 -E '^MISS power-on: (irq rose|the reset raised)' $$folder/seed*.log | head -1; \
	  grep -h -m 1 '^MISS release round .*OUT_CLIP set by the edge' $$folder/seed*.log | head -1; \
	  if [ $$power_on -gt 0 ] && [ $$rounds -gt 0 ]; then \
	    echo "out clip: the $$variant copy failed at power-on with $$power_on and in the release rounds" \
	      "with $$rounds of $(words $(OUT_CLIP_SEEDS)) seeds, as it must"; \
	  else \
	    echo "out clip: the $$variant copy was not caught both at power-on ($$power_on seeds)" \
	      "and in the release rounds ($$rounds seeds), see $$folder"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
