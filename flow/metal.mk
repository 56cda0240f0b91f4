# METAL REVISION
# The band mask is mapped onto the base revision's spare cells and routed in metal alone, on the base's
# routed and filled database of the same commit. The change is written at the base netlist's cut nets
# (eco/metal/patch.sv, bound by eco/metal/points.tsv), which are found in the routed netlist by comparing
# their function with a reference synthesis of the base RTL that keeps them by name.
METAL_DIR := $(BUILD)/metal
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_REPORTS := $(METAL_LAYOUT_DIR)/reports
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/rmt_top.v
METAL_REFERENCE_DIR := $(METAL_DIR)/reference
METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_EDITS := $(METAL_LAYOUT_DIR)/metal_edits.tcl
METAL_CHANGED := $(METAL_REPORTS)/metal_changed_nets.txt
METAL_NAMES := $(METAL_REPORTS)/metal_names.tsv
SPARE_KINDS = $(shell sed -n '/^set spare_module {/,/^}/p' flow/settings.tcl | awk 'NF == 2 && $$1 ~ /^sg13g2_/ && $$1 !~ /sdf|slgcp/ {print $$1}')
metal_env = LAYOUT_DIR=$(METAL_LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) BASE_DB=$(LAYOUT_DIR)/6_final.odb \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CAPTURE_SDC=constraints/capture.sdc PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  FLOW_HOOKS=$(FLOW_HOOKS)

# $(1) stage, $(2) script, $(3) more variables; one shell line, whose status is the stage's
metal_run = start=$$(date +%s); env $(metal_env) $(3) $(PNR) -exit flow/$(2).tcl > $(METAL_LAYOUT_DIR)/$(1).log 2>&1 \
  && echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(METAL_REPORTS)/$(1).time

# SYNTHESIS OF THE CHANGED RTL
# Sign-off's equivalence and RTL checks read it; the layout takes only the patch.
$(METAL_SYNTH_DIR)/inputs.sha: $(METAL_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl FORCE
	$(call stamp,)

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha
	rm -rf $(METAL_SYNTH_DIR)/stages
	$(call synthesize,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES)) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/count.txt

# CUT NETS
# The base RTL again, with the cut nets kept by name, and the routed netlist's nets that equal them over
# random patterns with the APB address mostly in the register map and most accesses live.
$(METAL_REFERENCE_DIR)/keep.txt: eco/metal/points.tsv
	@mkdir -p $(dir $@)
	awk '$$2 == "cut" || $$2 == "replaces" {print $$3}' $< | sort -u > $@

$(METAL_REFERENCE_DIR)/inputs.sha: $(METAL_REFERENCE_DIR)/keep.txt $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl FORCE
	$(call stamp,)

$(METAL_REFERENCE_DIR)/rmt_top.v: $(METAL_REFERENCE_DIR)/inputs.sha
	$(call synthesize_reference,$(METAL_REFERENCE_DIR),$(RTL_FILES),$(METAL_REFERENCE_DIR)/keep.txt) \
	  > $(METAL_REFERENCE_DIR)/synth.log 2>&1 || { tail -20 $(METAL_REFERENCE_DIR)/synth.log; exit 1; }

$(METAL_REPORTS)/cut_nets.tsv: $(METAL_REFERENCE_DIR)/rmt_top.v $(FINAL_NETLIST) scripts/net_signatures.py
	@mkdir -p $(dir $@)
	python3 scripts/net_signatures.py --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --reference $(METAL_REFERENCE_DIR)/rmt_top.v --netlist $(FINAL_NETLIST) --nets $(METAL_REFERENCE_DIR)/keep.txt \
	  --width 16384 --bias 'apb_paddr\[(7|8|9|1[0-5])\]=0.01' --bias 'apb_(psel|penable)=0.9' --out $@.new \
	  | tee $(METAL_REPORTS)/cut_nets.log
	mv $@.new $@

