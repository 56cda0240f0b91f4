source [file join [file dirname [info script]] load.tcl]

# START
# The base revision's routed and filled database. Nothing is placed, sized or removed here: the spare cells
# that the map names are joined to the logic, and the nets whose pins change lose their wires.
set ::clock_tree_built 1
read_libraries
read_db $::env(BASE_DB)
read_modes
set block [ord::get_db_block]

proc net_called {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# The map's connections, spare by spare, in the order it wrote them.
unset_dont_touch [get_cells spare_*]
unset_dont_touch [get_nets spare_*]
set reset_tree_nets [get_nets -quiet *_tree_*_net]
unset_dont_touch $reset_tree_nets
source $::env(METAL_EDITS)
set_dont_touch $reset_tree_nets

# Only connections may have changed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the edits added $name"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    error "the edits moved or changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the edits removed cells"
}

# WIRES OF THE CHANGED NETS
set channel [open $::env(METAL_CHANGED)]
set changed [split [string trim [read $channel]] \n]
close $channel
set cleared 0
foreach name $changed {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "cleared the wires of $cleared of [llength $changed] changed nets"
global_connect

set edit_stage [expr {[info exists ::env(METAL_EDIT_STAGE)] ? $::env(METAL_EDIT_STAGE) : "9_metal_edit"}]
write_stage $edit_stage
write_verilog $layout_dir/$edit_stage.v
