# REVISION 2 SOURCES
# A patched copy of the released sources, with vectors written by the patched model.
REV2_BUILD = $(ROOT)/build/rev2
REV2_SRC = $(REV2_BUILD)/src
REV2_COPIED = $(sort $(wildcard $(addprefix $(ROOT)/,rtl/*.sv tb/*.sv model/*.py tests/cases/* constraints/*.sdc)))

# Patches go on in a fixed order, any others after them by name.
REV2_PATCH_ORDER = rtl model tb constraints
REV2_NAMED_PATCHES = $(wildcard $(foreach part,$(REV2_PATCH_ORDER),$(ROOT)/eco/rev2/$(part).patch))
REV2_PATCHES = $(REV2_NAMED_PATCHES) $(filter-out $(REV2_NAMED_PATCHES),$(sort $(wildcard $(ROOT)/eco/rev2/*.patch)))

REV2_STAMP := $(call stamp,rev2-sources,$(REV2_COPIED) $(REV2_PATCHES) $(ROOT)/eco/eco.mk,\
  patches=$(notdir $(REV2_PATCHES)))

.PHONY: rev2-sources rev2-model-check rev2-model-check-bad
rev2-sources: $(REV2_SRC)/sources.done

# A patch must apply exactly, with neither fuzz nor offset, because it was made against these
# frozen files and anything else means that it no longer fits them.
$(REV2_SRC)/sources.done: $(REV2_STAMP)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cd $(ROOT) && cp --parents $(patsubst $(ROOT)/%,%,$(REV2_COPIED)) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  echo "rev2: applying $$patch"; \
	  patch -d $(REV2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(REV2_BUILD)/patch.log 2>&1; status=$$?; \
	  cat $(REV2_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q 'offset\|fuzz' $(REV2_BUILD)/patch.log; then \
	    echo "rev2: $$patch does not apply cleanly to the released files"; exit 1; \
	  fi; \
	done
	cd $(REV2_SRC) && $(PYTHON) model/gen_cases.py > $(REV2_BUILD)/gen_cases.log 2>&1 \
	  || { cat $(REV2_BUILD)/gen_cases.log; exit 1; }
	touch $@

# VECTOR CHECK
# Revision 2's vectors must equal the committed ones except where OUT_CLIP or ID.VERSION
# explains the difference.
rev2-model-check: rev2-sources
	$(PYTHON) $(ROOT)/eco/rev2/check_vectors.py --base $(ROOT)/tests/cases --revision $(REV2_SRC)/tests/cases

# The same check must fail on a copy with one expected output word changed.
REV2_BAD_CASES = $(REV2_BUILD)/bad_cases
rev2-model-check-bad: rev2-sources
	rm -rf $(REV2_BAD_CASES)
	mkdir -p $(REV2_BAD_CASES)
	cp $(REV2_SRC)/tests/cases/* $(REV2_BAD_CASES)/
	perl -i -pe 's/^(.)/sprintf("%x", hex($$1) ^ 1)/e if $$. == 2' $(REV2_BAD_CASES)/live.expect.hex
	! $(PYTHON) $(ROOT)/eco/rev2/check_vectors.py --base $(ROOT)/tests/cases --revision $(REV2_BAD_CASES) \
	  > $(REV2_BUILD)/model_bad.log 2>&1
	grep '^FAIL: live.expect.hex' $(REV2_BUILD)/model_bad.log