# PATCH
# Where synthesis of the base kept only the complement of a cut net, a wrapper inverts that port, so that the
# patch's synthesis folds the inversion into its gates instead of a spare inverter in the path.
$(METAL_PATCH_DIR)/patch.v: eco/metal/patch.sv eco/metal/points.tsv $(METAL_REPORTS)/cut_nets.tsv \
  scripts/metal_patch_wrapper.py tools/synth_patch.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	python3 scripts/metal_patch_wrapper.py --patch eco/metal/patch.sv --module band_mask_patch --points eco/metal/points.tsv \
	  --cut-nets $(METAL_REPORTS)/cut_nets.tsv --out $(METAL_PATCH_DIR)/patch_bound.sv --report $(METAL_REPORTS)/patch_polarity.rpt
	$(call synthesize_patch,$(METAL_PATCH_DIR),band_mask_patch_bound,$(SPARE_KINDS),eco/metal/patch.sv $(METAL_PATCH_DIR)/patch_bound.sv) \
	  > $(METAL_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/synth.log; exit 1; }
	grep -A12 'cells$$' $(METAL_PATCH_DIR)/cells.rpt | head -12

# MAP, EDIT AND ROUTE
# Each patch gate takes the free spare of its kind nearest to the pins it joins, each new register the
# spare flop nearest to its anchor, and the registers join leaves, reset trees and chains with room. The edit
# stage joins them and clears the changed nets' wires, and the route stage routes those nets alone. A spare
# whose output the held wires shut in has no access point for the router; it is left out and the three steps
# run again, at most five times.
METAL_BLOCKED := $(METAL_REPORTS)/metal_blocked_spares.txt
metal_map = python3 scripts/metal_map.py --def $(FINAL_DEF) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --patch $(METAL_PATCH_DIR)/patch.v --points eco/metal/points.tsv --cut-nets $(METAL_REPORTS)/cut_nets.tsv \
  --registers eco/metal/registers.tsv --edits $(METAL_EDITS) --changed $(METAL_CHANGED) --names $(METAL_NAMES) \
  --exclude $(METAL_BLOCKED) --polar-patch --report $(METAL_REPORTS)/metal_map.rpt > /dev/null

$(METAL_LAYOUT_DIR)/10_metal.sha: $(METAL_PATCH_DIR)/patch.v $(METAL_REPORTS)/cut_nets.tsv eco/metal/points.tsv \
  eco/metal/registers.tsv scripts/metal_map.py flow/metal.tcl flow/metal_route.tcl scripts/check_held_wires.py \
  $(ECO_COMMON) FORCE
	$(call stamp,)

$(METAL_LAYOUT_DIR)/10_metal.odb $(METAL_EDITS) $(METAL_CHANGED) $(METAL_NAMES) &: $(METAL_LAYOUT_DIR)/10_metal.sha
	@mkdir -p $(METAL_REPORTS)
	: > $(METAL_BLOCKED)
	for attempt in 1 2 3 4 5; do \
	  $(metal_map) || exit 1; \
	  $(call metal_run,9_metal_edit,metal,METAL_EDITS=$(METAL_EDITS) METAL_CHANGED=$(METAL_CHANGED)) \
	    || { tail -20 $(METAL_LAYOUT_DIR)/9_metal_edit.log; exit 1; }; \
	  if $(call metal_run,10_metal,metal_route); then break; fi; \
	  tail -3 $(METAL_LAYOUT_DIR)/10_metal.log; \
	  blocked=$$(grep -o 'No access point for [^ /]*' $(METAL_LAYOUT_DIR)/10_metal.log | awk '{print $$5}' | sort -u); \
	  if [ -z "$$blocked" ] || [ $$attempt = 5 ]; then exit 1; fi; \
	  echo "$$blocked" >> $(METAL_BLOCKED); \
	  echo "attempt $$attempt: left out $$(echo $$blocked)"; \
	done
	head -12 $(METAL_REPORTS)/metal_map.rpt

# SIGN-OFF AND CONSTRAINT FILES
# The spare registers keep their own names, so the metal revision's crossing entries, frozen exceptions and
# capture constraints name them from the map; make writes the two files before every sign-off.
.PHONY: metal-signoff-files metal-edit
metal-signoff-files: $(METAL_NAMES)
	python3 scripts/metal_signoff_files.py --names $(METAL_NAMES) --toml signoff/rmt_metal_spares.toml \
	  --sdc constraints/metal.sdc

metal-edit: $(METAL_LAYOUT_DIR)/10_metal.odb

