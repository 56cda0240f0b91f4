SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

THREADS := 8
export THREADS

# PRODUCTS
# The 2.0 products build in build/ at the RTL's default P. The compact derivative (PRODUCT=compact) takes
# its defines and core period from its design file and builds in build/compact with its own layout settings.
PRODUCT ?= base
ifeq ($(PRODUCT),compact)
BUILD := build/compact
DESIGN_FILE := signoff/compact.json
PRODUCT_SETTINGS := flow/compact.tcl
SIGNOFF_CONFIG := signoff/rmt_compact.toml
SIGNOFF_NAME := rmt-compact
FEED_POINTS := signoff/feed_points_compact.toml
else
BUILD := build
DESIGN_FILE := design.json
PRODUCT_SETTINGS :=
SIGNOFF_CONFIG := signoff/rmt_fast.toml
SIGNOFF_NAME := rmt-base
FEED_POINTS := signoff/feed_points.toml
endif
export PRODUCT_SETTINGS
RTL_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print(" ".join(f"{k}={v}" for k, v in d.get("defines", {}).items()))')
ifeq ($(PRODUCT),compact)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
export CORE_PERIOD_NS
endif
PRODUCT_KEY := $(RTL_DEFINES) $(CORE_PERIOD_NS)

SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
LAYOUT_DIR := $(BUILD)/layout
export LAYOUT_DIR

ECO_SIGNOFF_CONFIG := signoff/rmt_eco.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/rmt_top.v

include tools/tools.mk
include $(wildcard flow/layout.mk)
include tests/checks.mk
include eco/apply.mk
include eco/metal/apply.mk
include flow/eco.mk
include flow/metal.mk
include flow/rc.mk

# The flow's placed and final designs, named by the layout's make rules where they give them. The final
# ones must match [files] of the sign-off configuration.
PLACED_DEF ?= $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/5_place.v
FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
FINAL_GDS ?= $(LAYOUT_DIR)/6_final.gds

.PHONY: synth equiv equiv-placed equiv-final early bench check check-function signoff signoff-base signoff-base118 signoff-eco signoff-metal signoff-compact check-compact gds-compact handoff-compact clean-synth FORCE

# CONTENT STAMPS
# A stamp holds the hash of its stage's inputs and of the product's defines and period, and is rewritten
# only when that hash changes, so a stage reruns on a change of content and never on a touched date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(1) | sed 's| .*||'; echo '$(PRODUCT_KEY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl FORCE
	$(call stamp,)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/count.txt
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each job runs in the real
# build folder with its inputs one level down.
EQUIV_REAL = $(realpath $(BUILD))/equiv
JOB_PATHS = -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_SLOW_LIB@|$(SRAM_SLOW_LIB)|'

$(EQUIV_DIR)/synth/inputs.sha: $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.yaml FORCE
	$(call stamp,)

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha
	rm -rf $(EQUIV_DIR)/synth/in && mkdir -p $(EQUIV_DIR)/synth/in
	$(call write_reference,$(EQUIV_DIR)/synth/in/reference.v,$(RTL_FILES),) > $(EQUIV_DIR)/synth/reference.log 2>&1
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	sed -e 's|@CONSTANTS@|{}|' $(JOB_PATHS) tools/equiv_job.yaml > $(EQUIV_DIR)/synth/job.yaml
	cd $(EQUIV_REAL)/synth && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/synth/run.log
	touch $@

# The placed netlist has scan, so scan_en is held at 0 and the chain outputs leave both designs.
$(EQUIV_DIR)/placed/inputs.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.yaml FORCE
	$(call stamp,)

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed/inputs.sha
	rm -rf $(EQUIV_DIR)/placed/in && mkdir -p $(EQUIV_DIR)/placed/in
	$(call write_reference,$(EQUIV_DIR)/placed/in/reference.v,$(RTL_FILES),scan_out) > $(EQUIV_DIR)/placed/reference.log 2>&1
	python3 scripts/drop_outputs.py scan_out < $(PLACED_NETLIST) > $(EQUIV_DIR)/placed/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed/in/stages
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_job.yaml > $(EQUIV_DIR)/placed/job.yaml
	cd $(EQUIV_REAL)/placed && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/placed/run.log
	touch $@

