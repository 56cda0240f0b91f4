source [file join [file dirname [info script]] load.tcl]

read_stage 5_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc new_buffer {master name location input_net} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# MACRO CLOCK PINS
# The tree builder would balance the macros with the registers, so their clock pins leave the clock
# net here and join a branch of their own once the tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set core_clock_net [[[lindex $macros 0] findITerm A_CLK] getNet]
foreach inst $macros {
  [$inst findITerm A_CLK] disconnect
}

# TREES
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
tee -quiet -file $report_dir/cts_tree.rpt report_cts

# ECO LEAVES
# The leaf of each listed gate nearest the logic that its registers drive keeps room for the ECO's
# registers. A full leaf gives all but two of its sinks to a twin buffer on the same parent, so both
# keep the depth and nearly the load of the leaf they came from.
set keep [expr {$cts_cluster_size - $eco_leaf_sinks}]
foreach gate_name $eco_leaf_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock gate $gate_name is missing"
  }
  set leaves [leaf_nets [[$gate findITerm GCLK] getNet]]
  set xs {}
  set ys {}
  foreach leaf $leaves {
    foreach sink [net_loads $leaf] {
      set q [[$sink getInst] findITerm Q]
      if {[$q getNet] eq "NULL"} {
        continue
      }
      foreach load [net_loads [$q getNet]] {
        lassign [centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set target [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]

  set nearest {}
  foreach leaf $leaves {
    set sum 0
    set sinks [net_loads $leaf]
    foreach sink $sinks {
      incr sum [distance [centre [$sink getInst]] $target]
    }
    set away [expr {$sum / [llength $sinks]}]
    if {$nearest eq {} || $away < $nearest_away} {
      set nearest $leaf
      set nearest_away $away
    }
  }
  set sinks [net_loads $nearest]
  puts [format "%s: leaf %s with %d sinks, %.0f um from the logic at (%.0f, %.0f)" $gate_name \
    [$nearest getName] [llength $sinks] [um $nearest_away] [um [lindex $target 0]] [um [lindex $target 1]]]
  if {[llength $sinks] <= $keep} {
    continue
  }

  set driver [net_driver $nearest]
  set driver_inst [$driver getInst]
  if {$driver_inst eq $gate} {
    error "gate $gate_name drives its registers without a leaf buffer"
  }
  set parent [[$driver_inst findITerm A] getNet]
  if {[llength [net_loads $parent]] >= $cts_cluster_size} {
    error "the parent of leaf [$nearest getName] has no room for a twin"
  }
  set ranked [lsort -integer -index 0 [lmap sink $sinks {list [distance [centre [$sink getInst]] $target] $sink}]]
  set moved [lmap entry [lrange $ranked $keep end] {lindex $entry 1}]
  set xs [lmap sink $moved {lindex [centre [$sink getInst]] 0}]
  set ys [lmap sink $moved {lindex [centre [$sink getInst]] 1}]
  set twin [new_buffer [$driver_inst getMaster] [$driver_inst getName]_twin \
    [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]] $parent]
  set twin_net [[$twin findITerm X] getNet]
  foreach sink $moved {
    $sink disconnect
    $sink connect $twin_net
  }
}

# MACRO BRANCH
# A buffer between the two macros of each band drives their clock pins, one in the middle of each
# channel drives its three bands, and a root drives both channels. The root starts east of the bank,
# on the clock port's net, where the branch's own delay is first measured.
set buffer_master [$db findMaster $macro_clock_buffer]
set bank_east 0
foreach inst $macros {
  set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
}
array unset band_pins
foreach inst $macros {
  regexp $macro_pattern [$inst getName] -> index
  lappend band_pins([expr {$index / 2}]) [$inst findITerm A_CLK]
}
set channel_bands {}
foreach band [lsort -integer [array names band_pins]] {
  set locations [lmap pin $band_pins($band) {centre $pin}]
  set band_location($band) [list [lindex $locations 0 0] \
    [expr {([lindex $locations 0 1] + [lindex $locations 1 1]) / 2}]]
  dict lappend channel_bands [expr {$band / $bands_per_channel}] $band
}
set root_location [list [expr {$bank_east + [dbu [expr {2 * $halo_other_edge}]]}] 0]
set channel_ys {}
dict for {channel bands} $channel_bands {
  set xs [lmap band $bands {lindex $band_location($band) 0}]
  set channel_location($channel) [list [expr {round([mean $xs])}] [lindex $band_location([lindex $bands 0]) 1]]
  lappend channel_ys [lindex $channel_location($channel) 1]
}
lset root_location 1 [expr {round([mean $channel_ys])}]

set root [new_buffer $buffer_master macro_clock_root $root_location $core_clock_net]
set root_net [[$root findITerm X] getNet]
dict for {channel bands} $channel_bands {
  set channel_buffer [new_buffer $buffer_master macro_clock_channel_$channel $channel_location($channel) $root_net]
  foreach band $bands {
    set band_buffer [new_buffer $buffer_master macro_clock_band_$band $band_location($band) \
      [[$channel_buffer findITerm X] getNet]]
    foreach pin $band_pins($band) {
      $pin connect [[$band_buffer findITerm X] getNet]
    }
  }
}

# MACRO TAP
# The branch root moves onto the clock tree net whose arrival, plus the branch's own delay, lands the
# macros the wanted lead ahead of the register mean. Only nets with room under the fanout limit are
# taken. The branch delay depends on where the root sits, so each choice is measured and the best
# is kept.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} {
      continue
    }
    lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
  }
  return $nets
}

