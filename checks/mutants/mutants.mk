MUTANT_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MUTANT_CHECKS_ROOT := $(abspath $(MUTANT_CHECKS)/../..)
MUTANT_CHECKS_BUILD ?= $(MUTANT_CHECKS_ROOT)/build/mutants/invariant

.PHONY: mutant-invariant mutant-invariant-bad

# SOLVER RUNNING
# Mutant 109 leaves the solver's running set from the first cycle after reset or flush on.
# It is equal to the original as long as no numerator or quotient arrives while running is
# clear, which this proof shows for ec_ident with every input free.
mutant-invariant:
	mkdir -p $(MUTANT_CHECKS_BUILD)
	cd $(MUTANT_CHECKS) && sby -f -d $(MUTANT_CHECKS_BUILD)/solver_running solver_running.sby \
	  > $(MUTANT_CHECKS_BUILD)/solver_running.log 2>&1 || true
	@grep -h -E 'engine_0: (Property|Status)|summary: Elapsed clock' $(MUTANT_CHECKS_BUILD)/solver_running.log
	@grep -q 'DONE (PASS' $(MUTANT_CHECKS_BUILD)/solver_running.log \
	  || { echo "mutants: the solver's running invariant is not proved"; exit 1; }

# The window tagging its reads as numerators breaks the invariant within a few cycles of reset.
mutant-invariant-bad:
	rm -rf $(MUTANT_CHECKS_BUILD)/bad && mkdir -p $(MUTANT_CHECKS_BUILD)/bad
	cp -r $(MUTANT_CHECKS_ROOT)/rtl $(MUTANT_CHECKS_BUILD)/bad/
	cd $(MUTANT_CHECKS_BUILD)/bad && GIT_CEILING_DIRECTORIES="$$(dirname "$$PWD")" \
	  git apply -p1 $(MUTANT_CHECKS_ROOT)/tests/cases/mutant_invariant_bad.patch
	sed -e 's|^\.\./\.\./rtl/|$(MUTANT_CHECKS_BUILD)/bad/rtl/|' -e 's|^\([a-z_]*\.sv\)$$|$(MUTANT_CHECKS)/\1|' \
	  $(MUTANT_CHECKS)/solver_running.sby > $(MUTANT_CHECKS_BUILD)/bad/solver_running.sby
	cd $(MUTANT_CHECKS_BUILD)/bad && sby -f -d run solver_running.sby > sby.log 2>&1 || true
	@if grep -q 'DONE (FAIL' $(MUTANT_CHECKS_BUILD)/bad/sby.log; then \
	  grep -h -m 2 -E 'Assert failed|counterexample|engine_0: Status' $(MUTANT_CHECKS_BUILD)/bad/sby.log; \
	  echo "mutants: the copy that tags window reads as numerators fails the invariant, as it must"; \
	else \
	  echo "mutants: the broken copy was not caught, see $(MUTANT_CHECKS_BUILD)/bad/sby.log"; exit 1; \
	fi