# The routed netlist is proved the same way as the placed one.
$(EQUIV_DIR)/final/inputs.sha: $(FINAL_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.yaml FORCE
	$(call stamp,)

$(EQUIV_DIR)/final/pass: $(EQUIV_DIR)/final/inputs.sha
	rm -rf $(EQUIV_DIR)/final/in && mkdir -p $(EQUIV_DIR)/final/in
	$(call write_reference,$(EQUIV_DIR)/final/in/reference.v,$(RTL_FILES),scan_out) > $(EQUIV_DIR)/final/reference.log 2>&1
	python3 scripts/drop_outputs.py scan_out < $(FINAL_NETLIST) > $(EQUIV_DIR)/final/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/final/in/stages
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_job.yaml > $(EQUIV_DIR)/final/job.yaml
	cd $(EQUIV_REAL)/final && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/final/run.log
	touch $@

equiv: $(EQUIV_DIR)/synth/pass

equiv-placed: $(EQUIV_DIR)/placed/pass

equiv-final: $(EQUIV_DIR)/final/pass

# SIGN-OFF
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# The sequence that runs on every landing. With make -k every step runs even after one has failed.
check: check-function cases-check speed-cases early-cases compact-cases equiv-placed early floorplan-check scan-shift xcheck check-compact

# The compact derivative through placement, its early sign-off, the equivalence of its placed netlist and
# its floorplan check.
check-compact:
	$(MAKE) PRODUCT=compact equiv-placed early floorplan-check

check-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The full sign-off of the three revisions at 148.5 MHz and of the base at 118.8 MHz, each revision followed by
# the project's own checks on its routed netlist and its hand-off views. The feed points follow the grid, so they
# are written again from the layout's reports first. Power and drop are signed off over the workload's busiest
# stretch, and each base power over the whole workload is held to its own bound in a second, partial run.
signoff: signoff-base signoff-base118 signoff-eco signoff-metal signoff-compact

signoff-base: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	python3 scripts/feed_points.py --grid $(LAYOUT_DIR)/reports/grid.rpt \
	  --floorplan $(LAYOUT_DIR)/reports/floorplan.rpt --out $(FEED_POINTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 12 --record
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 12 --only bench,placement,power,ir,goals -D window=run -D power_bound_mw=15.0 \
	  --out $(BUILD)/signoff/$(SIGNOFF_NAME)-run
	$(MAKE) floorplan-check
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) equiv-final
	$(MAKE) handoff-check
	$(MAKE) handoff-top
	$(MAKE) spare-report > $(LAYOUT_DIR)/reports/spare_report.log
	$(MAKE) spare-picture

# The compact derivative is one revision, the base of its own product, with the same checks.
signoff-compact:
	$(MAKE) PRODUCT=compact signoff-base
	$(MAKE) PRODUCT=compact power-standin

# POWER STAND-IN
# The locked workload fails at P = 8 on the bench's band-work window, so sign-off cannot take the derivative's
# power and drop from it (signoff/pending). The same checks on workload_p8, which plays the workload's traffic
# without the timed poll, give stand-in figures. Those runs fail only on the pending rows, which then have nothing
# under them; any other failure stops the target.
.PHONY: power-standin
power-standin: $(FINAL_DEF) $(FINAL_GDS) scripts/standin_figures.py
	for window in busy run; do \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --only power,ir -D power_workload=+test=workload_p8 -D window=$$window \
	    --out $(BUILD)/signoff/standin-$$window > $(BUILD)/signoff/standin-$$window.log 2>&1 || echo "exit $$?"; \
	  tail -1 $(BUILD)/signoff/standin-$$window.log; \
	  python3 scripts/standin_figures.py --report $(BUILD)/signoff/standin-$$window/report.json --window $$window || exit 1; \
	done
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["ir"]["items"][0]["status"] = "fail"; \
	  json.dump(r, open(sys.argv[2], "w"))' $(BUILD)/signoff/standin-busy/report.json $(BUILD)/signoff/standin-bad.json
	! python3 scripts/standin_figures.py --report $(BUILD)/signoff/standin-bad.json --window busy
	@echo "power-standin: a failed drop item fails the stand-in as it must"

gds-compact handoff-compact: %-compact:
	$(MAKE) PRODUCT=compact $*

# The speed grade's base database signed off at 118.8 MHz, with its power at that clock. Its netlist is the
# base's, so the project's own checks of the base cover it.
BASE118_SIGNOFF_CONFIG := signoff/rmt.toml

signoff-base118: signoff-base
	$(SIGNOFF) run $(BASE118_SIGNOFF_CONFIG) -j 12 --record
	$(SIGNOFF) run $(BASE118_SIGNOFF_CONFIG) -j 12 --only bench,placement,power,ir,goals -D window=run -D power_bound_mw=15.0 \
	  --out $(BUILD)/signoff/rmt-base118-run

signoff-eco: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) signoff-base
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 12 --record
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 12 --only power,ir -D window=run --out $(BUILD)/signoff/rmt-eco-run
	$(MAKE) eco-floorplan-check
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_REPORTS)/scan_chains_check.rpt
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL_NETLIST)
	$(MAKE) equiv-eco equiv-eco-repair
	$(MAKE) handoff-check-eco
	$(MAKE) handoff-top-eco

