source [file join [file dirname [info script]] settings.tcl]

# A derivative's own settings replace some of the 2.0 products'.
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
  source $::env(PRODUCT_SETTINGS)
}

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# The router's own commands are reached through procs that the tool folder defines.
source $::env(FLOW_HOOKS)

# TIMING SCENES
# Every mode at both corners, so every placement, repair and report sees setup at the slow corner and
# hold at both.
proc read_libraries {} {
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty $lib
    }
  }
}

# The SRAM inputs hold for up to 1.4 ns at the slow corner, and their hold slack is padded further than
# the registers'. A hold uncertainty of their own at the macros' clock pins adds that margin to every check
# at the macros and nowhere else, so that hold repair does not pad the scan paths to the macros' margin.
proc add_macro_hold_uncertainty {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master"] -filter "name == A_CLK"]
  foreach mode $::timing_modes {
    set_mode $mode
    set_clock_uncertainty -hold $::macro_hold_uncertainty $pins
  }
}

# A revision's own functional constraints, read after the mode's, such as the metal revision's crossing
# bound on its spare registers.
proc read_revision_sdc {mode} {
  if {$mode eq "func" && [info exists ::env(REVISION_SDC)]} {
    tee -variable log [list read_sdc -mode $mode $::env(REVISION_SDC)]
    if {[regexp {STA-0349|STA-0473} $log]} {
      error "the revision's constraints name objects that the design lacks"
    }
  }
}

proc read_modes {} {
  foreach mode $::timing_modes {
    tee -variable log [list read_sdc -mode $mode $::env([string toupper $mode]_SDC)]
    if {[regexp {STA-0349|STA-0473} $log]} {
      error "constraints of mode $mode name objects that the design lacks"
    }
    read_revision_sdc $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
  add_macro_hold_uncertainty
  source $::layer_rc_file
  set_dont_use $::dont_use_cells
}

proc read_stage {stage} {
  read_libraries
  read_db $::layout_dir/$stage.odb
  read_modes
}

# STAGE CHECKS
# A stage stops on an endpoint that a mode leaves untimed and on a supply pin without a net, so that
# CI catches a renamed register, a missing port budget or a cell that missed global_connect.
# Behind the tree the router also lists input ports that drive nothing (unused address and data bits)
# once their delay has a reference pin, so the check leaves those out.
proc drop_unloaded_inputs {log} {
  set kept {}
  set listed 0
  foreach line [split $log "\n"] {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[string match "  *" $line] && [llength $port] == 1 && [get_property $port direction] eq "input" &&
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      continue
    }
    if {[string match "  *" $line]} {
      incr listed
    }
    lappend kept $line
  }
  return [expr {$listed > 0 ? [join $kept "\n"] : ""}]
}

proc check_endpoints {} {
  foreach mode $::timing_modes {
    set_mode $mode
    tee -quiet -variable log {check_setup -unconstrained_endpoints -verbose}
    set log [drop_unloaded_inputs $log]
    if {[string trim $log] ne ""} {
      puts $log
      error "mode $mode leaves endpoints unconstrained"
    }
  }
}

proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] supply pins have no net, such as [lindex $missing 0]"
  }
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

# KEPT-OUT AREA
# Each macro grows by its halo, the pin edge more than the others, clipped to the core.
proc macro_keep_outs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set box [$inst getBBox]
    set pin_edge [expr {round($::halo_pin_edge * $dbu)}]
    set other [expr {round($::halo_other_edge * $dbu)}]
    set below [expr {[$inst getOrient] in {R0 MY} ? $pin_edge : $other}]
    set above [expr {[$inst getOrient] in {R0 MY} ? $other : $pin_edge}]
    lappend boxes [list \
      [expr {max([$box xMin] - $other, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
      [expr {min([$box xMax] + $other, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
  }
  return $boxes
}

# Placeable area in um2: the core less the union of the grown macros, measured on the grid of their edges.
proc placeable_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [macro_keep_outs]
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set kept_out 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set kept_out [expr {$kept_out + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {($core_area - $kept_out) / $dbu / $dbu}]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean register arrival once the tree is built, so the constraints of
# every mode are read again after clock tree synthesis and in each later stage.
proc read_modes_again {} {
  set ::clock_tree_built 1
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::env([string toupper $mode]_SDC)
    read_revision_sdc $mode
  }
  add_macro_hold_uncertainty
}

proc read_built_stage {stage} {
  set ::clock_tree_built 1
  read_stage $stage
}

# PARASITICS BY CORNER
# Sign-off extracts with the kit's rules and the technology LEF's cut resistances, and times the slow corner
# on that capacitance times 1.12 and the fast one times 0.88. The stages extract each corner with its own copy
# of the rules, whose capacitance columns carry the corner's factor, because a repair extracts for itself
# and can only be given a rules file. The resistance tables stay as they are.
proc corner_rules {corner} {
  set scale [dict get $::corner_cap_scale $corner]
  set input [open $::rc_rules]
  set file $::layout_dir/rc_$corner.rules
  set output [open $file w]
  set kind {}
  while {[gets $input line] >= 0} {
    regexp {^Metal \d+ (\S+)} $line -> kind
    if {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $file
}

proc use_lef_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Each corner's scenes time on that corner's extraction. The constraints are read again afterwards, so
# that the port references see the extracted wires.
proc extract_corners {} {
  use_lef_cut_resistance
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file [corner_rules $corner]
    write_spef $::layout_dir/rc_$corner.spef
    foreach mode $::timing_modes {
      read_spef -corner ${mode}_$corner $::layout_dir/rc_$corner.spef
    }
  }
  read_modes_again
}

# STAGE REPORTS
proc write_timing_table {file} {
  set report [open $file w]
  puts $report [format "%-11s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::timing_scenes {
    set found [sta::find_scene $scene]
    set figures {}
    foreach min_max {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $found $min_max]}]
      lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $found $min_max]}]
    }
    puts $report [format "%-11s %9.3f %9.3f %9.3f %9.3f" $scene {*}$figures]
  }
  close $report
  puts [exec cat $file]
}

