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
xcheck_run = python3 scripts/xcheck_sim.py --kit $(KIT_VIEWS) --design $(DESIGN_FILE) --out $(XCHECK_DIR)/$(1) $(2) \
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
# late transfer begins with short exactly, and the compact derivative's power case is the workload with its
# poll replaced by a wait and a read. Three bad inputs must fail: a copy whose joined run has one command
# of debug_step changed (the joined check alone, since the copy stands on both sides), the same copy
# against the generator's files, and a copy of the power case with the busy window's first mark moved.
CASES_DIR := $(CHECKS_DIR)/cases
CASES_JOINED := --joined debug_step_runner_up=debug_step --joined faults_early_start=faults
CASES_UNPOLLED := --unpolled workload_p8=workload
CASES_JOINED_BASE := $(CASES_JOINED) --joined short_late_transfer=short $(CASES_UNPOLLED)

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
	sed '/^0f000001$$/{n;s/.*/00000000/}' tests/cases/workload_p8.hex > $(CASES_DIR)/bad/workload_p8.hex
	! python3 scripts/check_cases.py --generated $(CASES_DIR)/bad --committed $(CASES_DIR)/bad $(CASES_UNPOLLED) \
	  > $(CASES_DIR)/bad-unpolled.log
	grep -q "FAIL .*workload_p8.hex: command .* differs from" $(CASES_DIR)/bad-unpolled.log
	@echo "cases-check: every bad input failed as it must"

# SPEED GRADE CASES
# The cases of the speed grade's review, played through the bench in Verilator at both core periods as sign-off
# plays its runs, then each on a copy of the RTL with the fault that it targets, where it must fail.
SPEED_DIR := $(CHECKS_DIR)/speed
SPEED_CASES := capture_rows apb_settle transfer_hold
SPEED_PERIODS := 6.734 8.417
SRAM_MODELS := $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.sv \
  tb/cells/sg13g2_and2_1.sv tb/cells/sg13g2_or2_1.sv

# $(1) folder, $(2) RTL folder, $(3) more options, such as defines, $(4) the bench if not tb/rmt_tb.sv. An $$error at
# elaboration stops the build, so the top's width check stops a width outside 6, 8, 10 and 12 here as in synthesis.
speed_build = mkdir -p $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(3) \
  --x-initial unique --x-assign unique --top-module rmt_tb --Mdir $(1)/obj -o bench -j 4 \
  $(SRAM_MODELS) $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(or $(4),tb/rmt_tb.sv) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(1) folder, $(2) case, $(3) period
speed_run = $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=$(3) > $(1)/$(2)-$(3).log 2>&1; \
  grep -q '^BENCH PASS' $(1)/$(2)-$(3).log

# $(1) fault name, $(2) file, $(3) sed program
speed_fault = rm -rf $(SPEED_DIR)/$(1) && mkdir -p $(SPEED_DIR)/$(1)/rtl && cp $(RTL_FILES) $(SPEED_DIR)/$(1)/rtl/ && \
  sed -i $(3) $(SPEED_DIR)/$(1)/rtl/$(2) && ! cmp -s rtl/$(2) $(SPEED_DIR)/$(1)/rtl/$(2) && \
  $(call speed_build,$(SPEED_DIR)/$(1),$(SPEED_DIR)/$(1)/rtl)

# A settling count of 3 or 2 passes apb_settle, because the toggle's synchronizer is reset with the APB side and
# follows the toggle before apb_live rises, so a count of 1 is the bad input.

# The capture row three edges behind the ingest's row, two more than the specification's capture row. One more
# edge alone cannot be seen at the ports, because a row's first word leaves its match a spare cycle.
CAPTURE_LATE := -e 's/^  logic \[11:0\] capture_row;/  logic [11:0] capture_row; logic [11:0] late_0; logic [11:0] late_1;/' \
  -e 's/^    capture_row <= line_row;/    late_0 <= line_row; late_1 <= late_0; capture_row <= late_1;/'