# The metal revision's timing is checked and its spare names written for the constraints and sign-off before
# sign-off reads them.
METAL_SIGNOFF_CONFIG := signoff/rmt_metal.toml

signoff-metal: $(METAL_SYNTH_NETLIST) $(METAL_FINAL_DEF) $(METAL_FINAL_GDS) signoff-base
	$(MAKE) metal-timing
	$(MAKE) metal-signoff-files
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j 12 --record
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j 12 --only power,ir -D window=run --out $(BUILD)/signoff/rmt-metal-run
	$(MAKE) metal-floorplan-check
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_FINAL_NETLIST) SCAN_CHAINS=$(METAL_REPORTS)/scan_chains_check.rpt
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(METAL_FINAL_NETLIST)
	$(MAKE) equiv-metal equiv-metal-repair
	$(MAKE) metal-held-check metal-layer-check metal-grid-check
	$(MAKE) spare-report SPARE_DEF=$(METAL_FINAL_DEF) SPARE_USED=$(METAL_ALL_USED) \
	  SPARE_POWER_busy=build/signoff/rmt-metal/power/instances.tsv SPARE_POWER_run=$(BUILD)/signoff/rmt-metal-run/power/instances.tsv \
	  > $(METAL_REPORTS)/spare_report.log
	$(MAKE) handoff-check-metal
	$(MAKE) handoff-top-metal
	$(MAKE) metal-picture

# POWER BY GROUP
# Registers behind a clock gate and ungated, the clock tree by level, logic, buffers, tie cells and SRAMs,
# from the power tables of the base's sign-off (busy window) and of its whole-run power run. Sign-off
# writes its full run under build/ whatever BUILD is.
POWER_BUSY_DIR ?= build/signoff/$(SIGNOFF_NAME)
POWER_RUN_DIR ?= $(BUILD)/signoff/$(SIGNOFF_NAME)-run

.PHONY: power-groups
power-groups:
	@mkdir -p $(BUILD)/signoff
	python3 scripts/power_groups.py --netlist $(FINAL_NETLIST) \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --macro-lib $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib \
	  --clock core=clk --clock APB=pclk \
	  --power busy=$(POWER_BUSY_DIR)/power/instances.tsv --power run=$(POWER_RUN_DIR)/power/instances.tsv \
	  --blocks > $(BUILD)/signoff/power_groups.rpt
	cat $(BUILD)/signoff/power_groups.rpt

# DROP PEAK
# Where the supply drop of the base's sign-off peaks, and the power and moment of the Metal1 rail stubs fed
# from one end, over the busiest window and over the whole workload (a report, outside check and signoff).
.PHONY: drop-peak
drop-peak:
	@mkdir -p $(BUILD)/signoff
	{ for run in $(POWER_BUSY_DIR) $(POWER_RUN_DIR); do \
	    echo "== $$run"; \
	    python3 scripts/drop_peak.py --run $$run --net VDD --volts 1.2 || exit 1; \
	    python3 scripts/drop_peak.py --run $$run --net VSS --volts 0 --stubs 4 || exit 1; \
	  done; } > $(BUILD)/signoff/drop_peak.rpt
	cat $(BUILD)/signoff/drop_peak.rpt

clean-synth:
	rm -rf $(SYNTH_DIR)
