# ECO SOURCES
# The frozen rtl/ stays as it is. The ECO revision's sources are a copy of it, of the bench and the model,
# and of every other file that a patch in eco/ changes, with all the patches applied in name order. The
# patched model then writes the ECO revision's cases.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOUCHED := $(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES) /dev/null))
ECO_COPIED := $(wildcard rtl/* tb/*.sv model/*.py model/rmt/*.py $(filter-out rtl/%,$(ECO_TOUCHED)))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

$(ECO_SRC).sha: $(ECO_COPIED) $(ECO_PATCHES) eco/apply.mk FORCE
	$(call stamp,)

$(ECO_SRC)/applied: $(ECO_SRC).sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(filter-out rtl/%,$(ECO_COPIED)); do \
	  mkdir -p $(ECO_SRC)/$$(dirname $$file); \
	  cp $$file $(ECO_SRC)/$$file; \
	done
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

eco-src: $(ECO_SRC)/applied