# $(1) fault name, $(2) case
speed_must_fail = for period in $(SPEED_PERIODS); do \
    if $(call speed_run,$(SPEED_DIR)/$(1),$(2),$$period); then echo "FAIL $(2) passed with fault $(1) at $$period ns"; exit 1; fi; \
    echo "$(2) with fault $(1) at $$period ns: FAIL as it must: $$(grep -m1 -v '^case\|^FIGURE' $(SPEED_DIR)/$(1)/$(2)-$$period.log)"; \
  done

.PHONY: speed-cases

speed-cases: $(RTL_FILES) tb/rmt_tb.sv $(addprefix tests/cases/,$(addsuffix .hex,$(SPEED_CASES)))
	rm -rf $(SPEED_DIR)/rtl
	$(call speed_build,$(SPEED_DIR)/rtl,rtl)
	for name in $(SPEED_CASES); do for period in $(SPEED_PERIODS); do \
	  if $(call speed_run,$(SPEED_DIR)/rtl,$$name,$$period); then echo "$$name at $$period ns: PASS"; \
	  else echo "FAIL $$name at $$period ns: $$(grep -m1 -v '^case\|^FIGURE' $(SPEED_DIR)/rtl/$$name-$$period.log)"; failed=1; fi; \
	done; done; test -z "$${failed:-}"
	$(call speed_fault,capture_late,lb_ctrl.sv,$(CAPTURE_LATE))
	$(call speed_must_fail,capture_late,capture_rows)
	$(call speed_fault,settle_1,apb_regs.sv,'s/settle_count == 3.d4/settle_count == 3'"'"'d0/g')
	$(call speed_must_fail,settle_1,apb_settle)
	$(call speed_fault,no_hold,apb_regs.sv,'s/(config_write && (xfer_ack || arrival))/1'"'"'b0/')
	$(call speed_must_fail,no_hold,transfer_hold)
	@echo "speed-cases: every case passed at both periods, and every fault failed as it must"

# EARLY STARTS OF FRAME
# The cases of starts of frame that come before the last frame's frame_track, played through the bench in
# Verilator at both core periods, at the default width and at the compact derivative's defines, and in the ECO
# and metal revisions with their own bench and case files. Each bad input is a copy of the RTL with one part of
# that handling taken out, and must fail at both periods: a transfer that forgets the starts still waiting, a
# late frame_track that ends nothing, and a start given up without a count.
EARLY_DIR := $(CHECKS_DIR)/early
EARLY_CASES := early_start start_burst
FORGET_WAITING := "s/sof_waiting <= sof_waiting - 2'd1;/sof_waiting <= 2'd0;/"
NO_LATE_END := 's/assign end_sof      = sof_evt | track_late;/assign end_sof      = sof_evt;/'
LOST_UNCOUNTED := "s/ + 9'(sof_lost);/;/"

# $(1) folder, $(2) width. The ECO and metal benches read their own case files from the checkout's root too.
early_play = for period in $(SPEED_PERIODS); do \
    python3 scripts/play_cases.py --bench $(1)/obj/bench --period $$period --width $(2) \
      --cases $(EARLY_CASES) --jobs 2 --out $(1) || exit 1; \
  done

# $(1) fault name, $(2) file, $(3) sed program
early_fault = rm -rf $(EARLY_DIR)/$(1) && mkdir -p $(EARLY_DIR)/$(1)/rtl && cp $(RTL_FILES) $(EARLY_DIR)/$(1)/rtl/ && \
  sed -i $(3) $(EARLY_DIR)/$(1)/rtl/$(2) && ! cmp -s rtl/$(2) $(EARLY_DIR)/$(1)/rtl/$(2) && \
  $(call speed_build,$(EARLY_DIR)/$(1),$(EARLY_DIR)/$(1)/rtl)

# $(1) fault name, $(2) case
early_must_fail = for period in $(SPEED_PERIODS); do \
    if $(call speed_run,$(EARLY_DIR)/$(1),$(2),$$period); then echo "FAIL $(2) passed with fault $(1) at $$period ns"; exit 1; fi; \
    echo "$(2) with fault $(1) at $$period ns: FAIL as it must: $$(grep -m1 -v '^case\|^FIGURE' $(EARLY_DIR)/$(1)/$(2)-$$period.log)"; \
  done