# Worst slack of every endpoint in every scene, for the comparison with sign-off.
proc write_endpoint_table {file} {
  set report [open $file w]
  puts $report "scene\tside\tcheck\tendpoint\tslack_ns"
  foreach scene $::timing_scenes {
    foreach side {max min} {
      foreach end [sta::find_timing_paths -scenes [sta::find_scene $scene] -path_delay $side -group_path_count 10000000] {
        puts $report [format "%s\t%s\t%s\t%s\t%.6f" $scene $side [$end check_role] [get_full_name [$end pin]] \
          [expr {1e9 * [$end slack]}]]
      }
    }
  }
  close $report
}

proc write_paths {file} {
  tee -quiet -file $file {report_checks -scenes func_slow -path_delay max -group_path_count 3}
  tee -quiet -append -file $file {report_checks -scenes func_fast -path_delay min -group_path_count 3}
  tee -quiet -append -file $file {report_checks -scenes func_slow -path_delay min -group_path_count 3}
  tee -quiet -append -file $file {report_checks -scenes shift_slow -path_delay max -group_path_count 1}
  tee -quiet -append -file $file {report_checks -scenes shift_fast -path_delay min -group_path_count 3}
  tee -quiet -append -file $file {report_checks -scenes capture_fast -path_delay min -group_path_count 3}
}

# Rising-edge clock arrival at a pin in one scene, midway between early and late, in ns.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Arrivals at the registers of a clock in one scene, clock gates and macros left out.
proc register_arrivals {clock scene} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set cell_name [get_property [get_property $cell liberty_cell] name]
    if {$cell_name eq $::macro_master || [string match sg13g2_slgcp* $cell_name]} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne {}} {
      lappend times $time
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Spread and mean of the registers' arrivals of each clock, and the macros' lead on that mean.
proc write_clock_table {file} {
  set report [open $file w]
  puts $report [format "%-8s %-10s %6s %7s %7s %7s %7s  %s" clock scene sinks min mean max spread macro_lead]
  foreach clock {core_clk apb_clk} {
    foreach scene {func_slow func_fast} {
      set times [register_arrivals $clock $scene]
      set register_mean [mean $times]
      set min [tcl::mathfunc::min {*}$times]
      set max [tcl::mathfunc::max {*}$times]
      set macro_times {}
      foreach pin [get_pins -quiet $::macro_clock_pins] {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne {}} {
          lappend macro_times $time
        }
      }
      set lead -
      if {[llength $macro_times] > 0} {
        set lead [format "%.3f (%d macros, %.3f to %.3f)" [expr {$register_mean - [mean $macro_times]}] \
          [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
      }
      puts $report [format "%-8s %-10s %6d %7.3f %7.3f %7.3f %7.3f  %s" $clock $scene [llength $times] \
        $min $register_mean $max [expr {$max - $min}] $lead]
    }
  }
  close $report
  puts [exec cat $file]
}

# CLOCK LEAVES
proc is_register {iterm} {
  return [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The nets below a clock net that drive registers.
proc leaf_nets {net} {
  set loads [net_loads $net]
  foreach iterm $loads {
    if {[is_register $iterm]} {
      return [list $net]
    }
  }
  set leaves {}
  foreach iterm $loads {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    }
  }
  return $leaves
}

# Every leaf of each clock gate whose registers the functional ECO joins, with its sinks and the room
# left under the fanout limit. The gate passes if one leaf has room for the new registers.
proc write_eco_leaf_table {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  set short {}
  foreach gate_name $::eco_leaf_gates {
    set gate [$block findInst $gate_name]
    set best {}
    foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
      set loads [llength [net_loads $leaf]]
      set room [expr {$::cts_cluster_size - $loads}]
      puts $report [format "%-40s %-45s sinks %d room %d" $gate_name [$leaf getName] $loads $room]
      if {$best eq {} || $room > $best} {
        set best $room
      }
    }
    if {$best < $::eco_leaf_sinks} {
      lappend short $gate_name
    }
  }
  close $report
  puts [exec cat $file]
  if {[llength $short] > 0} {
    error "no leaf of [join $short {, }] has room for $::eco_leaf_sinks more sinks"
  }
}

# Markers in a report of the router's checker or of global route congestion.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
