HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
include $(HANDOFF_ROOT)/tools/views.mk

# Each product's hand-off has a folder of its own. The lane's files are written once, into a
# folder of the lane, and copied into each product's.
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_PRODUCTS ?= $(PRODUCTS)
HANDOFF_DIR = $(HANDOFF_OUT)/$(PRODUCT)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LANE_DIR = $(HANDOFF_OUT)/ec_lane
HANDOFF_LANE_WORK = $(HANDOFF_LANE_DIR)/work
HANDOFF_JOBS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON),python3)
HANDOFF_CHECK = $(HANDOFF_ROOT)/checks/views
VIEWS_SCRIPT ?= $(HANDOFF_ROOT)/flow/common/abstract.tcl

# INPUTS
# The routed databases and sign-off's extraction of them are read where they lie and never
# rebuilt from here, so a missing one fails. The run names go into the manifest.
handoff_top_run_sentosa_ec = top r17
handoff_top_run_sentosa_ec_l4 = l4 r3
HANDOFF_TOP_RUN ?= $(or $(handoff_top_run_$(PRODUCT)),unrecorded run)
HANDOFF_LANE_RUN ?= lane r5
HANDOFF_TOP_RESULTS = $(TOP_FINAL_RESULTS)
HANDOFF_CONSTRAINTS = $(HANDOFF_ROOT)/constraints
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_SIGNOFF)/$(PRODUCT)/parasitics
HANDOFF_LANE_PARASITICS ?= $(HANDOFF_SIGNOFF)/ec_lane/parasitics

# Every functional mode and scan shift gets a timing view at each corner.
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func_a func_a112 func_b shift
handoff_extraction_slow = slow_1p08V_125C
handoff_extraction_typ = typ_1p20V_25C
handoff_extraction_fast = fast_1p32V_m40C

# LIBRARIES
# The SRAMs have no -40 C view, so their -55 C one stands in at the fast corner, as in sign-off.
handoff_sram_corner_slow = slow_1p08V_125C
handoff_sram_corner_typ = typ_1p20V_25C
handoff_sram_corner_fast = fast_1p32V_m55C
handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_extraction_$(1)).lib
handoff_sram = $(SRAM_DIR)/lib/$(1)_$(handoff_sram_corner_$(2)).lib
# $(call handoff_top_libs,corner[,mode]): the top's shift view links the lane's shift view.
handoff_lane_view = $(HANDOFF_DIR)/lib/ec_lane_$(if $(filter shift,$(2)),shift_)$(1).lib
handoff_top_libs = $(call handoff_cells,$(1)) $(call handoff_sram,$(CAPTURE_RAM),$(1)) \
  $(call handoff_sram,$(DELAY_RAM),$(1)) $(call handoff_lane_view,$(1),$(2))
handoff_lane_libs = $(call handoff_cells,$(1)) $(call handoff_sram,$(BANK),$(1))
handoff_flat_libs = $(call handoff_cells,$(1)) $(foreach ram,$(CAPTURE_RAM) $(DELAY_RAM) $(BANK),$(call handoff_sram,$(ram),$(1)))
HANDOFF_FLAT_LEFS = $(STD_LEFS) $(foreach ram,$(CAPTURE_RAM) $(DELAY_RAM) $(BANK),$(SRAM_DIR)/lef/$(ram).lef)
handoff_library_key_slow = SLOW_LIB_FILES
handoff_library_key_typ = TYP_LIB_FILES
handoff_library_key_fast = FAST_LIB_FILES

HANDOFF_TOP_INPUTS = $(foreach suffix,odb def v gds sdc,$(HANDOFF_TOP_RESULTS)/6_final.$(suffix)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_$(corner)).spef)
HANDOFF_LANE_INPUTS = $(foreach suffix,odb def v gds sdc,$(LANE_RESULTS)/6_final.$(suffix)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_PARASITICS)/$(handoff_extraction_$(corner)).spef)

# FILES
HANDOFF_TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/sentosa_ec_$(mode)_$(corner).lib))
HANDOFF_LANE_FILES = gds/ec_lane.gds lef/ec_lane.lef netlist/ec_lane.v \
  $(foreach corner,$(HANDOFF_CORNERS),lib/ec_lane_$(corner).lib lib/ec_lane_shift_$(corner).lib \
    spef/ec_lane_$(handoff_extraction_$(corner)).spef)
