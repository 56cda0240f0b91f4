# METAL REVISION ROUTING
# The edit stage leaves the spares connected in 9_metal_edit.odb and lists the nets whose wires it
# destroyed. This stage routes those nets alone, and every other wire, cell and layer below Metal1 stays
# as the base revision has it.
METAL_LAYOUT_DIR := $(BUILD)/metal/layout
METAL_REPORTS := $(METAL_LAYOUT_DIR)/reports
METAL_EDIT_DB := $(METAL_LAYOUT_DIR)/9_metal_edit.odb
METAL_CHANGED_NETS := $(METAL_REPORTS)/metal_changed_nets.txt
METAL_FINAL_DEF := $(METAL_LAYOUT_DIR)/10_metal.def
METAL_FINAL_NETLIST := $(METAL_LAYOUT_DIR)/10_metal.v
METAL_FINAL_GDS := $(METAL_LAYOUT_DIR)/10_metal.gds
metal_env = LAYOUT_DIR=$(METAL_LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CAPTURE_SDC=constraints/capture.sdc PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  FLOW_HOOKS=$(FLOW_HOOKS)

# $(1) stage, $(2) script
define metal_stage
	@mkdir -p $(METAL_REPORTS)
	start=$$(date +%s); \
	env $(metal_env) $(PNR) -exit flow/$(2).tcl > $(METAL_LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(METAL_REPORTS)/$(1).time
endef

$(METAL_LAYOUT_DIR)/10_metal.sha: $(METAL_EDIT_DB) $(METAL_CHANGED_NETS) flow/metal_route.tcl scripts/check_held_wires.py \
  $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(METAL_LAYOUT_DIR)/10_metal.odb: $(METAL_LAYOUT_DIR)/10_metal.sha
	$(call metal_stage,10_metal,metal_route)
$(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST): $(METAL_LAYOUT_DIR)/10_metal.odb ;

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
held_wires = python3 scripts/check_held_wires.py --base $(FINAL_DEF) --revised $(1) --changed $(METAL_CHANGED_NETS) \
  $(foreach lef,$(METAL_DEF_LEF),--lef $(lef)) --report $(2)

metal-held-check: $(FINAL_DEF) $(METAL_FINAL_DEF) $(METAL_CHANGED_NETS) scripts/check_held_wires.py
	$(call held_wires,$(METAL_FINAL_DEF),$(METAL_REPORTS)/held_wires.rpt)
	mkdir -p $(METAL_LAYOUT_DIR)/bad
	awk 'BEGIN { while ((getline name < "$(METAL_CHANGED_NETS)") > 0) listed[name] = 1 } \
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
