# FUNCTIONAL ECO
# The ECO revision starts from the base revision's routed database. The changed RTL (eco/*.patch on a copy
# of the sources) is synthesized, given the base's scan chains, and taken into the routed database by one
# scripted stage; a second stage repairs timing only where it fails. The base revision's files stay as
# they are.
ECO_DIR := $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_REPORTS := $(ECO_LAYOUT_DIR)/reports
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rmt_top.v
ECO_SCAN_NETLIST := $(ECO_LAYOUT_DIR)/eco_scan.v
ECO_NETLIST := $(ECO_LAYOUT_DIR)/7_eco.v
ECO_FINAL_DEF := $(ECO_LAYOUT_DIR)/8_eco_repair.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT_DIR)/8_eco_repair.v
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/8_eco_repair.gds
ECO_COMMON := $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_final.odb
eco_env = LAYOUT_DIR=$(ECO_LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) BASE_DB=$(LAYOUT_DIR)/6_final.odb \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CAPTURE_SDC=constraints/capture.sdc PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  FLOW_HOOKS=$(FLOW_HOOKS)

# $(1) stage, $(2) script, $(3) more variables
define eco_stage
	@mkdir -p $(ECO_REPORTS)
	start=$$(date +%s); \
	env $(eco_env) $(3) $(PNR) -exit flow/$(2).tcl > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/$(1).time
endef

# SYNTHESIS OF THE CHANGED RTL
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl FORCE
	$(call stamp,)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/count.txt

# COMPOSED NETLISTS
# The row compares, the write-enable gates and the band events are unchanged logic on a moved capture row and
# on a word strobe and last-word flag that the range register can take away, so the netlist that the layout
# takes keeps the base's gates behind the row match, the write enables and band_done, fed from the kept nets
# capture_valid and capture_last of the new synthesis. The units that the change does not touch keep the
# base's gates too, because synthesis of the changed RTL builds some of their logic afresh (the filter's
# multiplier, 300 cells). The first netlist reads the bus's strobe and flag as the base does, the second the
# kept nets; the layout takes the first, builds the two gates behind the kept nets from the patch list and
# must then find nothing left to change against the second. The subtraction and the range register come
# from the new synthesis.
ECO_ROOTS := u_lb\.(row_match|write_en|band_done)\[|^\\?u_(kf|corr|peak|ingest|rec)\.
ECO_REWIRES := --rewire 'u_ingest\.wr_valid=u_lb.capture_valid' --rewire 'u_ingest\.wr_last=u_lb.capture_last'
ECO_COMPOSED := $(ECO_LAYOUT_DIR)/eco_composed.v
ECO_COMPOSED_BASE := $(ECO_LAYOUT_DIR)/eco_composed_base.v
ECO_PATCH := $(ECO_LAYOUT_DIR)/eco_patch.tsv
ECO_SCAN_BASE_NETLIST := $(ECO_LAYOUT_DIR)/eco_scan_base.v

$(ECO_LAYOUT_DIR)/eco_scan.sha: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) scripts/eco_compose_netlist.py \
  scripts/eco_scan_netlist.py flow/settings.tcl flow/eco.mk FORCE
	$(call stamp,)

# The new netlists get the base's scan flops and chain order, the new registers beside their neighbours.
$(ECO_SCAN_NETLIST) $(ECO_SCAN_BASE_NETLIST) $(ECO_PATCH) &: $(ECO_LAYOUT_DIR)/eco_scan.sha
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_compose_netlist.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --roots '$(ECO_ROOTS)' \
	  $(ECO_REWIRES) --out $(ECO_COMPOSED) --patch-cells $(ECO_PATCH) --report $(ECO_REPORTS)/eco_compose.rpt
	python3 scripts/eco_compose_netlist.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --roots '$(ECO_ROOTS)' \
	  --out $(ECO_COMPOSED_BASE) --report $(ECO_REPORTS)/eco_compose_base.rpt
	python3 scripts/eco_scan_netlist.py --base $(FINAL_NETLIST) --new $(ECO_COMPOSED) \
	  --settings flow/settings.tcl --out $(ECO_SCAN_NETLIST) --report $(ECO_REPORTS)/eco_scan.rpt
	python3 scripts/eco_scan_netlist.py --base $(FINAL_NETLIST) --new $(ECO_COMPOSED_BASE) \
	  --settings flow/settings.tcl --out $(ECO_SCAN_BASE_NETLIST) --report $(ECO_REPORTS)/eco_scan_base.rpt

