# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own .odb and .def. A stage reruns
# when the content of its inputs changes, by the same hash stamps as synthesis.
LAYOUT_THREADS := 4
LAYOUT_STAGES := 1_floorplan 2_pdn 3_global_place 4_scan_stitch 4_spares 5_place
LAYOUT_COMMON := flow/settings.tcl $(PRODUCT_SETTINGS) flow/load.tcl $(FLOW_HOOKS) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/common.tcl
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports

PLACED_DEF := $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/5_place.v

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
layout_env = LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) NETLIST=$(SYNTH_NETLIST) \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CAPTURE_SDC=constraints/capture.sdc PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  FLOW_HOOKS=$(FLOW_HOOKS) PRODUCT_SETTINGS=$(PRODUCT_SETTINGS)

# $(1) stage, $(2) script
define layout_stage
	@mkdir -p $(LAYOUT_REPORTS)
	start=$$(date +%s); \
	env $(layout_env) $(PNR) -exit flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_REPORTS)/$(1).time
endef

$(LAYOUT_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.sha: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_global_place.sha: $(LAYOUT_DIR)/2_pdn.odb flow/global_place.tcl flow/tie_cells.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/3_global_place.odb: $(LAYOUT_DIR)/3_global_place.sha
	$(call layout_stage,3_global_place,global_place)

$(LAYOUT_DIR)/4_scan_stitch.sha: $(LAYOUT_DIR)/3_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/4_scan_stitch.odb: $(LAYOUT_DIR)/4_scan_stitch.sha
	$(call layout_stage,4_scan_stitch,scan_stitch)

$(LAYOUT_DIR)/4_spares.sha: $(LAYOUT_DIR)/4_scan_stitch.odb flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/4_spares.odb: $(LAYOUT_DIR)/4_spares.sha
	$(call layout_stage,4_spares,spares)

$(LAYOUT_DIR)/5_place.sha: $(LAYOUT_DIR)/4_spares.odb flow/place.tcl flow/reset_tree.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.sha
	$(call layout_stage,5_place,place)

$(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).def): $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(PLACED_NETLIST): $(LAYOUT_DIR)/5_place.odb ;

.PHONY: floorplan pdn global-place scan-stitch spares place floorplan-check layout-picture congestion-map cell-growth gap-usage clean-layout

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
global-place: $(LAYOUT_DIR)/3_global_place.odb
scan-stitch: $(LAYOUT_DIR)/4_scan_stitch.odb
spares: $(LAYOUT_DIR)/4_spares.odb
place: $(LAYOUT_DIR)/5_place.odb

# FLOORPLAN TARGETS
# Each product is held to its own settings. A bad input must fail: the 2.0 products' floorplan against a
# starting utilization of 50%, and the derivative's against the 2.0 products' settings.
FLOORPLAN_SETTINGS := --settings flow/settings.tcl $(if $(PRODUCT_SETTINGS),--settings $(PRODUCT_SETTINGS))
floorplan_check = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py $(1) \
  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(PLACED_DEF) --chain-report $(LAYOUT_REPORTS)/scan_chains_check.rpt

floorplan-check: $(LAYOUT_DIR)/1_floorplan.def $(PLACED_DEF)
	$(call floorplan_check,$(FLOORPLAN_SETTINGS))
ifeq ($(PRODUCT_SETTINGS),)
	sed 's/^set target_utilization .*/set target_utilization 0.50/' flow/settings.tcl > $(LAYOUT_REPORTS)/settings_tight.tcl
	! $(call floorplan_check,--settings $(LAYOUT_REPORTS)/settings_tight.tcl) > $(LAYOUT_REPORTS)/floorplan_check_tight.log 2>&1
	grep -q 'utilization [0-9.]* % is above' $(LAYOUT_REPORTS)/floorplan_check_tight.log
	@echo "floorplan-check: a starting utilization of 50% fails as it must, $$(grep -m1 -o 'utilization [0-9.]* % is above.*' $(LAYOUT_REPORTS)/floorplan_check_tight.log)"
