ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/apb
RTL   ?= $(ROOT)/rtl

SOURCES = $(RTL)/apb_regs.sv $(RTL)/cfg_cdc.sv $(RTL)/sync_2ff.sv $(RTL)/rst_sync.sv $(RTL)/cg_icg.sv \
          $(RTL)/eco_hook.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(ROOT)/tb/cells/sg13g2_or2_1.sv \
          $(ROOT)/tests/unit/apb/apb_regs_tb.sv
TESTS   = regs strobes pslverr transfer hold core_reset apb_reset debug status
SEEDS   = 1 2 3
PERIODS = 8.417 6.734

.PHONY: all run faults clean

all: run

$(BUILD)/bench/Vapb_regs_tb: $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module apb_regs_tb --Mdir $(BUILD)/bench $(SOURCES) > $(BUILD)/bench.log 2>&1

# every test with every seed at both core periods; a run passes on its last line
run: $(BUILD)/bench/Vapb_regs_tb
	@mkdir -p $(BUILD)/runs
	@status=0; \
	for period in $(PERIODS); do for test in $(TESTS); do for seed in $(SEEDS); do \
	  log=$(BUILD)/runs/$$test.$$seed.$$period.log; \
	  $(BUILD)/bench/Vapb_regs_tb +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1; \
	  result=$$(grep -E "^BENCH" $$log | tail -n 1); \
	  printf '%-12s seed %s  %s ns  %s\n' $$test $$seed $$period "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; done; exit $$status

# each fault in faults.txt is applied to a copy of the RTL and must fail the check that it names
faults:
	@python3 $(ROOT)/tests/unit/apb/run_faults.py $(ROOT) $(BUILD)/faults

clean:
	rm -rf $(BUILD)/bench $(BUILD)/runs $(BUILD)/faults