.PHONY: early-cases

early-cases: $(RTL_FILES) tb/rmt_tb.sv $(addprefix tests/cases/,$(addsuffix .hex,$(EARLY_CASES))) scripts/play_cases.py \
  eco-src metal-src
	rm -rf $(EARLY_DIR)
	$(call speed_build,$(EARLY_DIR)/rtl,rtl)
	$(call early_play,$(EARLY_DIR)/rtl,10)
	$(call speed_build,$(EARLY_DIR)/compact,rtl,$(COMPACT_DEFINES))
	$(call early_play,$(EARLY_DIR)/compact,$(COMPACT_WIDTH))
	$(call speed_build,$(EARLY_DIR)/eco,$(ECO_SRC)/rtl,,$(ECO_SRC)/tb/rmt_tb.sv)
	$(call early_play,$(EARLY_DIR)/eco,10)
	$(call speed_build,$(EARLY_DIR)/metal,$(METAL_SRC)/rtl,,$(METAL_SRC)/tb/rmt_tb.sv)
	$(call early_play,$(EARLY_DIR)/metal,10)
	$(call early_fault,forget_waiting,kf_seq.sv,$(FORGET_WAITING))
	$(call early_must_fail,forget_waiting,early_start)
	$(call early_fault,no_late_end,rec_out.sv,$(NO_LATE_END))
	$(call early_must_fail,no_late_end,early_start)
	$(call early_fault,lost_uncounted,rec_out.sv,$(LOST_UNCOUNTED))
	$(call early_must_fail,lost_uncounted,start_burst)
	@echo "early-cases: both cases passed at both periods at P = 10 and P = $(COMPACT_WIDTH) and in the ECO and metal revisions, and every fault failed as it must"

# COMPACT DERIVATIVE CASES
# Every case file played through the bench with the RTL at the compact derivative's defines and core period,
# one run each, four at a time. The bench bounds band work at the RTL's default width of 10, so the two runs
# that time a band by polling LAST fail that bound alone at P = 8. They are listed misses, accepted only when
# the bound is their one error and the figure lies within the bench's rule at P = 8. Every case must pass at the
# default width too, so that each record is shown at both widths. The power case workload_p8 must also pass at
# 6.734 ns at both widths, and print the same window figures as the locked workload at the default width at
# either period. Two bad inputs must fail: a copy of the RTL whose one-way window
# select, which P = 8 uses and P = 10 does not, drops the template shift of row 1, and a copy of the workload
# with one expected word of record 0 changed, which fails on a second line. A build at the odd width 9 must stop
# on the top's width check.
COMPACT_DIR := $(CHECKS_DIR)/compact
COMPACT_DESIGN := signoff/compact.json
COMPACT_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"-D{k}={v}" for k, v in json.load(open("$(COMPACT_DESIGN)"))["defines"].items()))')
COMPACT_WIDTH := $(shell python3 -c 'import json; print(json.load(open("$(COMPACT_DESIGN)"))["defines"]["RMT_P"])')
COMPACT_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(COMPACT_DESIGN)"))["clocks"][0]["period_ns"])')
COMPACT_KNOWN := workload apb_settle
COMPACT_WINDOW := '^FIGURE (run_from_ns|run_to_ns|busy_from_ns|busy_to_ns|cycles) '
ONE_WAY_NO_SHIFT := 's/^    assign row1 = window1\[8\*SHIFT0 +: 64\];/    assign row1 = window1[8*SPAN0 +: 64];/'

# $(1) folder, $(2) bench, $(3) core period, $(4) more options
compact_play = python3 scripts/play_cases.py --bench $(2) --period $(3) --width $(COMPACT_WIDTH) \
  --known $(COMPACT_KNOWN) --jobs 4 --out $(1) $(4)