else
	! $(call floorplan_check,--settings flow/settings.tcl) > $(LAYOUT_REPORTS)/floorplan_check_other.log 2>&1
	grep -q 'utilization [0-9.]* % is above' $(LAYOUT_REPORTS)/floorplan_check_other.log
	grep -q 'is not the frozen outline' $(LAYOUT_REPORTS)/floorplan_check_other.log
	@echo "floorplan-check: the 2.0 products' settings fail as they must, $$(grep -m1 -o 'utilization [0-9.]* % is above.*' $(LAYOUT_REPORTS)/floorplan_check_other.log)"
endif

# PICTURE
layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(LAYOUT_REPORTS)/place.png PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# CELL GROWTH
cell-growth: $(FINAL_DEF)
	python3 scripts/cell_growth.py --layout $(LAYOUT_DIR) --out $(LAYOUT_REPORTS)/cell_growth.rpt

# GAP USAGE
# Global routes through the gaps between the macros, from the route stage's guides.
gap-usage: $(LAYOUT_DIR)/6_2_route.odb
	python3 scripts/gap_usage.py --def $(LAYOUT_DIR)/6_1_cts.def --guides $(LAYOUT_REPORTS)/route.guide \
	  --adjustments "$$(sed -n 's/^set route_layer_adjustment {\(.*\)}.*/\1/p' flow/settings.tcl)" \
	  --out $(LAYOUT_REPORTS)/gap_usage.rpt

# CONGESTION MAP
# The map needs the viewer's heat maps, which are filled only with the viewer loaded; it runs offscreen.
congestion-map: $(LAYOUT_DIR)/6_1_cts.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< OUT_PREFIX=$(LAYOUT_REPORTS)/congestion PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -gui -threads $(LAYOUT_THREADS) -exit scripts/congestion_map.tcl > $(LAYOUT_DIR)/congestion_map.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/congestion_map.log; exit 1; }
	python3 scripts/heat_png.py $(LAYOUT_REPORTS)/congestion.csv $(LAYOUT_REPORTS)/congestion.png

clean-layout:
	rm -rf $(LAYOUT_DIR)/[0-9]_* $(LAYOUT_REPORTS)

# CLOCK TREE, ROUTING AND FINISH
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v

$(LAYOUT_DIR)/6_1_cts.sha: $(LAYOUT_DIR)/5_place.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/6_1_cts.odb: $(LAYOUT_DIR)/6_1_cts.sha
	$(call layout_stage,6_1_cts,cts)

.PHONY: cts route finish gds
cts: $(LAYOUT_DIR)/6_1_cts.odb
$(LAYOUT_DIR)/6_1_cts.def: $(LAYOUT_DIR)/6_1_cts.odb ;

$(LAYOUT_DIR)/6_2_route.sha: $(LAYOUT_DIR)/6_1_cts.odb flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/6_2_route.odb: $(LAYOUT_DIR)/6_2_route.sha
	$(call layout_stage,6_2_route,route)

route: $(LAYOUT_DIR)/6_2_route.odb

$(LAYOUT_DIR)/6_final.sha: $(LAYOUT_DIR)/6_2_route.odb flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	$(call layout_stage,6_final,finish)

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/6_final.odb ;

finish: $(LAYOUT_DIR)/6_final.odb

# GDS
# The kit's cell and SRAM layouts replace the LEF abstracts of the routed DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT_DIR)/sg13g2_sram/lef/$(MACRO_MASTER).lef
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/$(MACRO_MASTER).gds

$(LAYOUT_DIR)/6_final_gds.sha: $(FINAL_DEF) scripts/merge_gds.py $(GDS_LEF) $(GDS_CELLS) FORCE
	$(call stamp,)
$(FINAL_GDS): $(LAYOUT_DIR)/6_final_gds.sha
	start=$$(date +%s); \
	python3 scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(GDS_LEF),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --top rmt_top --output $@ > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }; \
	echo "6_final_gds $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_REPORTS)/6_final_gds.time