# ROUTE STAGE
# The nets that the edit stage lists are routed alone, in a scratch session in which every other net is
# special with its shapes as special wires; every other wire, cell and layer below Metal1 stays as the base
# revision has it.
METAL_EDIT_DB := $(METAL_LAYOUT_DIR)/9_metal_edit.odb
METAL_CHANGED_NETS := $(METAL_CHANGED)
METAL_FINAL_DEF := $(METAL_LAYOUT_DIR)/11_metal_repair.def
METAL_FINAL_GDS := $(METAL_LAYOUT_DIR)/11_metal_repair.gds

METAL_FINAL_NETLIST ?= $(METAL_LAYOUT_DIR)/11_metal_repair.v
$(METAL_LAYOUT_DIR)/10_metal.def $(METAL_LAYOUT_DIR)/10_metal.v: $(METAL_LAYOUT_DIR)/10_metal.odb ;

# REPAIR STEP
# A weak spare whose load lies beyond the spare reach hands its loads to the nearest free spare buffer, and
# the nets that this changes are routed as the change's were. It adds and moves nothing, and its netlist is
# proved against the change's. With nothing to buffer, the change's database is the revision's.
METAL_REPAIR_EDITS := $(METAL_LAYOUT_DIR)/metal_repair_edits.tcl
METAL_REPAIR_CHANGED := $(METAL_REPORTS)/metal_repair_changed_nets.txt
METAL_USED := $(METAL_REPORTS)/metal_used_spares.txt
METAL_ALL_USED := $(METAL_REPORTS)/metal_all_used_spares.txt
SPARE_REACH = $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/settings.tcl)
HOLD_MARGIN = $(shell sed -n 's/^set hold_margin \([0-9.]*\).*/\1/p' flow/settings.tcl)

# The change's own timing, with the spare registers named to the constraints, gives the repair its hold misses.
$(METAL_REPORTS)/10_metal_endpoints.tsv: $(METAL_LAYOUT_DIR)/10_metal.odb flow/metal_timing.tcl
	$(MAKE) metal-signoff-files
	$(call metal_run,10_metal_timing,metal_timing,REVISION_SDC=constraints/metal.sdc METAL_TIMING_STAGE=10_metal \
	  METAL_TIMING_REPORT=1) || { tail -20 $(METAL_LAYOUT_DIR)/10_metal_timing.log; exit 1; }

$(METAL_LAYOUT_DIR)/11_metal_repair.sha: $(METAL_LAYOUT_DIR)/10_metal.odb $(METAL_REPORTS)/10_metal_endpoints.tsv \
  scripts/metal_repair.py flow/metal.tcl \
  flow/metal_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)

$(METAL_LAYOUT_DIR)/11_metal_repair.odb $(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST) $(METAL_ALL_USED) &: \
  $(METAL_LAYOUT_DIR)/11_metal_repair.sha
	cp $(METAL_BLOCKED) $(METAL_REPORTS)/metal_repair_blocked.txt
	for attempt in 1 2 3 4 5; do \
	  python3 scripts/metal_repair.py --def $(METAL_LAYOUT_DIR)/10_metal.def \
	    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --used $(METAL_USED) \
	    --exclude $(METAL_REPORTS)/metal_repair_blocked.txt --reach $(SPARE_REACH) --edits $(METAL_REPAIR_EDITS) \
	    --changed $(METAL_REPAIR_CHANGED) --used-out $(METAL_ALL_USED) --report $(METAL_REPORTS)/metal_repair.rpt \
	    --endpoints $(METAL_REPORTS)/10_metal_endpoints.tsv --hold-margin $(HOLD_MARGIN) \
	    > /dev/null || exit 1; \
	  if grep -q '^spare buffers taken 0,' $(METAL_REPORTS)/metal_repair.rpt; then \
	    for kind in odb def v; do cp $(METAL_LAYOUT_DIR)/10_metal.$$kind $(METAL_LAYOUT_DIR)/11_metal_repair.$$kind; done; \
	    break; \
	  fi; \
	  $(call metal_run,11_metal_repair_edit,metal,BASE_DB=$(METAL_LAYOUT_DIR)/10_metal.odb METAL_EDITS=$(METAL_REPAIR_EDITS) \
	    METAL_CHANGED=$(METAL_REPAIR_CHANGED) METAL_EDIT_STAGE=11_metal_repair_edit) \
	    || { tail -20 $(METAL_LAYOUT_DIR)/11_metal_repair_edit.log; exit 1; }; \
	  if $(call metal_run,11_metal_repair,metal_route,METAL_FROM=11_metal_repair_edit METAL_TO=11_metal_repair \
	    METAL_CHANGED=$(METAL_REPAIR_CHANGED)); then break; fi; \
	  tail -3 $(METAL_LAYOUT_DIR)/11_metal_repair.log; \
	  blocked=$$(grep -o 'No access point for [^ /]*' $(METAL_LAYOUT_DIR)/11_metal_repair.log | awk '{print $$5}' | sort -u); \
	  if [ -z "$$blocked" ] || [ $$attempt = 5 ]; then exit 1; fi; \
	  echo "$$blocked" >> $(METAL_REPORTS)/metal_repair_blocked.txt; \
	  echo "attempt $$attempt: left out $$(echo $$blocked)"; \
	done
	head -20 $(METAL_REPORTS)/metal_repair.rpt

