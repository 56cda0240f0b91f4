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

# $(1) stage, $(2) script, $(3) more variables
define metal_stage
	@mkdir -p $(METAL_REPORTS)
	start=$$(date +%s); \
	env $(metal_env) $(3) $(PNR) -exit flow/$(2).tcl > $(METAL_LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(METAL_REPORTS)/$(1).time
endef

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
$(METAL_PATCH_DIR)/patch.v: eco/metal/patch.sv tools/synth_patch.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	$(call synthesize_patch,$(METAL_PATCH_DIR),band_mask_patch,$(SPARE_KINDS),eco/metal/patch.sv) \
	  > $(METAL_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/synth.log; exit 1; }
	grep -A12 'cells$$' $(METAL_PATCH_DIR)/cells.rpt | head -12

# MAP
# Each patch gate takes the free spare of its kind nearest to the pins it joins, each new register the
# spare flop nearest to its anchor, and the registers join leaves, reset trees and chains with room.
$(METAL_EDITS) $(METAL_CHANGED) $(METAL_NAMES) &: $(METAL_PATCH_DIR)/patch.v $(METAL_REPORTS)/cut_nets.tsv $(FINAL_DEF) \
  eco/metal/points.tsv eco/metal/registers.tsv scripts/metal_map.py
	python3 scripts/metal_map.py --def $(FINAL_DEF) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --patch $(METAL_PATCH_DIR)/patch.v --points eco/metal/points.tsv --cut-nets $(METAL_REPORTS)/cut_nets.tsv \
	  --registers eco/metal/registers.tsv --edits $(METAL_EDITS) --changed $(METAL_CHANGED) --names $(METAL_NAMES) \
	  --report $(METAL_REPORTS)/metal_map.rpt > /dev/null
	head -12 $(METAL_REPORTS)/metal_map.rpt

# EDIT STAGE
$(METAL_LAYOUT_DIR)/9_metal_edit.sha: $(METAL_EDITS) $(METAL_CHANGED) flow/metal.tcl $(ECO_COMMON) FORCE
	$(call stamp,)
$(METAL_LAYOUT_DIR)/9_metal_edit.odb: $(METAL_LAYOUT_DIR)/9_metal_edit.sha
	$(call metal_stage,9_metal_edit,metal,METAL_EDITS=$(METAL_EDITS) METAL_CHANGED=$(METAL_CHANGED))

# SIGN-OFF AND CONSTRAINT FILES
# The spare registers keep their own names, so the metal revision's crossing entries, frozen exceptions and
# capture constraints name them from the map; make writes the two files before every sign-off.
.PHONY: metal-signoff-files metal-edit
metal-signoff-files: $(METAL_NAMES)
	python3 scripts/metal_signoff_files.py --names $(METAL_NAMES) --toml signoff/rmt_metal_spares.toml \
	  --sdc constraints/metal.sdc

metal-edit: $(METAL_LAYOUT_DIR)/9_metal_edit.odb