$(LAYOUT_REPORTS)/final.png: $(FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ ROUTED=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1; }

gds: $(FINAL_GDS) $(LAYOUT_REPORTS)/final.png

# HAND-OFF VIEWS
# The timing views are written one corner a session, because a session with several corners gives
# every view the slow corner's clock-to-output.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_STAGE ?= 6_final
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_NETLIST ?= $(FINAL_NETLIST)
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(HANDOFF_DIR)/rmt_top.gds $(HANDOFF_DIR)/rmt_top.v $(HANDOFF_DIR)/rmt_top.lef \
  $(HANDOFF_DIR)/rmt_top_func.sdc $(HANDOFF_DIR)/rmt_top_shift.sdc $(HANDOFF_DIR)/rmt_top_capture.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rmt_top_$(corner).lib $(HANDOFF_DIR)/rmt_top_$(corner).spef)

# $(1) corner, or all for the abstract and the constraints
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/work
	start=$$(date +%s); \
	env $(layout_env) LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	  CORNER=$(1) $(PNR) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/work/$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/$(1).log; exit 1; }; \
	echo "handoff $(1) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/work/$(1).time
endef

$(HANDOFF_DIR)/rmt_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/rmt_top.v: $(HANDOFF_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/rmt_top.lef $(HANDOFF_DIR)/rmt_top_func.sdc $(HANDOFF_DIR)/rmt_top_shift.sdc \
  $(HANDOFF_DIR)/rmt_top_capture.sdc &: \
  $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).odb flow/handoff.tcl $(LAYOUT_COMMON)
	$(call handoff_session,all)

$(HANDOFF_DIR)/rmt_top_%.lib $(HANDOFF_DIR)/rmt_top_%.spef: $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).odb flow/handoff.tcl $(LAYOUT_COMMON)
	$(call handoff_session,$*)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_VIEWS)

# MODEL CHECK
# Each corner's timing model is timed as one instance in a bare top and its port slacks compared with
# the routed block's own, from the same wires and constraints. The reset inputs carry a bound that
# ignores clock latency, which no model arc can hold, so only their hold is compared.
HANDOFF_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)_fast_1p32V_m55C.lib
MODEL_OPTIMISTIC_TOLERANCE := 0.01
MODEL_PESSIMISTIC_TOLERANCE := 0.05

$(HANDOFF_DIR)/check_%.rpt: $(HANDOFF_DIR)/rmt_top_%.lib $(HANDOFF_DIR)/rmt_top_%.spef $(HANDOFF_DIR)/rmt_top.v \
  scripts/port_timing.tcl scripts/compare_port_timing.py
	for view in block model; do \
	  CORNER=$* VIEW=$$view LIBS="$(HANDOFF_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/rmt_top.v \
	    SPEF=$(HANDOFF_DIR)/rmt_top_$*.spef MODEL_LIB=$(HANDOFF_DIR)/rmt_top_$*.lib \
	    SDC=$(HANDOFF_DIR)/work/func_$*.sdc OUT=$(HANDOFF_DIR)/work/check_$*_$$view \
	    sta -exit scripts/port_timing.tcl > $(HANDOFF_DIR)/work/check_$*_$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/check_$*_$$view.log; exit 1; }; \
	done
	python3 scripts/compare_port_timing.py --block $(HANDOFF_DIR)/work/check_$*_block.tsv \
	  --model $(HANDOFF_DIR)/work/check_$*_model.tsv --optimistic-tolerance $(MODEL_OPTIMISTIC_TOLERANCE) \
	  --pessimistic-tolerance $(MODEL_PESSIMISTIC_TOLERANCE) --setup-only-bound rst_n --setup-only-bound presetn --report $@.new
	mv $@.new $@

handoff-check: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check_$(corner).rpt)