# ECO STAGE AND TIMING REPAIR
$(ECO_LAYOUT_DIR)/7_eco.sha: $(ECO_SCAN_NETLIST) $(ECO_SCAN_BASE_NETLIST) $(ECO_PATCH) flow/eco.tcl $(ECO_COMMON) FORCE
	$(call stamp,)
$(ECO_LAYOUT_DIR)/7_eco.odb: $(ECO_LAYOUT_DIR)/7_eco.sha
	$(call eco_stage,7_eco,eco,ECO_NETLIST=$(ECO_SCAN_BASE_NETLIST) ECO_PATCH=$(ECO_PATCH) \
	  ECO_FULL_NETLIST=$(ECO_SCAN_NETLIST))
$(ECO_NETLIST): $(ECO_LAYOUT_DIR)/7_eco.odb ;

$(ECO_LAYOUT_DIR)/8_eco_repair.sha: $(ECO_LAYOUT_DIR)/7_eco.odb flow/eco_repair.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)
$(ECO_LAYOUT_DIR)/8_eco_repair.odb: $(ECO_LAYOUT_DIR)/8_eco_repair.sha
	$(call eco_stage,8_eco_repair,eco_repair,)
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_LAYOUT_DIR)/8_eco_repair.odb ;

$(ECO_LAYOUT_DIR)/eco_gds.sha: $(ECO_FINAL_DEF) scripts/merge_gds.py $(GDS_LEF) $(GDS_CELLS) FORCE
	$(call stamp,)
$(ECO_FINAL_GDS): $(ECO_LAYOUT_DIR)/eco_gds.sha
	start=$$(date +%s); \
	python3 scripts/merge_gds.py --def $(ECO_FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(GDS_LEF),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --top rmt_top --output $@ > $(ECO_LAYOUT_DIR)/eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco_gds.log; exit 1; }; \
	echo "eco_gds $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/eco_gds.time

$(ECO_REPORTS)/final.png: $(ECO_FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$@ ROUTED=1 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/layout_picture.tcl > $(ECO_LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/final_picture.log; exit 1; }

.PHONY: eco-synth eco eco-gds eco-floorplan-check
eco-synth: $(ECO_SYNTH_NETLIST)
eco: $(ECO_LAYOUT_DIR)/8_eco_repair.odb
eco-gds: $(ECO_FINAL_GDS) $(ECO_REPORTS)/final.png

# The chains of the ECO revision are the base's with the new registers, and the kept leaves stay within
# the fanout limit.
eco-floorplan-check: $(LAYOUT_DIR)/1_floorplan.def $(ECO_FINAL_DEF)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(ECO_FINAL_DEF) \
	  --chain-report $(ECO_REPORTS)/scan_chains_check.rpt \
	  --base-chains $(LAYOUT_REPORTS)/scan_chains_check.rpt \
	  --added-registers $$(sed -n 's/.*of which new \([0-9]*\)$$/\1/p' $(ECO_REPORTS)/eco_scan.rpt) \
	  --leaf-gate u_apb.u_cdc.u_cg_rows.u_cell --leaf-gate u_apb.u_cg_img_size.u_cell --leaf-gate u_lb.u_row_gate.u_cell

# FROZEN BASE
# Sign-off's frozen check takes its exceptions from signoff/rmt_eco_frozen.toml, written here from the ECO
# stage's reports: the new registers on leaves of the kept gates and the removed gates. Cell names follow the base's
# synthesis, so the file is written again before every sign-off of the ECO revision.
.PHONY: eco-frozen-except eco-grid-check
eco-frozen-except: $(ECO_FINAL_DEF)
	python3 scripts/eco_frozen_except.py --summary $(ECO_REPORTS)/eco_summary.rpt \
	  --registers $(ECO_REPORTS)/eco_registers.rpt \
	  --leaf-gate u_apb.u_cdc.u_cg_rows.u_cell --leaf-gate u_apb.u_cg_img_size.u_cell --leaf-gate u_lb.u_row_gate.u_cell \
	  --out signoff/rmt_eco_frozen.toml
	( cat $(ECO_REPORTS)/eco_summary.rpt; echo "removed clkbuf_leaf_0_clk sg13g2_buf_8" ) > $(ECO_REPORTS)/eco_summary_bad.rpt
	! python3 scripts/eco_frozen_except.py --summary $(ECO_REPORTS)/eco_summary_bad.rpt \
	  --registers $(ECO_REPORTS)/eco_registers.rpt --leaf-gate u_apb.u_cdc.u_cg_rows.u_cell \
	  --leaf-gate u_apb.u_cg_img_size.u_cell --leaf-gate u_lb.u_row_gate.u_cell --out $(ECO_REPORTS)/eco_frozen_bad.toml \
	  > $(ECO_REPORTS)/eco_frozen_bad.log 2>&1
	@echo "eco-frozen-except: a removed clock buffer fails as it must, $$(cat $(ECO_REPORTS)/eco_frozen_bad.log)"

# Signal wires share Metal1 to Metal5 with the grid and the ECO reroutes some 350 of them, so the supply
# nets' shapes are compared here rather than by sign-off's frozen layers.
eco-grid-check: $(FINAL_DEF) $(ECO_FINAL_DEF)
	python3 scripts/check_eco_grid.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --layer Metal1 --layer Metal5

signoff-eco: eco-frozen-except eco-grid-check

# HAND-OFF VIEWS OF THE ECO REVISION
ECO_HANDOFF_DIR := $(BUILD)/handoff-eco
eco_handoff = $(MAKE) $(1) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
  HANDOFF_STAGE=8_eco_repair HANDOFF_GDS=$(ECO_FINAL_GDS) HANDOFF_NETLIST=$(ECO_FINAL_NETLIST)

.PHONY: handoff-eco handoff-check-eco handoff-top-eco
handoff-eco: $(ECO_FINAL_GDS)
	$(call eco_handoff,handoff)

handoff-check-eco: $(ECO_FINAL_GDS)
	$(call eco_handoff,handoff-check)

handoff-top-eco: $(ECO_FINAL_GDS)
	$(call eco_handoff,handoff-top)

# EQUIVALENCE OF THE ECO REVISION
# The routed ECO netlist against the changed RTL, and the repair stage's netlist against the ECO stage's.
# As for the base, scan_en is held at 0 and the chain outputs leave both designs.
ECO_EQUIV_DIR := $(EQUIV_DIR)/eco
ECO_EQUIV_REAL = $(realpath $(BUILD))/equiv/eco

$(ECO_EQUIV_DIR)/final/inputs.sha: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_RTL_FILES) tools/equiv_job.yaml FORCE
	$(call stamp,)

