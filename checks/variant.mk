ifndef VARIANT_ROOT
VARIANT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ROUTED TOP FOR THE OWN CHECKS
# The top of the product that PRODUCT names, as its flow leaves it, with its constraints and
# sign-off's extraction of it. sentosa_ec's build folders have no suffix, and every other
# product's carry its name, so that no two products share one.
OWN_PRODUCT = $(or $(PRODUCT),sentosa_ec)
OWN_VARIANT = base
OWN_TOP_RESULTS = $(TOP_FINAL_RESULTS)
OWN_CONSTRAINTS = $(VARIANT_ROOT)/constraints
OWN_SIGNOFF = $(VARIANT_ROOT)/build/signoff/$(OWN_PRODUCT)
OWN_SUFFIX = $(if $(filter sentosa_ec,$(OWN_PRODUCT)),,_$(OWN_PRODUCT))

# LANES
# The lanes are the top's ec_lane instances. A lane in a generate block carries its scope in its
# name (g_lane3.u_lane3), so they are found by this pattern, matched against the whole name,
# and their number must be the product's lane count.
OWN_LANE_PATTERN = ([A-Za-z0-9_]+\.)*u_lane[0-9]+
OWN_LANES = $(LANES)
endif
