source [file join [file dirname [info script]] load.tcl]

# START
# The base revision's routed database, with its constraints read as every routed stage reads them.
set ::clock_tree_built 1
read_libraries
read_db $::env(BASE_DB)
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [dict create]
foreach inst [$block getInsts] {
  set output {}
  set output_pin [$inst findITerm X]
  if {$output_pin ne "NULL" && [$output_pin getNet] ne "NULL"} {
    set output [[$output_pin getNet] getName]
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient] $output]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# NEW NETLIST
# Fill comes out first, so that the new cells find room beside their pins.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# The reset trees are marked dont-touch, which the netlist update refuses to change; the mark is lifted
# here and put back once the new registers sit on the trees' leaves.
set reset_tree_nets [get_nets -quiet *_tree_*_net]
unset_dont_touch $reset_tree_nets
set changed_nets [take_new_netlist $::env(ECO_NETLIST)]
puts "the new netlist changed the pins of $changed_nets nets"

# CAPTURE COMPARE
# The compare behind the line buffers' write enables is unchanged logic on a moved row. Its gates stay: the
# subtractor is built beside them and takes over the loads of the bus row and its valid bit. Taking the
# resynthesized cone instead copied some 180 gates.
proc odb_name {name} {
  regsub -all {([][])} [string trimleft $name "\\"] {\\\1} name
  return $name
}
proc net_called {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
set moves {}
set patch_pins [dict create]
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "move"} {
    lappend moves [lrange $fields 1 3]
  } else {
    dict lappend patch_pins [lindex $fields 1] [lrange $fields 2 5]
  }
}
close $channel
set targets [lmap move $moves {odb_name [lindex $move 2]}]
if {[llength $moves] == 0} {
  puts "no load moves to a patch: the composed netlist carries the whole change"
}

# The subtractor goes where the loads that it takes over are.
set xs {}
set ys {}
foreach move $moves {
  foreach iterm [[[[$block findInst [odb_name [lindex $move 0]]] findITerm [lindex $move 1]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
if {[llength $xs] > 0} {
  set patch_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set patch_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set patch_cells {}
dict for {name pins} $patch_pins {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pins 0 0]] eco_[odb_name $name]]
  lappend patch_cells $inst
  foreach entry $pins {
    lassign $entry - pin net source
    if {$source ne ""} {
      set register [$block findInst [odb_name [lindex [split $source /] 0]]]
      set target [[$register findITerm [lindex [split $source /] 1]] getNet]
    } elseif {[odb_name $net] in $targets} {
      set target [net_called [odb_name $net]]
    } else {
      set target [net_called eco_[odb_name $net]]
    }
    [$inst findITerm $pin] connect $target
  }
  $inst setLocation $patch_x $patch_y
  $inst setPlacementStatus PLACED
}

# Every load of the register's output, through buffers, moves to the new net; scan inputs and the
# subtractor's own inputs stay.
foreach move $moves {
  lassign $move register pin net
  set target [net_called [odb_name $net]]
  set nets [list [[[$block findInst [odb_name $register]] findITerm $pin] getNet]]
  set moved_loads 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets signal]
    foreach iterm [$signal getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || $inst in $patch_cells} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved_loads
    }
  }
  puts "moved $moved_loads loads of [odb_name $register] to [$target getName]"
}

# The database now holds the changed RTL's netlist: taking it in whole must change nothing.
set left [take_new_netlist $::env(ECO_FULL_NETLIST)]
puts "the composed netlist changed the pins of $left more nets"

# RESET LEAVES
# A new register with a reset moves to the leaf of that reset's tree nearest to it that has room under the
# fanout limit, so it keeps the tree's depth and no leaf is split.
proc reset_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set report [open $report_dir/eco_reset_leaves.rpt w]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {[dict exists $start [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set leaves [leaf_nets [reset_root [$pin getNet]]]
  if {[llength $leaves] < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf $leaves {
    set loads [llength [net_loads $leaf]]
    if {$leaf eq [$pin getNet]} {
      incr loads -1
    }
    if {$loads >= $cts_cluster_size} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set away [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq {} || $away < [lindex $best 1]} {
      set best [list $leaf $away]
    }
  }
  if {$best eq {}} {
    error "no reset leaf has room for [$inst getName]"
  }
  $pin disconnect
  $pin connect [lindex $best 0]
  puts $report [format "%-50s leaf %-28s %.0f um" [$inst getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}
close $report
set_dont_touch $reset_tree_nets

# The constraints name cells by pattern, so they are read again for the new registers.
read_modes_again

# DESIGN RULES OF THE CHANGE
# The netlist update hangs new loads on nets as the netlist has them: on an input port's own net, ahead of
# its port buffer, and beyond the fanout limit. Loads of a port net move behind its buffer, and a net with
# too many loads keeps the nearest and gives the rest to a new buffer beside them.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set port_buffer ""
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $start [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set port_buffer $inst
    }
  }
  # The update drops a port buffer whose loads all changed; the base's buffer is put back as it was.
  if {$port_buffer eq "" && [dict exists $start_nets [$net getName]]} {
    foreach entry [dict get $start_nets [$net getName]] {
      lassign $entry name pin
      if {$pin ne "A" || [$block findInst $name] ne "NULL"} {
        continue
      }
      lassign [dict get $start $name] master x y status orient output
      set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $port_buffer setOrient $orient
      $port_buffer setLocation $x $y
      $port_buffer setPlacementStatus $status
      [$port_buffer findITerm A] connect $net
      [$port_buffer findITerm X] connect [net_called $output]
      puts "put back $name, the buffer of port [$bterm getName]"
    }
  }
  if {$port_buffer eq ""} {
    continue
  }
  set buffered [[$port_buffer findITerm X] getNet]
  foreach iterm [input_loads $net] {
    if {[$iterm getInst] ne $port_buffer} {
      $iterm disconnect
      $iterm connect $buffered
      puts "moved [[$iterm getInst] getName] behind the buffer of port [$bterm getName]"
    }
  }
}

set max_fanout 8                       ;# the kit's limit, which sign-off holds every pin to
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set split 0
set pending [$block getNets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set driver [$net getFirstOutput]
  set loads [input_loads $net]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength $loads] <= $max_fanout} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set ranked [lsort -integer -index 0 [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
  }]]
  set far [lrange $ranked [expr {$max_fanout - 1}] end]
  set buffer [odb::dbInst_create $block $buffer_master eco_fanout_[incr split]]
  set branch [odb::dbNet_create $block eco_fanout_net_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set xs {}
  set ys {}
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend pending $branch
  puts "split [$net getName]: [llength $far] of [llength $loads] loads behind [$buffer getName]"
}

# TIED PINS OF NEW CELLS
# The netlist update gives every new tied pin a tie cell of its own. The base's tie nets near the new
# registers already drive eight pins each, so the new pins share new cells under the base's rules: eight
# pins at most, each within the reach less the legalization allowance of its cell's centre.
set tie_reach_dbu [expr {round(($tie_reach - $tie_legalization) * $dbu)}]
array unset new_tied
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start [$inst getName]] || $master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net NULL
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set net [$output getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend new_tied($master) [list $x $y $iterm $inst]
    }
  }
}