$(ECO_EQUIV_DIR)/final/pass: $(ECO_EQUIV_DIR)/final/inputs.sha
	rm -rf $(ECO_EQUIV_DIR)/final/in && mkdir -p $(ECO_EQUIV_DIR)/final/in
	$(call write_reference,$(ECO_EQUIV_DIR)/final/in/reference.v,$(ECO_RTL_FILES),scan_out) > $(ECO_EQUIV_DIR)/final/reference.log 2>&1
	python3 scripts/drop_outputs.py scan_out < $(ECO_FINAL_NETLIST) > $(ECO_EQUIV_DIR)/final/in/netlist.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/final/in/stages
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_job.yaml > $(ECO_EQUIV_DIR)/final/job.yaml
	cd $(ECO_EQUIV_REAL)/final && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(ECO_EQUIV_DIR)/final/run.log
	touch $@

$(ECO_EQUIV_DIR)/repair/inputs.sha: $(ECO_FINAL_NETLIST) $(ECO_NETLIST) tools/equiv_netlists.yaml FORCE
	$(call stamp,)

$(ECO_EQUIV_DIR)/repair/pass: $(ECO_EQUIV_DIR)/repair/inputs.sha $(ECO_EQUIV_DIR)/final/pass
	rm -rf $(ECO_EQUIV_DIR)/repair/in && mkdir -p $(ECO_EQUIV_DIR)/repair/in
	python3 scripts/drop_outputs.py scan_out < $(ECO_NETLIST) > $(ECO_EQUIV_DIR)/repair/in/before.v
	python3 scripts/drop_outputs.py scan_out < $(ECO_FINAL_NETLIST) > $(ECO_EQUIV_DIR)/repair/in/after.v
	cp $(ECO_EQUIV_DIR)/final/in/reference.v.boxes $(ECO_EQUIV_DIR)/repair/in/boxes
	sed -e 's|@CONSTANTS@|{scan_en: 0}|' $(JOB_PATHS) tools/equiv_netlists.yaml > $(ECO_EQUIV_DIR)/repair/job.yaml
	cd $(ECO_EQUIV_REAL)/repair && $(call prove_equal,job.yaml) > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(ECO_EQUIV_DIR)/repair/run.log
	touch $@

.PHONY: equiv-eco equiv-eco-repair
equiv-eco: $(ECO_EQUIV_DIR)/final/pass
equiv-eco-repair: $(ECO_EQUIV_DIR)/repair/pass