HANDOFF_FILES = $(HANDOFF_DIR)/gds/sentosa_ec.gds $(HANDOFF_DIR)/lef/sentosa_ec.lef $(HANDOFF_TOP_LIBS) \
  $(HANDOFF_DIR)/netlist/sentosa_ec.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/sentosa_ec_$(handoff_extraction_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/sentosa_ec_$(mode).sdc) \
  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_FILES))

# $(call handoff_note,folder,file,made from,run) records a file's origin for the folder's manifest.
handoff_note = mkdir -p $(1)/work/manifest && echo '$(patsubst $(1)/%,%,$(2))|$(3)|$(4)' \
  > $(1)/work/manifest/$(notdir $(2)).txt

# $(call handoff_copy,folder,from,to,run)
define handoff_copy
mkdir -p $(dir $(3))
cp $(2) $(3)
$(call handoff_note,$(1),$(3),$(patsubst $(HANDOFF_ROOT)/%,%,$(2)),$(4))
endef

.PHONY: handoff handoff-lane handoff-product handoff-files handoff-manifest views-check views-timing views-layout \
  views-trace handoff-bad handoff-bad-product handoff-bad-lane

# $(call handoff_inputs,files,parasitics,netlist) stops on a missing input, or on extraction
# older than the routed netlist.
define handoff_inputs
@for file in $(1); do \
  if [ ! -f "$$file" ]; then echo "handoff: $$file is missing; route both levels and run sign-off first"; exit 1; fi; \
done
@for spef in $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(handoff_extraction_$(corner)).spef); do \
  if [ "$$spef" -ot $(3) ]; then \
    echo "handoff: $$spef is older than the routed netlist, run sign-off's extraction again"; exit 1; \
  fi; \
done
endef

# The folders are built afresh each time, so each manifest lists exactly what one run made.
# The lane's files are finished before either product starts, so no two makes write them.
handoff:
	rm -rf $(HANDOFF_OUT)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-lane
	status=0; \
	for product in $(HANDOFF_PRODUCTS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) PRODUCT=$$product handoff-product || status=1; \
	done; \
	for product in $(HANDOFF_PRODUCTS); do \
	  echo "handoff $$product: $$(cat $(HANDOFF_OUT)/$$product/work/check.status 2>/dev/null || echo 'not built')"; \
	done; \
	exit $$status

handoff-lane:
	$(call handoff_inputs,$(HANDOFF_LANE_INPUTS),$(HANDOFF_LANE_PARASITICS),$(LANE_RESULTS)/6_final.v)
	mkdir -p $(HANDOFF_LANE_WORK)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) $(addprefix $(HANDOFF_LANE_DIR)/,$(HANDOFF_LANE_FILES))

handoff-product:
	$(call handoff_inputs,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_PARASITICS),$(HANDOFF_TOP_RESULTS)/6_final.v)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) handoff-files
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) views-check; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "views check: PASS" > $(HANDOFF_WORK)/check.status; \
	  else echo "views check: FAIL" > $(HANDOFF_WORK)/check.status; fi; \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-manifest && exit $$status

handoff-files: $(HANDOFF_FILES)

# LANE FILES IN A PRODUCT
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_FILES)): $(HANDOFF_DIR)/%: $(HANDOFF_LANE_DIR)/%
	mkdir -p $(dir $@) $(HANDOFF_WORK)/manifest
	cp $< $@
	cp $(HANDOFF_LANE_WORK)/manifest/$(notdir $@).txt $(HANDOFF_WORK)/manifest/

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/gds/sentosa_ec.gds:
	$(call handoff_copy,$(HANDOFF_DIR),$(HANDOFF_TOP_RESULTS)/6_final.gds,$@,$(HANDOFF_TOP_RUN))

$(HANDOFF_LANE_DIR)/gds/ec_lane.gds:
	$(call handoff_copy,$(HANDOFF_LANE_DIR),$(LANE_RESULTS)/6_final.gds,$@,$(HANDOFF_LANE_RUN))

$(HANDOFF_DIR)/netlist/sentosa_ec.v:
	$(call handoff_copy,$(HANDOFF_DIR),$(HANDOFF_TOP_RESULTS)/6_final.v,$@,$(HANDOFF_TOP_RUN))

