# RC CORRELATION
# The final stage's slack of each revision against a sign-off run of the same layout, on the 100 worst setup
# endpoints at the slow corner and the 100 worst hold endpoints at the fast one.
RC_SIGNOFF_BASE ?= $(BUILD)/signoff/rmt-base
RC_SIGNOFF_ECO ?= $(BUILD)/signoff/rmt-eco
RC_REPORT := $(BUILD)/signoff/rc_correlation.rpt

.PHONY: rc-correlation
rc-correlation: $(LAYOUT_REPORTS)/final_endpoints.tsv $(ECO_REPORTS)/eco_repair_endpoints.tsv scripts/rc_correlation.py
	@mkdir -p $(dir $(RC_REPORT))
	{ python3 scripts/rc_correlation.py --label base --stage $(LAYOUT_REPORTS)/final_endpoints.tsv \
	    --signoff $(RC_SIGNOFF_BASE) --detail $(BUILD)/signoff/rc_correlation_base.tsv && \
	  python3 scripts/rc_correlation.py --label eco --stage $(ECO_REPORTS)/eco_repair_endpoints.tsv \
	    --signoff $(RC_SIGNOFF_ECO) --detail $(BUILD)/signoff/rc_correlation_eco.tsv; } > $(RC_REPORT).new
	mv $(RC_REPORT).new $(RC_REPORT)
	cat $(RC_REPORT)

$(LAYOUT_REPORTS)/final_endpoints.tsv: $(LAYOUT_DIR)/6_final.odb ;
$(ECO_REPORTS)/eco_repair_endpoints.tsv: $(ECO_LAYOUT_DIR)/8_eco_repair.odb ;
