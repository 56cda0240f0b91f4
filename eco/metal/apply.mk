# METAL REVISION SOURCES
# The metal revision (band mask) changes the base revision alone. Its sources are a copy of rtl/, tb/ and
# model/ with the patches in eco/metal/ applied in name order, and the patched model writes its cases.
METAL_SRC := $(BUILD)/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_TOUCHED := $(sort $(shell sed -n 's|^+++ b/||p' $(METAL_PATCHES) /dev/null))
METAL_COPIED := $(wildcard rtl/* tb/*.sv model/*.py model/rmt/*.py $(filter-out rtl/%,$(METAL_TOUCHED)))
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))

.PHONY: metal-src

$(METAL_SRC).sha: $(METAL_COPIED) $(METAL_PATCHES) eco/metal/apply.mk FORCE
	$(call stamp,)

$(METAL_SRC)/applied: $(METAL_SRC).sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for file in $(filter-out rtl/%,$(METAL_COPIED)); do \
	  mkdir -p $(METAL_SRC)/$$(dirname $$file); \
	  cp $$file $(METAL_SRC)/$$file; \
	done
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(METAL_SRC) < $$patch; \
	done
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_SRC)/tests/cases > $(METAL_SRC)/cases.log
	touch $@

$(METAL_RTL_FILES): $(METAL_SRC)/applied ;

metal-src: $(METAL_SRC)/applied