# $(1) run log, $(2) run log that must print the same window figures
same_window = test "$$(grep -cE $(COMPACT_WINDOW) $(1))" = 5; diff <(grep -E $(COMPACT_WINDOW) $(1)) \
  <(grep -E $(COMPACT_WINDOW) $(2)); echo "same window figures in $(1) and $(2)"

.PHONY: compact-cases

compact-cases: $(RTL_FILES) tb/rmt_tb.sv $(wildcard tests/cases/*.hex) $(COMPACT_DESIGN) scripts/play_cases.py
	rm -rf $(COMPACT_DIR)
	$(call speed_build,$(COMPACT_DIR)/rtl,rtl,$(COMPACT_DEFINES))
	$(call compact_play,$(COMPACT_DIR)/rtl,$(COMPACT_DIR)/rtl/obj/bench,$(COMPACT_PERIOD),)
	$(call compact_play,$(COMPACT_DIR)/rtl,$(COMPACT_DIR)/rtl/obj/bench,6.734,--cases workload_p8)
	$(call speed_build,$(COMPACT_DIR)/default,rtl,)
	python3 scripts/play_cases.py --bench $(COMPACT_DIR)/default/obj/bench --period $(COMPACT_PERIOD) --width 10 \
	  --jobs 4 --out $(COMPACT_DIR)/default
	python3 scripts/play_cases.py --bench $(COMPACT_DIR)/default/obj/bench --period 6.734 --width 10 \
	  --cases workload workload_p8 --jobs 4 --out $(COMPACT_DIR)/default
	for period in $(SPEED_PERIODS); do \
	  $(call same_window,$(COMPACT_DIR)/rtl/workload_p8-$$period.log,$(COMPACT_DIR)/default/workload-$$period.log); \
	  $(call same_window,$(COMPACT_DIR)/default/workload_p8-$$period.log,$(COMPACT_DIR)/default/workload-$$period.log); \
	done
	mkdir -p $(COMPACT_DIR)/one_way_no_shift/rtl
	cp $(RTL_FILES) $(COMPACT_DIR)/one_way_no_shift/rtl/
	sed -i $(ONE_WAY_NO_SHIFT) $(COMPACT_DIR)/one_way_no_shift/rtl/corr_lane.sv
	! cmp -s rtl/corr_lane.sv $(COMPACT_DIR)/one_way_no_shift/rtl/corr_lane.sv
	$(call speed_build,$(COMPACT_DIR)/one_way_no_shift,$(COMPACT_DIR)/one_way_no_shift/rtl,$(COMPACT_DEFINES))
	! $(call compact_play,$(COMPACT_DIR)/one_way_no_shift,$(COMPACT_DIR)/one_way_no_shift/obj/bench,$(COMPACT_PERIOD),--cases workload debug) \
	  > $(COMPACT_DIR)/one_way_no_shift.log
	grep '^FAIL workload' $(COMPACT_DIR)/one_way_no_shift.log
	grep '^FAIL debug' $(COMPACT_DIR)/one_way_no_shift.log
	mkdir -p $(COMPACT_DIR)/record_word/tests/cases
	awk '/^\/\/ expected records/ { n = 1 } !/^\/\// && n && n++ == 3 { $$0 = "deadbeef" } { print }' \
	  tests/cases/workload.hex > $(COMPACT_DIR)/record_word/tests/cases/workload.hex
	! cmp -s tests/cases/workload.hex $(COMPACT_DIR)/record_word/tests/cases/workload.hex
	! $(call compact_play,$(COMPACT_DIR)/record_word,$(COMPACT_DIR)/rtl/obj/bench,$(COMPACT_PERIOD),--root $(COMPACT_DIR)/record_word --cases workload) \
	  > $(COMPACT_DIR)/record_word.log
	grep '^FAIL workload' $(COMPACT_DIR)/record_word.log
	! ( $(call speed_build,$(COMPACT_DIR)/odd_width,rtl,-DRMT_P=9) ) > /dev/null
	grep -q 'P must be 6, 8, 10 or 12' $(COMPACT_DIR)/odd_width/build.log
	@echo "compact-cases: every case passed at P = $(COMPACT_WIDTH) and $(COMPACT_PERIOD) ns but the listed band-work misses, every case passed at the default width, workload_p8 passed at both widths and periods with the window figures of the workload, both bad inputs failed as they must, and the width check stopped a build at P = 9"

# WIDTH PROBE
# A measurement, not a check: every case file played through the bench at each even width the specification
# allows, at the compact derivative's core period, with the polled band's figure of the workload at each, and a
# build at each odd width from 7 to 11, which the top's width check must stop. It shows which widths the locked
# bench's band-work window (set by the default width of 10) admits with the RTL as it stands.
WIDTH_DIR := $(CHECKS_DIR)/width-probe

.PHONY: width-probe

width-probe: $(RTL_FILES) tb/rmt_tb.sv $(wildcard tests/cases/*.hex) scripts/play_cases.py
	rm -rf $(WIDTH_DIR)
	for width in 6 8 10 12; do \
	  $(call speed_build,$(WIDTH_DIR)/p$$width,rtl,-DRMT_P=$$width) || exit 1; \
	  python3 scripts/play_cases.py --bench $(WIDTH_DIR)/p$$width/obj/bench --period $(COMPACT_PERIOD) --width $$width \
	    --known $(COMPACT_KNOWN) --jobs 8 --out $(WIDTH_DIR)/p$$width > $(WIDTH_DIR)/p$$width/play.log 2>&1 \
	    || { cat $(WIDTH_DIR)/p$$width/play.log; exit 1; }; \
	  echo "P = $$width: $$(tail -1 $(WIDTH_DIR)/p$$width/play.log); workload band $$(awk '/^FIGURE band_cycles/ { print $$3 }' \
	    $(WIDTH_DIR)/p$$width/workload-$(COMPACT_PERIOD).log) cycles"; \
	done
	for width in 7 9 11; do \
	  ! ( $(call speed_build,$(WIDTH_DIR)/p$$width,rtl,-DRMT_P=$$width) ) > /dev/null || exit 1; \
	  grep -q 'P must be 6, 8, 10 or 12' $(WIDTH_DIR)/p$$width/build.log || exit 1; \
	  echo "P = $$width: stopped by the width check"; \
	done

# BAND-WORK SPLIT
# A measurement, not a check: the workload played at the compact derivative's width and at the default width,
# at the derivative's core period, with the band-completion trace bound into the top, and the band work of the
# polled frame split into its steps. The split stops on a missing step, which a copy of the log without its
# captures must show.
TRACE_DIR := $(CHECKS_DIR)/band-trace

.PHONY: band-trace

band-trace: $(RTL_FILES) tb/rmt_tb.sv tests/band_trace.sv tests/cases/workload.hex scripts/band_split.py
	rm -rf $(TRACE_DIR)
	$(call speed_build,$(TRACE_DIR)/p$(COMPACT_WIDTH),rtl,$(COMPACT_DEFINES) tests/band_trace.sv)
	$(call speed_build,$(TRACE_DIR)/p10,rtl,tests/band_trace.sv)
	for width in $(COMPACT_WIDTH) 10; do \
	  $(TRACE_DIR)/p$$width/obj/bench +verilator+seed+1 +test=workload +period_ns=$(COMPACT_PERIOD) \
	    > $(TRACE_DIR)/p$$width/workload.log 2>&1; \
	  echo "P = $$width:"; python3 scripts/band_split.py $(TRACE_DIR)/p$$width/workload.log || exit 1; \
	done
	grep -v ' capture$$' $(TRACE_DIR)/p10/workload.log > $(TRACE_DIR)/no_capture.log
	! python3 scripts/band_split.py $(TRACE_DIR)/no_capture.log > $(TRACE_DIR)/no_capture.out
	grep -q 'ERROR no capture' $(TRACE_DIR)/no_capture.out
	@echo "band-trace: the workload's band work split at both widths, and the split failed on a log without captures"