proc pin_centre {pins} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set far [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}}]]
  return [list $x $y $far]
}

set report [open $report_dir/eco_tie_cells.rpt w]
foreach master [lsort [array names new_tied]] {
  set groups {}
  foreach pin [lsort -integer -index 0 $new_tied($master)] {
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [concat [lindex $groups $index] [list $pin]]
      if {[llength $group] <= $tie_max_fanout && [lindex [pin_centre $group] 2] <= $tie_reach_dbu} {
        lset groups $index $group
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $pin]
    }
  }
  foreach group $groups {
    lassign [pin_centre $group] x y far
    set keeper [lindex $group 0 3]
    set net [[lindex $group 0 2] getNet]
    foreach pin [lrange $group 1 end] {
      lassign $pin - - iterm inst
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    set keeper_master [$keeper getMaster]
    $keeper setLocation [expr {$x - [$keeper_master getWidth] / 2}] [expr {$y - [$keeper_master getHeight] / 2}]
    $keeper setPlacementStatus PLACED
    puts $report [format "%-14s %-12s %2d pins %6.1f um" $master [$keeper getName] [llength $group] [expr {$far / double($dbu)}]]
  }
}
close $report

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $record 0]]} {
    lappend removed $name
  }
}

# NEW REGISTERS ON THE KEPT LEAVES
# A new register's clock comes from one of the two gates whose leaves kept room for it. It moves from
# wherever the netlist put it in that gate's tree to the leaf of that gate nearest to it that has room
# under the fanout limit, so that the tree itself stays as it was built and the leaf's wire stays short.
# Clock tree synthesis kept that room on the leaf nearest the logic that the gate's registers drive, where
# the netlist update puts the new registers; a leaf elsewhere with more room would need a long wire.
proc gate_above {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] in $::eco_leaf_gates} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set report [open $report_dir/eco_registers.rpt w]
foreach inst $added {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gate [gate_above [$clock_pin getNet]]
  if {$gate eq ""} {
    error "new register [$inst getName] is clocked by none of the kept gates ($eco_leaf_gates)"
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    set room [expr {$cts_cluster_size - [llength [net_loads $leaf]]}]
    if {$leaf eq [$clock_pin getNet]} {
      incr room
    }
    if {$room < 1} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set away [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $away < [lindex $best 1]} {
      set best [list $leaf $away]
    }
  }
  if {$best eq ""} {
    error "no leaf of [$gate getName] has room for [$inst getName]"
  }
  lassign $best leaf away
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts $report [format "%-50s %-40s leaf %-36s %.0f um" [$inst getName] [$gate getName] [$leaf getName] \
    [expr {$away / double($dbu)}]]
}
close $report

# PLACEMENT
# Every cell of the base stays where it is: only the new cells are legalized. A base cell that the
# netlist update gave another master has left its site, so it is legalized like a new one.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] ne "FIRM"
      && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      lappend moved $name
    }
  }
}
global_connect
check_placement -verbose -report_file_name $report_dir/eco_placement_faults.rpt

# ROUTING
# Every net whose pins changed loses its wires and is routed again; the rest keep theirs.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -droute_time_limit $route_time_limit -verbose 1
set_thread_count $::env(THREADS)

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_final_placement_faults.rpt
check_supplies
check_endpoints
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations [count_markers $report_dir/eco_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set wiring [wiring_faults]

set report [open $report_dir/eco_summary.rpt w]
puts $report "cells_added [llength $added]"
puts $report "nets_changed_by_second_update $left"
puts $report "cells_removed [llength $removed]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name [lindex [dict get $start $name] 0]"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts [exec head -7 $report_dir/eco_summary.rpt]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "the ECO leaves $violations violations, $antennas antenna faults and $wiring wiring faults"
}

# VIEWS
write_stage 7_eco
write_verilog $layout_dir/7_eco.v

# TIMING ON EXTRACTED WIRES
extract_corners
write_timing_table $report_dir/eco_timing.rpt
write_paths $report_dir/eco_paths.rpt
write_endpoint_table $report_dir/eco_endpoints.tsv
set eco_leaf_sinks 0
write_eco_leaf_table $report_dir/eco_leaves.rpt
