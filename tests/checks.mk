# SCAN SHIFT AND FOUR-STATE CHECKS
# Each check runs once on the design and once on each bad input listed after it, which must fail.
CHECKS_DIR := $(BUILD)/checks
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-shift xcheck xcheck-netlist

require_simulate = $(if $(value simulate),,$(error the tool include must define simulate, the simulator's command for a file list and a top))

# SCAN SHIFT
# The placed netlist is checked unless another is given, for example SCAN_NETLIST=$(LAYOUT_DIR)/6_final.v.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
SCAN_DIR := $(CHECKS_DIR)/scan

# $(1) run name, $(2) harness options
scan_run = python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --kit $(KIT_VIEWS) \
  --out $(SCAN_DIR)/$(1) $(2) -- $(call simulate,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb)

scan-shift: $(SCAN_NETLIST)
	$(require_simulate)
	$(call scan_run,chains,)
	$(call scan_run,cut_chain_3,--cut 3 --expect fail)
	$(call scan_run,short_chain_7,--short 7 --expect fail)

# FOUR-STATE RESET
XCHECK_DIR := $(CHECKS_DIR)/xcheck

# $(1) run name, $(2) harness options
xcheck_run = python3 scripts/xcheck_sim.py --kit $(KIT_VIEWS) --out $(XCHECK_DIR)/$(1) $(2) \
  -- $(call simulate,$(XCHECK_DIR)/$(1)/files.f,xcheck_tb)

xcheck: $(RTL_FILES)
	$(require_simulate)
	$(call xcheck_run,reset,)
	$(call xcheck_run,rst_n_unknown,--x-reset rst_n --expect fail)
	$(call xcheck_run,presetn_unknown,--x-reset presetn --expect fail)
	$(call xcheck_run,rec_tvalid_unreset,--remove "rtl/rec_out.sv:rec_tvalid <= 1'b0;" --expect fail)

# The same check on a laid-out netlist, for example XCHECK_NETLIST=$(LAYOUT_DIR)/6_final.v. The bad inputs
# are the two resets left at X.
XCHECK_NETLIST ?= $(FINAL_NETLIST)
XCHECK_NETLIST_DIR = $(XCHECK_DIR)/$(notdir $(basename $(XCHECK_NETLIST)))

xcheck-netlist: $(XCHECK_NETLIST)
	$(require_simulate)
	$(call xcheck_run,$(notdir $(basename $(XCHECK_NETLIST)))/reset,--netlist $(XCHECK_NETLIST))
	$(call xcheck_run,$(notdir $(basename $(XCHECK_NETLIST)))/rst_n_unknown,--netlist $(XCHECK_NETLIST) --x-reset rst_n --expect fail)
	$(call xcheck_run,$(notdir $(basename $(XCHECK_NETLIST)))/presetn_unknown,--netlist $(XCHECK_NETLIST) --x-reset presetn --expect fail)

# MUTANT PROBE
# The bench's runs and runner_up on copies of the RTL, each with one surviving mutant of sign-off's draw made
# by hand, compared at the ports with the unchanged RTL, with the breaks of the specification's internal rules
# counted inside. Mutant 13, which sign-off catches, must fail. It is a study of the survivors, so neither check
# nor signoff runs it.
MUTANT_DIR := $(CHECKS_DIR)/mutants
MUTANT_JOBS ?= 1

.PHONY: mutant-probe

mutant-probe: $(RTL_FILES)
	$(require_simulate)
	python3 tests/mutants/probe.py --out $(MUTANT_DIR) --kit $(KIT_VIEWS) --sanity 13 --extra-run runner_up \
	  --internal --jobs $(MUTANT_JOBS) $(if $(MUTANTS),--mutants $(MUTANTS)) -- $(call simulate,@FILES@,rmt_tb)

# CASE FILES
# Every committed case file equals what the generator writes now, and the run that plays debug_step and then
# runner_up begins with debug_step exactly, in every revision. The base's run that plays short and then the
# late transfer begins with short exactly. Two bad inputs must fail: a copy whose joined run has one command
# of debug_step changed (the joined check alone, since the copy stands on both sides), and the same copy
# against the generator's files.
CASES_DIR := $(CHECKS_DIR)/cases
CASES_JOINED := --joined debug_step_runner_up=debug_step
CASES_JOINED_BASE := $(CASES_JOINED) --joined short_late_transfer=short

.PHONY: cases-check

cases-check: eco-src metal-src
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)/generated $(CASES_DIR)/bad
	python3 model/gen_cases.py --out $(CASES_DIR)/generated > $(CASES_DIR)/generated.log
	python3 scripts/check_cases.py --generated $(CASES_DIR)/generated --committed tests/cases $(CASES_JOINED_BASE)
	python3 scripts/check_cases.py --generated $(ECO_SRC)/tests/cases --committed $(ECO_SRC)/tests/cases \
	  $(CASES_JOINED) > $(CASES_DIR)/eco.log || { cat $(CASES_DIR)/eco.log; exit 1; }
	tail -n 2 $(CASES_DIR)/eco.log
	python3 scripts/check_cases.py --generated $(METAL_SRC)/tests/cases --committed $(METAL_SRC)/tests/cases \
	  $(CASES_JOINED) > $(CASES_DIR)/metal.log || { cat $(CASES_DIR)/metal.log; exit 1; }
	tail -n 2 $(CASES_DIR)/metal.log
	cp tests/cases/*.hex $(CASES_DIR)/bad/
	awk '/^\/\/ commands/ { n = 1 } !/^\/\// && n && n++ == 5 { $$0 = "deadbeef" } { print }' \
	  tests/cases/debug_step_runner_up.hex > $(CASES_DIR)/bad/debug_step_runner_up.hex
	! python3 scripts/check_cases.py --generated $(CASES_DIR)/bad --committed $(CASES_DIR)/bad $(CASES_JOINED) \
	  > $(CASES_DIR)/bad-joined.log
	grep -q "FAIL .*command .* differs from" $(CASES_DIR)/bad-joined.log
	! python3 scripts/check_cases.py --generated $(CASES_DIR)/generated --committed $(CASES_DIR)/bad \
	  > $(CASES_DIR)/bad-generated.log
	grep -q "FAIL debug_step_runner_up.hex: differs from the generator" $(CASES_DIR)/bad-generated.log
	@echo "cases-check: both bad inputs failed as they must"