$(HANDOFF_LANE_DIR)/netlist/ec_lane.v:
	$(call handoff_copy,$(HANDOFF_LANE_DIR),$(LANE_RESULTS)/6_final.v,$@,$(HANDOFF_LANE_RUN))

# PARASITICS
$(HANDOFF_DIR)/spef/sentosa_ec_%.spef:
	$(call handoff_copy,$(HANDOFF_DIR),$(HANDOFF_TOP_PARASITICS)/$*.spef,$@,$(HANDOFF_TOP_RUN))

$(HANDOFF_LANE_DIR)/spef/ec_lane_%.spef:
	$(call handoff_copy,$(HANDOFF_LANE_DIR),$(HANDOFF_LANE_PARASITICS)/$*.spef,$@,$(HANDOFF_LANE_RUN))

# CONSTRAINTS
# Each mode's file sources its neighbours. Integration gets them as one file a mode, with the
# reasons beside the exceptions, and the timing views are written from the same file.
$(HANDOFF_DIR)/sdc/sentosa_ec_%.sdc: $(HANDOFF_CONSTRAINTS)/sentosa_ec_%.sdc
	mkdir -p $(dir $@)
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/flatten_sdc.py $< $@
	$(call handoff_note,$(HANDOFF_DIR),$@,$(patsubst $(HANDOFF_ROOT)/%,%,$<) and the files it sources,commit)

# TIMING VIEWS AND ABSTRACTS
# One corner a session, since a session that holds several writes the slow clock-to-output
# into every view. The driving cells are taken out of the mode's whole constraint set.
# $(call handoff_view,work folder,design,results,constraints,corner,view name,libraries,parasitics,lef)
define handoff_view
mkdir -p $(1)/views
SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(1)/views \
DESIGN_NAME=$(2) RESULTS_DIR=$(3) VIEWS_STAGE=6_final $(if $(4),VIEWS_SDC=$(4)) $(if $(10),VIEWS_UNTIMED_PORTS='$(10)') CORNERS=$(5) VIEWS_NAME=$(6) \
$(handoff_library_key_$(5))='$(7)' VIEWS_SPEF=$(8) VIEWS_LEF=$(9) VIEWS_OPEN_LAYERS= VIEWS_DIR=$(1)/views \
$(VIEWS_RUN) $(VIEWS_SCRIPT) > $(1)/views/$(6).log 2>&1 \
  || { tail -20 $(1)/views/$(6).log; echo "handoff: the session for $(6) failed"; exit 1; }
endef

# The top's views link the lane's views of this hand-off, so that both levels are timed on
# sign-off's extraction as in flat timing. The lane's flow views, on which the top was routed,
# come from the router's extraction and read a chain's last lane flop about 0.1 ns early at
# scan_out in shift.
# $(call handoff_top_view,mode,corner)
define handoff_top_view
$(call handoff_view,$(HANDOFF_WORK),sentosa_ec,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/sdc/sentosa_ec_$(1).sdc,$(2),sentosa_ec_$(1)_$(2),$(call handoff_top_libs,$(2),$(1)),$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_$(2)).spef,)
mkdir -p $(HANDOFF_DIR)/lib
cp $(HANDOFF_WORK)/views/sentosa_ec_$(1)_$(2).lib $(HANDOFF_DIR)/lib/
$(call handoff_note,$(HANDOFF_DIR),$(HANDOFF_DIR)/lib/sentosa_ec_$(1)_$(2).lib,routed database; sdc/sentosa_ec_$(1).sdc without driving cells; sign-off extraction $(handoff_extraction_$(2)),$(HANDOFF_TOP_RUN))
endef

define handoff_mode_rule
$(HANDOFF_DIR)/lib/sentosa_ec_$(1)_%.lib: $(HANDOFF_DIR)/sdc/sentosa_ec_$(1).sdc $(call handoff_lane_view,%,$(1))
	$$(call handoff_top_view,$(1),$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rule,$(mode))))

