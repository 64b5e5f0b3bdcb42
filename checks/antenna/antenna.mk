ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ANTENNA_ROOT)/checks/variant.mk
ANTENNA_BUILD ?= $(ANTENNA_ROOT)/build/antenna$(OWN_SUFFIX)
ANTENNA_CHECKS = $(ANTENNA_ROOT)/checks/antenna
ANTENNA_PYTHON ?= $(or $(PYTHON),python3)
ANTENNA_KLAYOUT ?= klayout
ANTENNA_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout
ANTENNA_KIT_DECKS = $(ANTENNA_KIT)/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_BUILD)/strict_antenna.drc

# A ratio up to 1.1 times its limit may stand (220 on metal against 200).
ANTENNA_MARGIN ?= 1.1

# Two threads on the top and one on the lane, so that make -j2 keeps to three.
ANTENNA_TOP_THREADS ?= 2
ANTENNA_LANE_THREADS ?= 1

# ROUTED INPUTS
# Read where the flow left them, never rebuilt from here.
ANTENNA_TOP_GDS ?= $(OWN_TOP_RESULTS)/6_final.gds
ANTENNA_TOP_DEF ?= $(OWN_TOP_RESULTS)/6_final.def
ANTENNA_LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
ANTENNA_LANE_DEF ?= $(LANE_RESULTS)/6_final.def
ANTENNA_LEFS = $(word 2,$(STD_LEFS)) $(SRAM_DIR)/lef/$(CAPTURE_RAM).lef $(SRAM_DIR)/lef/$(DELAY_RAM).lef \
  $(SRAM_DIR)/lef/$(BANK).lef

# The top built without the diodes at the lanes' edges
ANTENNA_BAD_VARIANT ?= l$(LANES)_final_noantenna
ANTENNA_BAD_RESULTS = $(FLOW_BUILD)/$(OWN_PRODUCT)/$(ANTENNA_BAD_VARIANT)/results/ihp-sg13g2/sentosa_ec/base