.PHONY: metal-repair
metal-repair: $(METAL_LAYOUT_DIR)/11_metal_repair.odb

$(METAL_LAYOUT_DIR)/metal_gds.sha: $(METAL_FINAL_DEF) scripts/merge_gds.py $(GDS_LEF) $(GDS_CELLS) FORCE
	$(call stamp,)
$(METAL_FINAL_GDS): $(METAL_LAYOUT_DIR)/metal_gds.sha
	start=$$(date +%s); \
	python3 scripts/merge_gds.py --def $(METAL_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(GDS_LEF),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --top rmt_top --output $@ > $(METAL_LAYOUT_DIR)/metal_gds.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/metal_gds.log; exit 1; }; \
	echo "metal_gds $$(( $$(date +%s) - start )) s" | tee $(METAL_REPORTS)/metal_gds.time

.PHONY: metal-route metal-gds metal-held-check metal-layer-check
metal-route: $(METAL_LAYOUT_DIR)/10_metal.odb
metal-gds: $(METAL_FINAL_GDS)

# HELD WIRES
# Against the base's final DEF, every net off the list keeps its pins and wiring, and every cell, pin and
# supply shape stays. A copy with one held wire moved by a track must fail.
METAL_DEF_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT_DIR)/sg13g2_sram/lef/$(MACRO_MASTER).lef
METAL_ALL_CHANGED := $(METAL_REPORTS)/metal_all_changed_nets.txt
held_wires = python3 scripts/check_held_wires.py --base $(FINAL_DEF) --revised $(1) --changed $(METAL_ALL_CHANGED) \
  $(foreach lef,$(METAL_DEF_LEF),--lef $(lef)) --report $(2)

metal-held-check: $(FINAL_DEF) $(METAL_FINAL_DEF) $(METAL_CHANGED_NETS) scripts/check_held_wires.py
	cat $(METAL_CHANGED_NETS) $(wildcard $(METAL_REPAIR_CHANGED)) | sort -u > $(METAL_ALL_CHANGED)
	$(call held_wires,$(METAL_FINAL_DEF),$(METAL_REPORTS)/held_wires.rpt)
	mkdir -p $(METAL_LAYOUT_DIR)/bad
	awk 'BEGIN { while ((getline name < "$(METAL_ALL_CHANGED)") > 0) listed[name] = 1 } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" { net = $$2 } \
	  nets && !moved && !(net in listed) && $$1 == "NEW" && $$3 == "(" && $$4 ~ /^[0-9]+$$/ { $$4 += 480; moved = 1 } \
	  { print }' $(METAL_FINAL_DEF) > $(METAL_LAYOUT_DIR)/bad/wire_moved.def
	if $(call held_wires,$(METAL_LAYOUT_DIR)/bad/wire_moved.def,$(METAL_LAYOUT_DIR)/bad/held_wires.rpt) > /dev/null; then \
	  echo "the held-wire check passed a DEF with a held wire moved"; exit 1; \
	else \
	  echo "FAIL as it must: $$(grep -m1 'FAULT' $(METAL_LAYOUT_DIR)/bad/held_wires.rpt)"; \
	fi