# BARE TOP
# The abstract goes into a die of its own, and the router joins every signal pin to a port on the die's
# edge. A copy of the abstract with rec_tvalid moved into the middle of the block must fail.
HANDOFF_TOP_DIR = $(HANDOFF_DIR)/top
handoff_top = mkdir -p $(HANDOFF_TOP_DIR)/$(1) && \
  python3 scripts/handoff_top_netlist.py --lef $(2) --out $(HANDOFF_TOP_DIR)/$(1)/chip_top.v && \
  env TOP_DIR=$(HANDOFF_TOP_DIR)/$(1) BLOCK_LEF=$(2) TOP_NETLIST=$(HANDOFF_TOP_DIR)/$(1)/chip_top.v \
    THREADS=$(LAYOUT_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
    $(PNR) -exit flow/handoff_top.tcl > $(HANDOFF_TOP_DIR)/$(1)/run.log 2>&1

.PHONY: handoff-top
handoff-top: $(HANDOFF_DIR)/rmt_top.lef scripts/handoff_top_netlist.py scripts/lef_pin_move.py flow/handoff_top.tcl
	$(call handoff_top,block,$(HANDOFF_DIR)/rmt_top.lef) || { tail -20 $(HANDOFF_TOP_DIR)/block/run.log; exit 1; }
	cat $(HANDOFF_TOP_DIR)/block/top_read.rpt
	mkdir -p $(HANDOFF_TOP_DIR)/pin_inside
	python3 scripts/lef_pin_move.py --lef $(HANDOFF_DIR)/rmt_top.lef --pin rec_tvalid --to 1179.0 589.5 \
	  --out $(HANDOFF_TOP_DIR)/pin_inside/rmt_top.lef
	if $(call handoff_top,pin_inside,$(HANDOFF_TOP_DIR)/pin_inside/rmt_top.lef); then \
	  echo "the bare top passed with rec_tvalid inside the block"; exit 1; \
	else \
	  echo "FAIL as it must: rec_tvalid inside the block, $$(grep -m1 -o '\[ERROR.*\|^Error.*' $(HANDOFF_TOP_DIR)/pin_inside/run.log)"; \
	fi
# SPARE CELLS
# The spares by kind and module, the distance from every register to the nearest spare of each kind, and
# their power where a sign-off run has power tables. It fails on a module or pin that departs from the plan.
SPARE_MODULE_ARGS = $(shell sed -n '/^set spare_module {/,/^}/p' flow/settings.tcl | awk 'NF == 2 && $$1 ~ /^sg13g2_/ {printf "--module %s=%s ", $$1, $$2}')
SPARE_POWER = $(foreach window,busy run,$(if $(wildcard $(SPARE_POWER_$(window))),--power $(window)=$(SPARE_POWER_$(window))))
SPARE_POWER_busy ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
SPARE_POWER_run ?= $(BUILD)/signoff/$(SIGNOFF_NAME)-run/power/instances.tsv
SPARE_DEF ?= $(FINAL_DEF)
SPARE_USED ?=

.PHONY: spare-report
spare-report: $(SPARE_DEF)
	python3 scripts/spare_report.py --def $(SPARE_DEF) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --logic-west $$(sed -n 's/^logic_area_um .* from x //p' $(LAYOUT_REPORTS)/spares.rpt) \
	  --modules $$(awk '/^grid/ {n = $$2 * $$4} /^channel_modules/ {n += $$2} END {print n}' $(LAYOUT_REPORTS)/spares.rpt) $(SPARE_MODULE_ARGS) $(SPARE_POWER) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) | tee $(LAYOUT_REPORTS)/spare_report.rpt
	! python3 scripts/spare_report.py --def $(SPARE_DEF) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --logic-west 0 --modules 25 $(subst sg13g2_nand2_1=2,sg13g2_nand2_1=3,$(SPARE_MODULE_ARGS)) > $(LAYOUT_REPORTS)/spare_report_bad.rpt 2>&1
	@echo "spare-report: a plan of three NAND2 a module fails as it must, $$(grep -c '^FAULT' $(LAYOUT_REPORTS)/spare_report_bad.rpt) faults"