# STRICT DECK
# The kit's deck looks for its rule values beside itself, and the copy lies under build, so
# their paths are given on the command line.
ANTENNA_RULE_VALUES = -rd drc_json_default=$(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json \
  -rd drc_json=$(ANTENNA_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

$(ANTENNA_DECK): $(ANTENNA_CHECKS)/strict_deck.py $(ANTENNA_KIT_DECKS)/antenna.drc
	$(ANTENNA_PYTHON) $(ANTENNA_CHECKS)/strict_deck.py $(ANTENNA_KIT_DECKS)/antenna.drc $@

# $(call antenna_run,folder,gds,cell,threads) runs the deck and keeps its exit and time in the
# folder. The report's path must be absolute, or KLayout puts it beside the GDS.
define antenna_run
@if [ ! -f "$(2)" ]; then echo "antenna: $(2) is missing, route the design first"; exit 1; fi
rm -rf $(1)
mkdir -p $(1)
start=$$(date +%s); \
$(ANTENNA_KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(3) \
  -rd report=$(1)/antenna.lyrdb -rd threads=$(4) $(ANTENNA_RULE_VALUES) > $(1)/klayout.log 2>&1; \
echo $$? > $(1)/klayout.status; \
echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

# $(call antenna_judge,folder,cell,def,blocks) reads the report, and passes only on a deck that
# ended well and a report with nothing over the margin
define antenna_judge
$(ANTENNA_PYTHON) $(ANTENNA_CHECKS)/antenna_report.py $(1)/antenna.lyrdb --level $(2) --margin $(ANTENNA_MARGIN) \
  --def $(3) $(foreach block,$(4),--block $(block)) $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) \
  --json $(1)/summary.json > $(1)/summary.txt 2>&1; \
echo $$? > $(1)/judge.status
@cat $(1)/summary.txt
@echo "antenna: $(2) took $$(cat $(1)/seconds) s, KLayout exit $$(cat $(1)/klayout.status)"
endef

define antenna_pass
@if [ "$$(cat $(1)/klayout.status)" != 0 ]; then \
  tail -5 $(1)/klayout.log; echo "antenna: KLayout failed on $(2), see $(1)/klayout.log"; exit 1; \
fi
@if [ "$$(cat $(1)/judge.status)" != 0 ]; then echo "antenna: $(2) failed, see $(1)/summary.txt"; exit 1; fi
@echo "antenna: $(2) passed"
endef

.PHONY: antenna-check antenna-lane antenna-top antenna-check-bad antenna-bad-build antenna-check-bad-wire \
  antenna-check-bad-top-wire

antenna-check: antenna-lane antenna-top

antenna-lane: $(ANTENNA_DECK)
	$(call antenna_run,$(ANTENNA_BUILD)/lane,$(ANTENNA_LANE_GDS),ec_lane,$(ANTENNA_LANE_THREADS))
	$(call antenna_judge,$(ANTENNA_BUILD)/lane,ec_lane,$(ANTENNA_LANE_DEF))
	$(call antenna_pass,$(ANTENNA_BUILD)/lane,ec_lane)

# The lane's DEF places the gates that lie inside a lane of the top.
antenna-top: $(ANTENNA_DECK)
	$(call antenna_run,$(ANTENNA_BUILD)/top,$(ANTENNA_TOP_GDS),sentosa_ec,$(ANTENNA_TOP_THREADS))
	$(call antenna_judge,$(ANTENNA_BUILD)/top,sentosa_ec,$(ANTENNA_TOP_DEF),ec_lane=$(ANTENNA_LANE_DEF))
	$(call antenna_pass,$(ANTENNA_BUILD)/top,sentosa_ec)

# BAD INPUT
# The top without the diodes at the lanes' edges must fail on ratios over the margin. A failed
# KLayout run or an unread report is not a catch.
# Revision 2 is an ECO of the base's layout and has no such build, so its broken copies are
# the long wires below.
antenna-bad-build:
ifeq ($(OWN_VARIANT),base)
	$(MAKE) --no-print-directory gds-top TOP_VARIANT=$(ANTENNA_BAD_VARIANT) LANE_ANTENNA_CELLS=0
else
	@echo "antenna: $(OWN_VARIANT) has no build without the lane antenna cells, see antenna-check-bad-wire and antenna-check-bad-top-wire"
	@exit 1
endif

antenna-check-bad: antenna-bad-build $(ANTENNA_DECK)
	$(call antenna_run,$(ANTENNA_BUILD)/bad_top,$(ANTENNA_BAD_RESULTS)/6_final.gds,sentosa_ec,$(ANTENNA_TOP_THREADS))
	$(call antenna_judge,$(ANTENNA_BUILD)/bad_top,sentosa_ec,$(ANTENNA_BAD_RESULTS)/6_final.def,ec_lane=$(ANTENNA_LANE_DEF))
	@if [ "$$(cat $(ANTENNA_BUILD)/bad_top/klayout.status)" = 0 ] && [ "$$(cat $(ANTENNA_BUILD)/bad_top/judge.status)" = 1 ] \
	  && grep -q '^ANTENNA FAIL sentosa_ec' $(ANTENNA_BUILD)/bad_top/summary.txt; then \
	  echo "antenna: the top without lane antenna cells failed, as it must"; \
	else \
	  echo "antenna: the top without lane antenna cells was not caught, see $(ANTENNA_BUILD)/bad_top"; exit 1; \
	fi

# A lane with a long Metal3 wire drawn out from one input pin, as a top route could bring it,
# must fail alone, because no driver joins that net inside the lane.
ANTENNA_WIRE_PIN ?= operand_bus[100]
ANTENNA_WIRE_LAYER ?= 30

antenna-check-bad-wire: $(ANTENNA_DECK)
	@if [ ! -f "$(ANTENNA_LANE_GDS)" ]; then echo "antenna: $(ANTENNA_LANE_GDS) is missing, route the lane first"; exit 1; fi
	mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_PYTHON) $(ANTENNA_CHECKS)/long_pin_wire.py $(ANTENNA_LANE_GDS) $(ANTENNA_BUILD)/ec_lane_long_wire.gds \
	  --pin '$(ANTENNA_WIRE_PIN)' --layer $(ANTENNA_WIRE_LAYER)
	$(call antenna_run,$(ANTENNA_BUILD)/bad_wire,$(ANTENNA_BUILD)/ec_lane_long_wire.gds,ec_lane,$(ANTENNA_LANE_THREADS))
	$(call antenna_judge,$(ANTENNA_BUILD)/bad_wire,ec_lane,$(ANTENNA_LANE_DEF))
	@if [ "$$(cat $(ANTENNA_BUILD)/bad_wire/klayout.status)" = 0 ] && [ "$$(cat $(ANTENNA_BUILD)/bad_wire/judge.status)" = 1 ] \
	  && grep -q '^ANTENNA FAIL ec_lane' $(ANTENNA_BUILD)/bad_wire/summary.txt \
	  && grep -q 'Ant.b_Metal3' $(ANTENNA_BUILD)/bad_wire/summary.txt; then \
	  echo "antenna: the lane with a long wire at $(ANTENNA_WIRE_PIN) failed, as it must"; \
	else \
	  echo "antenna: the lane with a long wire at $(ANTENNA_WIRE_PIN) was not caught, see $(ANTENNA_BUILD)/bad_wire"; exit 1; \
	fi

# The top with a long Metal3 wire drawn out west from one converter input pin, as the chip's
# route could bring it, must fail in the same way at the port buffer that the pin drives.
ANTENNA_TOP_WIRE_PIN ?= cv_rx_i[5]

antenna-check-bad-top-wire: $(ANTENNA_DECK)
	@if [ ! -f "$(ANTENNA_TOP_GDS)" ]; then echo "antenna: $(ANTENNA_TOP_GDS) is missing, route the design first"; exit 1; fi
	mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_PYTHON) $(ANTENNA_CHECKS)/long_pin_wire.py $(ANTENNA_TOP_GDS) $(ANTENNA_BUILD)/sentosa_ec_long_wire.gds \
	  --pin '$(ANTENNA_TOP_WIRE_PIN)' --layer $(ANTENNA_WIRE_LAYER)
	$(call antenna_run,$(ANTENNA_BUILD)/bad_top_wire,$(ANTENNA_BUILD)/sentosa_ec_long_wire.gds,sentosa_ec,$(ANTENNA_TOP_THREADS))
	$(call antenna_judge,$(ANTENNA_BUILD)/bad_top_wire,sentosa_ec,$(ANTENNA_TOP_DEF),ec_lane=$(ANTENNA_LANE_DEF))
	@if [ "$$(cat $(ANTENNA_BUILD)/bad_top_wire/klayout.status)" = 0 ] && [ "$$(cat $(ANTENNA_BUILD)/bad_top_wire/judge.status)" = 1 ] \
	  && grep -q '^ANTENNA FAIL sentosa_ec' $(ANTENNA_BUILD)/bad_top_wire/summary.txt \
	  && grep -q 'Ant.b_Metal3' $(ANTENNA_BUILD)/bad_top_wire/summary.txt; then \
	  echo "antenna: the top with a long wire at $(ANTENNA_TOP_WIRE_PIN) failed, as it must"; \
	else \
	  echo "antenna: the top with a long wire at $(ANTENNA_TOP_WIRE_PIN) was not caught, see $(ANTENNA_BUILD)/bad_top_wire"; exit 1; \
	fi