# The lane's views come from the constraint set that its flow wrote, which is already flat.
# Those constraints hold scan_en at 0, and the functional views leave scan_in untimed, as flat
# timing does: the view would otherwise keep the first scan flop's checks at scan_in, which a
# four-lane top, whose chains begin in the lanes, carried to scan_in[4] to [7] of its own views.
$(HANDOFF_LANE_DIR)/lib/ec_lane_%.lib:
	$(call handoff_view,$(HANDOFF_LANE_WORK),ec_lane,$(LANE_RESULTS),,$*,ec_lane_$*,$(call handoff_lane_libs,$*),$(HANDOFF_LANE_PARASITICS)/$(handoff_extraction_$*).spef,,scan_in)
	mkdir -p $(dir $@)
	cp $(HANDOFF_LANE_WORK)/views/ec_lane_$*.lib $@
	$(call handoff_note,$(HANDOFF_LANE_DIR),$@,routed database; func constraints as the lane flow wrote them without driving cells; sign-off extraction $(handoff_extraction_$*),$(HANDOFF_LANE_RUN))

# The lane's functional constraints hold scan_en at 0, so its functional views have no scan_en
# arcs, and a top's shift view linked to them missed flat timing at scan_en by up to 0.44 ns
# (the first 2.0 layout), where the lane's own scan_en paths are the longest. The top's shift
# view links a lane view written from the lane's shift constraints as sign-off read them at the
# same corner, which are flat and hold each port's reference register.
handoff_lane_shift_sdc = $(HANDOFF_SIGNOFF)/ec_lane/timing/shift/$(handoff_extraction_$(1))/effective.sdc
$(HANDOFF_LANE_DIR)/lib/ec_lane_shift_%.lib:
	@test -f $(call handoff_lane_shift_sdc,$*) || { echo "handoff: $(call handoff_lane_shift_sdc,$*) is missing; run the lane's sign-off first"; exit 1; }
	$(call handoff_view,$(HANDOFF_LANE_WORK),ec_lane,$(LANE_RESULTS),$(call handoff_lane_shift_sdc,$*),$*,ec_lane_shift_$*,$(call handoff_lane_libs,$*),$(HANDOFF_LANE_PARASITICS)/$(handoff_extraction_$*).spef,)
	mkdir -p $(dir $@)
	cp $(HANDOFF_LANE_WORK)/views/ec_lane_shift_$*.lib $@
	$(call handoff_note,$(HANDOFF_LANE_DIR),$@,routed database; shift constraints as sign-off read them at $(handoff_extraction_$*) without driving cells; sign-off extraction $(handoff_extraction_$*),$(HANDOFF_LANE_RUN))

# Each abstract keeps TopMetal1 obstructed for the chip, so it differs from the lane's own
# abstract, on which the top is routed.
$(HANDOFF_DIR)/lef/sentosa_ec.lef: $(HANDOFF_DIR)/sdc/sentosa_ec_func_a.sdc $(HANDOFF_DIR)/lib/ec_lane_slow.lib
	mkdir -p $(dir $@)
	$(call handoff_view,$(HANDOFF_WORK),sentosa_ec,$(HANDOFF_TOP_RESULTS),$<,slow,sentosa_ec_abstract,$(call handoff_top_libs,slow),$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_slow).spef,$@)
	$(call handoff_note,$(HANDOFF_DIR),$@,routed database,$(HANDOFF_TOP_RUN))

$(HANDOFF_LANE_DIR)/lef/ec_lane.lef:
	mkdir -p $(dir $@)
	$(call handoff_view,$(HANDOFF_LANE_WORK),ec_lane,$(LANE_RESULTS),,slow,ec_lane_abstract,$(call handoff_lane_libs,slow),$(HANDOFF_LANE_PARASITICS)/$(handoff_extraction_slow).spef,$@)
	$(call handoff_note,$(HANDOFF_LANE_DIR),$@,routed database,$(HANDOFF_LANE_RUN))