# LAYERS BELOW METAL1
# The two GDS files are compared layer by layer, flat. A copy of the metal revision's GDS with one
# inverter moved by a site must fail.
PYTHON_EXE ?= python3
layer_compare = $(PYTHON_EXE) scripts/compare_gds_layers.py --reference $(FINAL_GDS) --revised $(1) \
  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --top rmt_top --threads $(LAYOUT_THREADS) --report $(2)

metal-layer-check: $(FINAL_GDS) $(METAL_FINAL_GDS) scripts/compare_gds_layers.py
	$(call layer_compare,$(METAL_FINAL_GDS),$(METAL_REPORTS)/gds_layers.rpt)
	mkdir -p $(METAL_LAYOUT_DIR)/bad
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell("rmt_top"); instance = next(i for i in top.each_inst() if i.cell.name == "sg13g2_inv_1"); \
	  instance.transform(db.DTrans(0.48, 0.0)); layout.write(sys.argv[2])' $(METAL_FINAL_GDS) $(METAL_LAYOUT_DIR)/bad/cell_moved.gds
	if $(call layer_compare,$(METAL_LAYOUT_DIR)/bad/cell_moved.gds,$(METAL_LAYOUT_DIR)/bad/gds_layers.rpt) > /dev/null; then \
	  echo "the layer compare passed a GDS with a cell moved"; exit 1; \
	else \
	  echo "FAIL as it must: $$(grep 'held layers that differ' $(METAL_LAYOUT_DIR)/bad/gds_layers.rpt)"; \
	fi

# EQUIVALENCE OF THE METAL REVISION
# The routed netlist against the changed RTL, scan enable held at 0 and the chain outputs left out, as for
# the other revisions.
METAL_EQUIV_DIR := $(EQUIV_DIR)/metal
METAL_EQUIV_REAL = $(realpath $(BUILD))/equiv/metal

$(METAL_EQUIV_DIR)/final/inputs.sha: $(METAL_FINAL_NETLIST) $(METAL_SYNTH_NETLIST) $(METAL_RTL_FILES) tools/equiv_job.yaml FORCE
	$(call stamp,)

$(METAL_EQUIV_DIR)/final/pass: $(METAL_EQUIV_DIR)/final/inputs.sha
	rm -rf $(METAL_EQUIV_DIR)/final/in && mkdir -p $(METAL_EQUIV_DIR)/final/in
	$(call write_reference,$(METAL_EQUIV_DIR)/final/in/reference.v,$(METAL_RTL_FILES),scan_out) > $(METAL_EQUIV_DIR)/final/reference.log 2>&1
	python3 scripts/drop_outputs.py scan_out < $(METAL_FINAL_NETLIST) > $(METAL_EQUIV_DIR)/final/in/netlist.v
	cp -r $(METAL_SYNTH_DIR)/stages $(METAL_EQUIV_DIR)/final/in/stages
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_job.yaml > $(METAL_EQUIV_DIR)/final/job.yaml
	cd $(METAL_EQUIV_REAL)/final && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(METAL_EQUIV_DIR)/final/run.log
	touch $@

.PHONY: equiv-metal metal-synth
equiv-metal: $(METAL_EQUIV_DIR)/final/pass
metal-synth: $(METAL_SYNTH_NETLIST)

# TIMING OF THE CHANGE
# Both the change and the repaired revision on each corner's own extraction, with the spare registers named to
# the constraints, which are written from the map first. The change's figures are a report; the revision fails
# on a miss.
.PHONY: metal-timing
metal-timing: $(METAL_LAYOUT_DIR)/11_metal_repair.odb flow/metal_timing.tcl
	$(MAKE) metal-signoff-files
	$(call metal_run,11_metal_timing,metal_timing,REVISION_SDC=constraints/metal.sdc METAL_TIMING_STAGE=11_metal_repair) \
	  || { tail -20 $(METAL_LAYOUT_DIR)/11_metal_timing.log; exit 1; }
	paste $(METAL_REPORTS)/10_metal_timing.rpt $(METAL_REPORTS)/11_metal_repair_timing.rpt

