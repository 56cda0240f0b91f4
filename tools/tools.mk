# PROGRAMS
SYNTH_TOOL := gatesyn
PNR := laypnr
SIM := poppy
EQUIV_TOOL := eqcheck
SIGNOFF := signoff

# KIT VIEWS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# LAYOUT
# The layout stages source these procs for the router's own commands.
FLOW_HOOKS := tools/flow_hooks.tcl

# SYNTHESIS
# $(1) output folder, $(2) sources
synthesize = SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)

# EQUIVALENCE
# $(1) reference to write, $(2) sources, $(3) output ports that the netlist lacks
write_reference = $(SYNTH_TOOL) ref --top rmt_top $(foreach define,$(RTL_DEFINES),-D $(define)) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(basename $(1)).findings -o $(1) $(2)

# $(1) job file; run from the folder that holds the job's inputs one level down
prove_equal = $(EQUIV_TOOL) --config $(1)

# SIMULATION
# $(1) file list, $(2) top; four states, cells without their timing
simulate = $(SIM) sim -f $(1) --top $(2) -nospecify

# $(1) output folder, $(2) sources, $(3) file of nets to keep by name
synthesize_reference = SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_KEEP_NETS=$(3) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)

# $(1) output folder, $(2) top, $(3) cell kinds it may use, $(4) sources
synthesize_patch = $(SYNTH_TOOL) tools/synth_patch.tcl $(1) $(2) "$(3)" $(4)