# MANIFEST
handoff-manifest:
	@{ \
	  echo "sentosa-ec hand-off views"; \
	  echo; \
	  echo "product: $(PRODUCT), $(LANES) lanes, top module sentosa_ec"; \
	  echo "commit: $$(git -C $(HANDOFF_ROOT) rev-parse HEAD)"; \
	  changed=$$(git -C $(HANDOFF_ROOT) status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "working tree: clean"; \
	  else echo "working tree: dirty, $$changed files changed or new:"; \
	    git -C $(HANDOFF_ROOT) status --porcelain | sed 's/^/  /'; fi; \
	  echo "layouts: $(HANDOFF_TOP_RUN) from $(HANDOFF_TOP_RESULTS), $(HANDOFF_LANE_RUN) from $(LANE_RESULTS)"; \
	  echo "modes: $(HANDOFF_MODES), each at $(HANDOFF_CORNERS)"; \
	  echo "parasitics: $(HANDOFF_TOP_PARASITICS), $(HANDOFF_LANE_PARASITICS)"; \
	  echo "lane views linked by the top's views: lib/ec_lane_*.lib, written once in ../ec_lane for every product"; \
	  echo "$$(cat $(HANDOFF_WORK)/check.status 2>/dev/null || echo 'views check: not run'), reports in work/check"; \
	  echo; \
	  printf '%-40s %12s  %-16s  %-8s  %s\n' file bytes sha256 run "made from"; \
	  cat $(HANDOFF_WORK)/manifest/*.txt | sort | while IFS='|' read -r file origin run; do \
	    printf '%-40s %12s  %-16s  %-8s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	      $$(sha256sum $(HANDOFF_DIR)/$$file | cut -c1-16) "$$run" "$$origin"; \
	  done; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@missing=0; for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	  grep -q "^$$file " $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff: $$file is not in the manifest"; missing=1; }; \
	done; exit $$missing
	@echo "handoff: $(HANDOFF_DIR)/MANIFEST.txt"

# VIEWS CHECK
# Each top view is timed at its ports inside a wrapper, on the port constraints of the flat
# session, and held to flat timing of both routed netlists on sign-off's extraction.
HANDOFF_CHECK_CORNERS ?= slow typ fast
HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/check
HANDOFF_CHECK_STEMS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode)_$(corner)))

# The stem of a check's session is MODE_CORNER.
handoff_corner_of = $(lastword $(subst _, ,$(1)))
handoff_mode_of = $(patsubst %_$(call handoff_corner_of,$(1)),%,$(1))

# $(call views_flat,folder,stem) times the flat design in the stem's mode and corner.
define views_flat
mkdir -p $(1)
VIEWS_MODE=$(call handoff_mode_of,$(2)) VIEWS_CORNER=$(call handoff_corner_of,$(2)) VIEWS_REPORT=$(1)/$(2).flat.rpt \
VIEWS_WRITTEN_SDC=$(1)/$(2).written.sdc VIEWS_LIBS='$(call handoff_flat_libs,$(call handoff_corner_of,$(2)))' \
VIEWS_LEFS='$(HANDOFF_FLAT_LEFS)' VIEWS_TOP_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v VIEWS_LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
VIEWS_TOP_SPEF=$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_$(call handoff_corner_of,$(2))).spef \
VIEWS_LANE_SPEF=$(HANDOFF_LANE_PARASITICS)/$(handoff_extraction_$(call handoff_corner_of,$(2))).spef \
VIEWS_MODE_SDC=$(HANDOFF_CONSTRAINTS)/sentosa_ec_$(call handoff_mode_of,$(2)).sdc VIEWS_LANES=$(LANES) \
$(if $(VIEWS_TRACE_PORTS),VIEWS_TRACE_PORTS='$(VIEWS_TRACE_PORTS)' VIEWS_TRACE_REPORT=$(1)/$(2).flat.trace) \
$(VIEWS_RUN) $(HANDOFF_CHECK)/flat_ports.tcl > $(1)/$(2).flat.log 2>&1 \
  || { tail -20 $(1)/$(2).flat.log; echo "views: the flat session for $(2) failed"; exit 1; }
endef

# $(call views_model,folder,stem,view) times a view at its ports in the stem's mode and corner.
define views_model
VIEWS_MODE=$(call handoff_mode_of,$(2)) VIEWS_CORNER=$(call handoff_corner_of,$(2)) VIEWS_REPORT=$(1)/$(2).model.rpt \
VIEWS_LIBS='$(call handoff_cells,$(call handoff_corner_of,$(2))) $(3)' VIEWS_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v \
VIEWS_PORT_SDC=$(1)/$(2).ports.sdc \
$(if $(VIEWS_TRACE_PORTS),VIEWS_TRACE_PORTS='$(VIEWS_TRACE_PORTS)' VIEWS_TRACE_REPORT=$(1)/$(2).model.trace) \
$(VIEWS_RUN) $(HANDOFF_CHECK)/model_ports.tcl > $(1)/$(2).model.log 2>&1 \
  || { tail -20 $(1)/$(2).model.log; echo "views: the session on the view for $(2) failed"; exit 1; }
endef

.PRECIOUS: $(HANDOFF_CHECK_DIR)/%.flat.rpt $(HANDOFF_CHECK_DIR)/%.ports.sdc

$(HANDOFF_CHECK_DIR)/%.flat.rpt:
	$(call views_flat,$(HANDOFF_CHECK_DIR),$*)

$(HANDOFF_CHECK_DIR)/%.ports.sdc: $(HANDOFF_CHECK_DIR)/%.flat.rpt
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py ports --sdc $(HANDOFF_CHECK_DIR)/$*.written.sdc --output $@

$(HANDOFF_CHECK_DIR)/wrapper.v:
	mkdir -p $(dir $@)
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py wrapper --netlist $(HANDOFF_TOP_RESULTS)/6_final.v \
	  --module sentosa_ec --output $@

$(HANDOFF_CHECK_DIR)/%.model.rpt: $(HANDOFF_CHECK_DIR)/%.ports.sdc $(HANDOFF_CHECK_DIR)/wrapper.v $(HANDOFF_DIR)/lib/sentosa_ec_%.lib
	$(call views_model,$(HANDOFF_CHECK_DIR),$*,$(HANDOFF_DIR)/lib/sentosa_ec_$*.lib)

views-timing: $(foreach stem,$(HANDOFF_CHECK_STEMS),$(HANDOFF_CHECK_DIR)/$(stem).model.rpt)
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py timing --reports $(HANDOFF_CHECK_DIR) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CHECK_CORNERS) > $(HANDOFF_CHECK_DIR)/timing.txt; status=$$?; cat $(HANDOFF_CHECK_DIR)/timing.txt; exit $$status

# TRACE
# make views-trace VIEWS_TRACE_PORTS='cv_ref_i[5] psel' VIEWS_TRACE_STEMS=func_b_slow writes, for
# each port, the setup and hold paths of both sessions with loads and slews, after make handoff.
VIEWS_TRACE_STEMS ?= func_a_slow
HANDOFF_TRACE_DIR = $(HANDOFF_WORK)/trace
views-trace:
	@test -n "$(VIEWS_TRACE_PORTS)" || { echo "views: name the ports in VIEWS_TRACE_PORTS"; exit 1; }
	rm -rf $(HANDOFF_TRACE_DIR)
	mkdir -p $(HANDOFF_TRACE_DIR)
	for stem in $(VIEWS_TRACE_STEMS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) HANDOFF_CHECK_DIR=$(HANDOFF_TRACE_DIR) \
	    $(HANDOFF_TRACE_DIR)/$$stem.model.rpt || exit 1; \
	done
	@ls $(HANDOFF_TRACE_DIR)/*.trace

# Both abstracts must block every layer up to TopMetal1 and leave TopMetal2 to the chip.
HANDOFF_OBSTRUCTED = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
views-layout: $(HANDOFF_DIR)/lef/sentosa_ec.lef $(HANDOFF_DIR)/lef/ec_lane.lef
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py layout --lef $(HANDOFF_DIR)/lef/sentosa_ec.lef \
	  --def $(HANDOFF_TOP_RESULTS)/6_final.def --macro sentosa_ec --obstructed $(HANDOFF_OBSTRUCTED) --free TopMetal2 \
	  > $(HANDOFF_CHECK_DIR)/layout_sentosa_ec.txt || status=1; \
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py layout --lef $(HANDOFF_DIR)/lef/ec_lane.lef \
	  --def $(LANE_RESULTS)/6_final.def --macro ec_lane --obstructed $(HANDOFF_OBSTRUCTED) --free TopMetal2 \
	  > $(HANDOFF_CHECK_DIR)/layout_ec_lane.txt || status=1; \
	cat $(HANDOFF_CHECK_DIR)/layout_sentosa_ec.txt $(HANDOFF_CHECK_DIR)/layout_ec_lane.txt; exit $$status

views-check:
	status=0; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) views-timing || status=1; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) views-layout || status=1; \
	exit $$status

# BROKEN COPIES
# Each must fail the check for its own reason. The func_b views held to func_a flat timing at
# the slow corner time the converter ports against clk_b. The shift view at the slow corner,
# written on the lane's flow views, misses flat timing at the scan outputs of the chains that
# end in a lane. The shift view written on the lane's functional hand-off view, which leaves
# scan_in untimed, has no timed path at the scan inputs of the chains that begin in a lane. An
# abstract of the top with clk_a moved one pin pitch north no longer matches the routed DEF.
# These run for each product. The lane's own abstract, on which the tops are routed, leaves
# TopMetal1 open, and runs once.
# No chain of sentosa_ec_l4 ends in a lane, so its shift view on the lane's flow views reads
# flat timing within the tolerance: that copy is not caught there, a listed miss (README, Known
# weaknesses), whose outcome is printed without failing the target. No chain of sentosa_ec
# begins in a lane, so the functional-view copy is judged on sentosa_ec_l4 alone.
handoff_bad_flow_lane_miss_sentosa_ec_l4 = listed
handoff_bad_func_lane_sentosa_ec_l4 = run
HANDOFF_BAD_DIR = $(HANDOFF_WORK)/bad
HANDOFF_LANE_BAD_DIR = $(HANDOFF_LANE_WORK)/bad

# $(call views_bad,folder,name,expected line) runs one broken copy, whose check has written
# folder/name.txt and returned status in the shell variable status.
define views_bad
if [ $$status -eq 0 ]; then echo "views: the $(2) copy passed, see $(1)/$(2).txt"; exit 1; fi; \
if grep -qE '$(3)' $(1)/$(2).txt; then grep -E '$(3)' $(1)/$(2).txt | head -3; \
  echo "views: the $(2) copy failed, as it must"; \
else grep '^FAIL' $(1)/$(2).txt | head -3; \
  echo "views: the $(2) copy failed for another reason, see $(1)/$(2).txt"; exit 1; fi
endef

# $(call views_listed_miss,folder,name) prints the outcome of a broken copy that is a listed miss.
define views_listed_miss
if [ $$status -eq 0 ]; then echo "views: the $(2) copy passed on $(PRODUCT) (a listed miss) - see $(1)/$(2).txt"; \
else grep '^FAIL' $(1)/$(2).txt | head -3; echo "views: the $(2) copy failed on $(PRODUCT)"; fi
endef

handoff-bad:
	status=0; \
	for product in $(HANDOFF_PRODUCTS); do \
	  echo "views: broken copies of $$product"; \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) PRODUCT=$$product handoff-bad-product || status=1; \
	done; \
	echo "views: broken copy of the lane"; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-bad-lane || status=1; \
	exit $$status

handoff-bad-product: $(HANDOFF_CHECK_DIR)/func_a_slow.flat.rpt $(HANDOFF_CHECK_DIR)/func_a_slow.ports.sdc $(HANDOFF_CHECK_DIR)/wrapper.v \
  $(HANDOFF_DIR)/lib/sentosa_ec_func_b_slow.lib $(HANDOFF_DIR)/lef/sentosa_ec.lef \
  $(HANDOFF_CHECK_DIR)/shift_slow.flat.rpt $(HANDOFF_CHECK_DIR)/shift_slow.ports.sdc $(HANDOFF_DIR)/sdc/sentosa_ec_shift.sdc
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)/mode
	cp $(HANDOFF_CHECK_DIR)/func_a_slow.flat.rpt $(HANDOFF_CHECK_DIR)/func_a_slow.written.sdc \
	  $(HANDOFF_CHECK_DIR)/func_a_slow.ports.sdc $(HANDOFF_BAD_DIR)/mode
	$(call views_model,$(HANDOFF_BAD_DIR)/mode,func_a_slow,$(HANDOFF_DIR)/lib/sentosa_ec_func_b_slow.lib)
	@$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py timing --reports $(HANDOFF_BAD_DIR)/mode --modes func_a \
	  --corners slow > $(HANDOFF_BAD_DIR)/mode.txt; status=$$?; \
	  $(call views_bad,$(HANDOFF_BAD_DIR),mode,^FAIL func_a slow converter .* is timed from clk_. to clk_b in the view)
	mkdir -p $(HANDOFF_BAD_DIR)/lane
	cp $(HANDOFF_CHECK_DIR)/shift_slow.flat.rpt $(HANDOFF_CHECK_DIR)/shift_slow.written.sdc \
	  $(HANDOFF_CHECK_DIR)/shift_slow.ports.sdc $(HANDOFF_BAD_DIR)/lane
	$(call handoff_view,$(HANDOFF_WORK),sentosa_ec,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/sdc/sentosa_ec_shift.sdc,slow,sentosa_ec_shift_slow_flow_lane,$(patsubst $(HANDOFF_DIR)/lib/%,$(LANE_FINAL_VIEWS)/%,$(call handoff_top_libs,slow)),$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_slow).spef,)
	$(call views_model,$(HANDOFF_BAD_DIR)/lane,shift_slow,$(HANDOFF_WORK)/views/sentosa_ec_shift_slow_flow_lane.lib)
	@$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py timing --reports $(HANDOFF_BAD_DIR)/lane --modes shift \
	  --corners slow > $(HANDOFF_BAD_DIR)/lane.txt; status=$$?; \
	  $(if $(handoff_bad_flow_lane_miss_$(PRODUCT)),$(call views_listed_miss,$(HANDOFF_BAD_DIR),lane),$(call views_bad,$(HANDOFF_BAD_DIR),lane,^FAIL shift slow scan clock-to-output max: scan_out.* over))
ifneq ($(handoff_bad_func_lane_$(PRODUCT)),)
	mkdir -p $(HANDOFF_BAD_DIR)/func_lane
	cp $(HANDOFF_CHECK_DIR)/shift_slow.flat.rpt $(HANDOFF_CHECK_DIR)/shift_slow.written.sdc \
	  $(HANDOFF_CHECK_DIR)/shift_slow.ports.sdc $(HANDOFF_BAD_DIR)/func_lane
	$(call handoff_view,$(HANDOFF_WORK),sentosa_ec,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/sdc/sentosa_ec_shift.sdc,slow,sentosa_ec_shift_slow_func_lane,$(call handoff_top_libs,slow),$(HANDOFF_TOP_PARASITICS)/$(handoff_extraction_slow).spef,)
	$(call views_model,$(HANDOFF_BAD_DIR)/func_lane,shift_slow,$(HANDOFF_WORK)/views/sentosa_ec_shift_slow_func_lane.lib)
	@$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py timing --reports $(HANDOFF_BAD_DIR)/func_lane --modes shift \
	  --corners slow > $(HANDOFF_BAD_DIR)/func_lane.txt; status=$$?; \
	  $(call views_bad,$(HANDOFF_BAD_DIR),func_lane,^FAIL shift slow scan (setup|hold): scan_in.* has no timed path in the view)
endif
	perl -0pe 's/(PIN clk_a\n.*?RECT +\S+ +)(\S+)( +\S+ +)(\S+)/$$1 . ($$2 + 3.36) . $$3 . ($$4 + 3.36)/se' $(HANDOFF_DIR)/lef/sentosa_ec.lef \
	  > $(HANDOFF_BAD_DIR)/sentosa_ec_moved_pin.lef
	@$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py layout --lef $(HANDOFF_BAD_DIR)/sentosa_ec_moved_pin.lef \
	  --def $(HANDOFF_TOP_RESULTS)/6_final.def --macro sentosa_ec --obstructed $(HANDOFF_OBSTRUCTED) --free TopMetal2 \
	  > $(HANDOFF_BAD_DIR)/pin.txt; status=$$?; \
	  $(call views_bad,$(HANDOFF_BAD_DIR),pin,^FAIL layout sentosa_ec: pin clk_a differs)

handoff-bad-lane:
	rm -rf $(HANDOFF_LANE_BAD_DIR)
	mkdir -p $(HANDOFF_LANE_BAD_DIR)
	@$(HANDOFF_PYTHON) $(HANDOFF_CHECK)/check_views.py layout --lef $(LANE_FINAL_VIEWS)/ec_lane.lef \
	  --def $(LANE_RESULTS)/6_final.def --macro ec_lane --obstructed $(HANDOFF_OBSTRUCTED) --free TopMetal2 \
	  > $(HANDOFF_LANE_BAD_DIR)/open.txt; status=$$?; \
	  $(call views_bad,$(HANDOFF_LANE_BAD_DIR),open,^FAIL layout ec_lane: TopMetal1 is not obstructed)