proc driver_pin {net} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    return {}
  }
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

read_modes_again
estimate_parasitics -placement
set root_input [get_pins macro_clock_root/A]
set macro_pins [get_pins $macro_clock_pins]
set register_mean [mean [register_arrivals core_clk func_slow]]
set branch_delay [expr {[mean [lmap pin $macro_pins {clock_arrival $pin core_clk func_slow}]] - \
  [clock_arrival $root_input core_clk func_slow]}]
puts [format "register mean %.3f ns, macro branch %.3f ns from the bank's east edge" $register_mean $branch_delay]

set candidates {}
foreach net [tree_nets $core_clock_net] {
  set pin [driver_pin $net]
  if {$pin ne {} && [llength [net_loads $net]] < $cts_cluster_size} {
    lappend candidates [list [clock_arrival $pin core_clk func_slow] $net]
  }
}

# The three taps nearest the wanted arrival are each tried with every root cell, the weaker ones
# adding delay in steps finer than a tree level.
set wanted [expr {$register_mean - $macro_clock_lead - $branch_delay}]
set ranked [lsort -real -index 0 [lmap entry $candidates {
  list [expr {abs([lindex $entry 0] - $wanted)}] [lindex $entry 1]
}]]
set best_miss {}
foreach entry [lrange $ranked 0 2] {
  set tap [lindex $entry 1]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $tap
  set tap_location [centre [[net_driver $tap] getInst]]
  foreach cell $macro_root_cells {
    set master [$db findMaster $cell]
    $root swapMaster $master
    $root setLocation [expr {[lindex $tap_location 0] - [$master getWidth] / 2}] \
      [expr {[lindex $tap_location 1] - [$master getHeight] / 2}]
    estimate_parasitics -placement
    set lead [expr {[mean [register_arrivals core_clk func_slow]] - \
      [mean [lmap pin $macro_pins {clock_arrival $pin core_clk func_slow}]]}]
    puts [format "tap %s at (%.0f, %.0f), root %s: macros %.3f ns ahead of the registers" [$tap getName] \
      [um [lindex $tap_location 0]] [um [lindex $tap_location 1]] $cell $lead]
    set miss [expr {abs($lead - $macro_clock_lead)}]
    if {$best_miss eq {} || $miss < $best_miss} {
      set best_miss $miss
      set best [list $tap $tap_location $master]
    }
  }
}
lassign $best best_tap best_location best_master
[$root findITerm A] disconnect
[$root findITerm A] connect $best_tap
$root swapMaster $best_master
$root setLocation [expr {[lindex $best_location 0] - [$best_master getWidth] / 2}] \
  [expr {[lindex $best_location 1] - [$best_master getHeight] / 2}]
puts "macro branch taps [$best_tap getName] through [$best_master getName]"
detailed_placement

# APB ROOT DELAY
# In capture both clocks are pulsed together, so the paths between them are timed for hold there. The APB
# tree is about 1.1 ns shallower than the core's, so buffers are put ahead of its root, one at a time, while
# each brings the APB registers' mean arrival closer to the core registers' mean at the slow corner.
proc apb_mean {} {
  estimate_parasitics -placement
  return [mean [register_arrivals apb_clk func_slow]]
}

read_modes_again
estimate_parasitics -placement
set core_mean [mean [register_arrivals core_clk func_slow]]
set apb_port_net [[$block findBTerm $apb_clock_port] getNet]
set apb_root_location [centre [[lindex [net_loads $apb_port_net] 0] getInst]]
set delay_master [$db findMaster $apb_delay_cell]
set apb_before [apb_mean]
set apb_now $apb_before
set delays 0
while {$delays < $apb_delay_limit} {
  set loads [net_loads $apb_port_net]
  set delay [new_buffer $delay_master apb_clock_delay_$delays $apb_root_location $apb_port_net]
  set delay_net [[$delay findITerm X] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $delay_net
  }
  set apb_next [apb_mean]
  if {abs($core_mean - $apb_next) >= abs($core_mean - $apb_now)} {
    foreach load $loads {
      $load disconnect
      $load connect $apb_port_net
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    break
  }
  set apb_now $apb_next
  incr delays
}
puts [format "APB root delay: %d x %s, APB register mean %.3f -> %.3f ns, core %.3f ns (slow)" $delays \
  $apb_delay_cell $apb_before $apb_now $core_mean]
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again before repair. Setup is repaired only
# where it misses, because the repair otherwise rebuilds met logic for area, which the ECO and the
# equivalence proof would then have to follow.
read_modes_again
estimate_parasitics -placement
write_timing_table $report_dir/cts_timing_before_repair.rpt
set setup_worst [tcl::mathfunc::min {*}[lmap scene $setup_scenes {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}
}]]
if {$setup_worst < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement_faults.rpt
global_connect
check_supplies
check_endpoints

write_stage 6_1_cts

# REPORTS
estimate_parasitics -placement
write_timing_table $report_dir/cts_timing.rpt
write_paths $report_dir/cts_paths.rpt
write_clock_table $report_dir/cts_clocks.rpt
write_eco_leaf_table $report_dir/cts_eco_leaves.rpt
tee -quiet -file $report_dir/cts_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
}
set report [open $report_dir/cts_utilization.rpt w]
puts $report [format "cells                    %d" $cells]
puts $report [format "cell_area_um2            %.0f" $cell_area]
puts $report [format "utilization_pct          %.2f" [expr {100.0 * $cell_area / [placeable_area]}]]
close $report
puts [exec cat $report_dir/cts_utilization.rpt]
