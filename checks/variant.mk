ifndef VARIANT_ROOT
VARIANT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# LAYOUT VARIANTS
# base is the routed top as its flow leaves it. rev2 is revision 2's metal-only ECO of that top,
# in a results folder beside it, with its constraints in the patched copy of the sources and its
# extraction in a sign-off folder of its own. Both use the same routed lane.
VARIANTS = base rev2
variant_results_base = $(TOP_FINAL_RESULTS)
variant_results_rev2 = $(patsubst %/base,%/rev2,$(TOP_FINAL_RESULTS))
variant_constraints_base = $(VARIANT_ROOT)/constraints
variant_constraints_rev2 = $(VARIANT_ROOT)/build/rev2/src/constraints
variant_signoff_base = $(VARIANT_ROOT)/build/signoff/sentosa_ec
variant_signoff_rev2 = $(VARIANT_ROOT)/build/signoff/sentosa_ec_rev2
variant_suffix_base =
variant_suffix_rev2 = _rev2

# OWN CHECKS
# OWN_VARIANT=rev2 points every own check at revision 2 and gives each its own build folder.
OWN_VARIANT ?= base
ifeq ($(filter $(VARIANTS),$(OWN_VARIANT)),)
$(error OWN_VARIANT is '$(OWN_VARIANT)', but only $(VARIANTS) are laid out)
endif
OWN_TOP_RESULTS = $(variant_results_$(OWN_VARIANT))
OWN_CONSTRAINTS = $(variant_constraints_$(OWN_VARIANT))
OWN_SIGNOFF = $(variant_signoff_$(OWN_VARIANT))
OWN_SUFFIX = $(variant_suffix_$(OWN_VARIANT))
endif
