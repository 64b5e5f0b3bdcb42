MUTANT_BUILD ?= $(FLOW_ROOT)/build/mutants
MUTANT_PATCHES = $(FLOW_ROOT)/tests/cases
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 600
MUTANT_PROVED = 7
MUTANT_CAUGHT = 104

# SCOPE
# Lanes are black boxes, compared at their pins, unless the mutant lies inside one.
MUTANT_IN_LANES = 9
mutant_scope = $(if $(filter $(MUTANT_IN_LANES),$(1)),flat,boxed)
mutant_scope_of = $(lastword $(subst _, ,$(1)))
mutant_boxes_boxed = --blackbox ec_lane
mutant_boxes_flat =
MUTANT_LIBS_boxed = $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(CAPTURE_RAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(DELAY_RAM)_slow_1p08V_125C.lib
MUTANT_LIBS_flat = $(MUTANT_LIBS_boxed) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

# $(call mutant_files,folder) lists the product's RTL files in their copy under folder
mutant_files = $(patsubst $(FLOW_ROOT)/%,$(1)%,$(RTL_FILES))

# DESIGNS
# A design is the RTL as it is (original) or with one mutant's patch (7, 9 ...), in one scope.
# Its folder holds the copied RTL, the reference for the prover, and a netlist with its stages.
.PRECIOUS: $(MUTANT_BUILD)/%/rtl.ok $(MUTANT_BUILD)/%/ref.v $(MUTANT_BUILD)/%/net.v

$(MUTANT_BUILD)/%/rtl.ok: $(RTL_FILES) $(wildcard $(MUTANT_PATCHES)/mutant_*.patch)
	rm -rf $(dir $@)rtl && mkdir -p $(dir $@)
	cp -r $(FLOW_ROOT)/rtl $(dir $@)
	name=$(word 1,$(subst _, ,$*)); if [ "$$name" != original ]; then \
	  cd $(dir $@) && GIT_CEILING_DIRECTORIES="$$(dirname "$$PWD")" git apply -p1 $(MUTANT_PATCHES)/mutant_$$name.patch; \
	fi
	touch $@

$(MUTANT_BUILD)/%/ref.v: $(MUTANT_BUILD)/%/rtl.ok
	$(SYNTH_EXE) ref --top sentosa_ec $(mutant_boxes_$(call mutant_scope_of,$*)) \
	  $(addprefix --lib ,$(MUTANT_LIBS_$(call mutant_scope_of,$*))) --findings $(dir $@)ref.findings -o $@ \
	  $(call mutant_files,$(dir $@)) > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; exit 1; }

$(MUTANT_BUILD)/%/net.v: $(MUTANT_BUILD)/%/rtl.ok
	rm -rf $(dir $@)stages
	$(SYNTH_EXE) --top sentosa_ec $(mutant_boxes_$(call mutant_scope_of,$*)) \
	  $(addprefix --lib ,$(MUTANT_LIBS_$(call mutant_scope_of,$*))) $(addprefix --lef ,$(STD_LEFS)) --same-polarity --registers keep \
	  --threads $(MUTANT_THREADS) --stages $(dir $@)stages -o $@ \
	  $(call mutant_files,$(dir $@)) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

# PROOFS
# $(call mutant_prove,golden,candidate,scope) proves the netlist of the candidate against the
# reference of the golden, from reset. The prover refuses paths through a symbolic link and
# inputs in its own folder, so it runs in the real build folder with every input in in/. Its
# exit status is kept: 0 is a proof, 1 a difference and 2 no answer.
define mutant_prove
folder=$(MUTANT_BUILD)/proofs/$(1)_vs_$(2)_$(3); \
rm -rf $$folder && mkdir -p $$folder/in && \
cp $(MUTANT_BUILD)/$(1)_$(3)/ref.v $(MUTANT_BUILD)/$(1)_$(3)/ref.v.boxes $(MUTANT_BUILD)/$(2)_$(3)/net.v $$folder/in/ && \
cp -r $(MUTANT_BUILD)/$(2)_$(3)/stages $$folder/in/st && \
sed -e "s|@LIBERTY_FILES@|$(subst $(mutant_space),$(mutant_comma) ,$(foreach lib,$(MUTANT_LIBS_$(3)),'$(realpath $(lib))'))|" \
  -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL_S@|$(MUTANT_WALL_S)|' $(TOOLS_DIR)/mutant_job.yaml > $$folder/job.yaml \
  || { echo "mutants: the inputs of $(1)_vs_$(2) could not be gathered"; exit 1; }; \
( cd "$$(readlink -f $$folder)" && $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status ); \
echo "mutants: $(1) against the netlist of $(2): exit $$(cat $$folder/status), \
$$($(PYTHON) -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["resources"]["wall_s"]), "s")' $$folder/report.json)"; \
grep -h -m 3 -E 'Found difference|Verdict' $$folder/eqcheck.out | cut -c1-400
endef

mutant_comma := ,
mutant_space := $(subst ,, )

.PHONY: mutant-proofs mutant-proof-bad

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROVED)) mutant-proof-bad

# Each mutant is proved both ways: the original's netlist against the mutant's RTL, and the
# mutant's netlist against the original's RTL. The original's own netlist is proved against its
# RTL first, so that a failure of the set-up shows there.
mutant-proof-%:
	$(MAKE) --no-print-directory $(foreach design,original $*,$(addprefix $(MUTANT_BUILD)/$(design)_$(call mutant_scope,$*)/,ref.v net.v))
	@$(call mutant_prove,original,original,$(call mutant_scope,$*))
	@$(call mutant_prove,$*,original,$(call mutant_scope,$*))
	@$(call mutant_prove,original,$*,$(call mutant_scope,$*))
	@for proof in original_vs_original $*_vs_original original_vs_$*; do \
	  [ "$$(cat $(MUTANT_BUILD)/proofs/$${proof}_$(call mutant_scope,$*)/status)" = 0 ] \
	    || { echo "mutants: $$proof is not proved"; exit 1; }; \
	done; echo "mutants: $* proved equal to the original both ways"

# BAD INPUT
# The netlist of a mutant that the testbench catches must fail the proof with a difference.
mutant-proof-bad:
	$(MAKE) --no-print-directory $(MUTANT_BUILD)/original_boxed/ref.v $(MUTANT_BUILD)/$(MUTANT_CAUGHT)_boxed/net.v
	@$(call mutant_prove,original,$(MUTANT_CAUGHT),boxed)
	@if [ "$$(cat $(MUTANT_BUILD)/proofs/original_vs_$(MUTANT_CAUGHT)_boxed/status)" = 1 ]; then \
	  echo "mutants: the caught mutant $(MUTANT_CAUGHT) differs, as it must"; \
	else \
	  echo "mutants: the caught mutant $(MUTANT_CAUGHT) was not shown to differ"; exit 1; \
	fi