# CHAINS, LEAVES AND GRID
# The chains are the base's with the twelve new registers, and the leaves that took them stay within the
# fanout limit; the grid's Metal1 rails and Metal5 stripes are the base's.
metal_spare_gate = $(shell awk -F'\t' '$$2 == "u_apb.u_cg_band_mask" {print $$1}' $(METAL_NAMES))

.PHONY: metal-floorplan-check metal-grid-check
metal-floorplan-check: $(LAYOUT_DIR)/1_floorplan.def $(METAL_FINAL_DEF)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(METAL_FINAL_DEF) \
	  --chain-report $(METAL_REPORTS)/scan_chains_check.rpt \
	  --base-chains $(LAYOUT_REPORTS)/scan_chains_check.rpt \
	  --added-registers $$(awk -F'\t' '$$2 ~ /^u_apb\.(reg_band_mask|u_cdc\.rows_shadow)\[/' $(METAL_NAMES) | wc -l) \
	  --leaf-gate u_apb.u_cdc.u_cg_rows.u_cell --leaf-gate $(metal_spare_gate)

metal-grid-check: $(FINAL_DEF) $(METAL_FINAL_DEF)
	python3 scripts/check_eco_grid.py --start $(FINAL_DEF) --final $(METAL_FINAL_DEF) --layer Metal1 --layer Metal5

# HAND-OFF VIEWS OF THE METAL REVISION
METAL_HANDOFF_DIR := $(BUILD)/handoff-metal
metal_handoff = $(MAKE) $(1) HANDOFF_DIR=$(METAL_HANDOFF_DIR) HANDOFF_LAYOUT_DIR=$(METAL_LAYOUT_DIR) \
  HANDOFF_STAGE=11_metal_repair HANDOFF_GDS=$(METAL_FINAL_GDS) HANDOFF_NETLIST=$(METAL_FINAL_NETLIST)

.PHONY: handoff-metal handoff-check-metal handoff-top-metal
handoff-metal: $(METAL_FINAL_GDS)
	$(call metal_handoff,handoff)

handoff-check-metal: $(METAL_FINAL_GDS)
	$(call metal_handoff,handoff-check)

handoff-top-metal: $(METAL_FINAL_GDS)
	$(call metal_handoff,handoff-top)

# The repair step's netlist against the change's, scan enable held at 0 as above.
$(METAL_EQUIV_DIR)/repair/inputs.sha: $(METAL_FINAL_NETLIST) $(METAL_LAYOUT_DIR)/10_metal.v tools/equiv_netlists.yaml FORCE
	$(call stamp,)

$(METAL_EQUIV_DIR)/repair/pass: $(METAL_EQUIV_DIR)/repair/inputs.sha $(METAL_EQUIV_DIR)/final/pass
	rm -rf $(METAL_EQUIV_DIR)/repair/in && mkdir -p $(METAL_EQUIV_DIR)/repair/in
	python3 scripts/drop_outputs.py scan_out < $(METAL_LAYOUT_DIR)/10_metal.v > $(METAL_EQUIV_DIR)/repair/in/before.v
	python3 scripts/drop_outputs.py scan_out < $(METAL_FINAL_NETLIST) > $(METAL_EQUIV_DIR)/repair/in/after.v
	cp $(METAL_EQUIV_DIR)/final/in/reference.v.boxes $(METAL_EQUIV_DIR)/repair/in/boxes
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_netlists.yaml > $(METAL_EQUIV_DIR)/repair/job.yaml
	cd $(METAL_EQUIV_REAL)/repair && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(METAL_EQUIV_DIR)/repair/run.log
	touch $@

.PHONY: equiv-metal-repair
equiv-metal-repair: $(METAL_EQUIV_DIR)/repair/pass

$(METAL_REPORTS)/final.png: $(METAL_FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(METAL_FINAL_DEF) IMAGE_FILE=$@ ROUTED=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/layout_picture.tcl > $(METAL_LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/final_picture.log; exit 1; }

.PHONY: metal-picture
metal-picture: $(METAL_REPORTS)/final.png
	$(MAKE) spare-picture SPARE_DEF=$(METAL_FINAL_DEF) SPARE_USED=$(METAL_ALL_USED) \
	  SPARE_PICTURE=$(METAL_REPORTS)/final_spares.png SPARE_PICTURE_SOURCE=$(METAL_REPORTS)/final.png
