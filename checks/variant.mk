ifndef VARIANT_ROOT
VARIANT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ROUTED TOP FOR THE OWN CHECKS
# The top as its flow leaves it, with its constraints and sign-off's extraction of it. Only the
# base is laid out, so no check takes a build folder suffix.
OWN_VARIANT = base
OWN_TOP_RESULTS = $(TOP_FINAL_RESULTS)
OWN_CONSTRAINTS = $(VARIANT_ROOT)/constraints
OWN_SIGNOFF = $(VARIANT_ROOT)/build/signoff/sentosa_ec
OWN_SUFFIX =
endif
