source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set stage $::env(HANDOFF_STAGE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

# CONSTRAINTS AND ABSTRACT
# Every mode is read as every stage reads them, at both flow corners, so that the written constraints
# hold the same port references as the routed layout's own timing.
if {$corner eq "all"} {
  read_built_stage $stage
  foreach mode $timing_modes {
    write_sdc -mode $mode $handoff_dir/rmt_top_$mode.sdc
  }
  # A merged-shape abstract puts each pin's own wire inside the block into an anonymous obstruction, so a
  # chip route that turns at the pin breaks spacing to it (rec_tvalid in the bare top). Every layer that the
  # block uses is therefore blocked whole, and the pins are reached from the block's edge.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rmt_top.lef
  exit
}

# CORNER LIBRARIES
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $layout_dir/$stage.odb

# PARASITICS
# Each corner's wires are extracted with that corner's rules, as every routed stage times them: the kit's
# rules with the capacitance of sign-off's maximum RC at the slow corner and minimum RC at the fast one, and
# the technology LEF's cut resistances in place of the lower ones that the stages set for their estimates.
use_lef_cut_resistance
extract_parasitics -ext_model_file [corner_rules $corner]
set spef $handoff_dir/rmt_top_$corner.spef
write_spef $spef
read_spef -name routed $spef

# MODEL CONSTRAINTS
# The timing model is written from the functional constraints without the input driving cell, which
# would otherwise be counted into every arc from the clock port. The copy takes in the files that the
# constraints source beside themselves, because it is read from another folder.
proc model_constraints {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend kept [model_constraints [file join [file dirname $sdc] $name]]
      continue
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

set model_sdc $work_dir/func_$corner.sdc
set channel [open $model_sdc w]
puts $channel [model_constraints $::env(FUNC_SDC)]
close $channel

# The scene is defined ahead of the constraints, so that the port references that they compute see the
# extracted wires.
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $corner_libs($corner) -spef routed
read_sdc -mode func $model_sdc

# TIMING MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -scene func_$corner -library_name rmt_top_$corner -cell_name rmt_top \
  $handoff_dir/rmt_top_$corner.lib
