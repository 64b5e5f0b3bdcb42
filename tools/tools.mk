TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= poppy
EQ_EXE    ?= eqcheck

# SYNTHESIS
# $(call synthesize,top,files,parameters,black boxes,libraries,lefs,sdc,netlist,reports)
# Liberty files are read in the order given; the first sets the units, so macros come last.
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium
SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_KEEP ?=
SYNTH_LIKE ?=
SYNTH_BORDERS ?=

define synthesize
mkdir -p $(dir $(8)) $(9)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_PARAMS='$(3)' SYNTH_BLACKBOXES='$(4)' \
SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_SDC='$(7)' SYNTH_OUT='$(8)' SYNTH_REPORTS='$(9)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_LIKE='$(SYNTH_LIKE)' SYNTH_BORDERS='$(SYNTH_BORDERS)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(9)/synth.log 2>&1 || { tail -20 $(9)/synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack)' $(9)/synth_results.txt
endef

# PLACE AND ROUTE
# The stock flow runs every stage in the router, which reads the flow's own scripts and hooks.
# The tree builder spends skew on setup slack unless -max_skew bounds it. The bound (ns) keeps
# the tree's own skew, with the router's share, well inside the 0.6 ns that every level shares.
PNR_CTS_SKEW ?= 0.2
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_REPORT_HOOK=$(TOOLS_DIR)/failing_paths.tcl \
  PNR_CTS_OPTIONS='-max_skew $(PNR_CTS_SKEW)'
PNR_RUN = $(PNR_EXE) -exit -no_splash