# SPARE PICTURE
# The routed picture with each spare module outlined, yellow where no change has taken a spare and cyan where
# one has.
DIE_SIZE = $(shell awk '/^die_um/ {print $$2 "," $$4}' $(LAYOUT_REPORTS)/floorplan.rpt)
SPARE_PICTURE ?= $(LAYOUT_REPORTS)/final_spares.png
SPARE_PICTURE_SOURCE ?= $(LAYOUT_REPORTS)/final.png

.PHONY: spare-picture
spare-picture: $(SPARE_DEF) $(SPARE_PICTURE_SOURCE) scripts/mark_png.py scripts/spare_report.py
	python3 scripts/spare_report.py --def $(SPARE_DEF) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --logic-west $$(sed -n 's/^logic_area_um .* from x //p' $(LAYOUT_REPORTS)/spares.rpt) \
	  --modules $$(awk '/^grid/ {n = $$2 * $$4} /^channel_modules/ {n += $$2} END {print n}' $(LAYOUT_REPORTS)/spares.rpt) $(SPARE_MODULE_ARGS) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --boxes $(SPARE_PICTURE).boxes > /dev/null
	python3 scripts/mark_png.py --png $(SPARE_PICTURE_SOURCE) --die $(DIE_SIZE) --boxes $(SPARE_PICTURE).boxes \
	  --out $(SPARE_PICTURE)

# FAILING PATHS
# The slow corner's setup endpoints at a stage that miss by more than PATH_SLACK_MAX, one path each, grouped
# by start and end unit with logic depth, logic delay and wire delay.
PATH_STAGE ?= 6_1_cts
PATH_SLACK_MAX ?= 0

.PHONY: failing-paths
failing-paths: $(LAYOUT_DIR)/$(PATH_STAGE).odb scripts/failing_paths.tcl scripts/path_groups.py
	env $(layout_env) STAGE=$(PATH_STAGE) SLACK_MAX=$(PATH_SLACK_MAX) OUT=$(LAYOUT_REPORTS)/$(PATH_STAGE)_failing.json \
	  $(PNR) -exit scripts/failing_paths.tcl > $(LAYOUT_DIR)/failing_paths.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/failing_paths.log; exit 1; }
	python3 scripts/path_groups.py $(LAYOUT_REPORTS)/$(PATH_STAGE)_failing.json | tee $(LAYOUT_REPORTS)/$(PATH_STAGE)_failing.rpt

# MACRO PATHS
# The SRAM read and the SRAM inputs at both corners on a sign-off run's extraction, against the macros'
# early clock.
MACRO_TIMING_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
MACRO_TIMING_DEF ?= $(FINAL_DEF)
MACRO_TIMING_OUT ?= $(LAYOUT_REPORTS)
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C

# $(1) corner
define macro_timing
	CORNER=$(1) LIBS="$(HANDOFF_LIBS_$(1))" LEFS="$(GDS_LEF)" DEF=$(MACRO_TIMING_DEF) \
	  SPEF=$(MACRO_TIMING_SIGNOFF)/parasitics/$(SPEF_CORNER_$(1)).spef SDC=constraints/func.sdc \
	  OUT=$(MACRO_TIMING_OUT)/macro_timing_$(1).rpt openroad -no_splash -exit scripts/macro_timing.tcl \
	  > $(MACRO_TIMING_OUT)/macro_timing_$(1).log 2>&1 || { tail -20 $(MACRO_TIMING_OUT)/macro_timing_$(1).log; exit 1; }
endef

.PHONY: macro-timing
macro-timing: $(MACRO_TIMING_DEF) scripts/macro_timing.tcl
	$(call macro_timing,slow)
	$(call macro_timing,fast)
	cat $(MACRO_TIMING_OUT)/macro_timing_slow.rpt $(MACRO_TIMING_OUT)/macro_timing_fast.rpt
