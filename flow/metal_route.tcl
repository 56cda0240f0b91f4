source [file join [file dirname [info script]] load.tcl]

# The stage routes the change's nets after the edit stage, and again after the repair step's edits.
set from_stage [expr {[info exists ::env(METAL_FROM)] ? $::env(METAL_FROM) : "9_metal_edit"}]
set to_stage [expr {[info exists ::env(METAL_TO)] ? $::env(METAL_TO) : "10_metal"}]
set changed_file [expr {[info exists ::env(METAL_CHANGED)] ? $::env(METAL_CHANGED) : "$report_dir/metal_changed_nets.txt"}]

set routed_file $report_dir/${to_stage}_routed_nets.txt
proc read_changed_nets {file} {
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  if {[llength $names] == 0} {
    error "$file names no net"
  }
  return $names
}

proc route_changed_nets {} {
  detailed_route -output_drc $::report_dir/metal_route_drc.rpt -bottom_routing_layer $::signal_layer_min \
    -top_routing_layer $::signal_layer_max -droute_time_limit $::route_time_limit -skip_antennas -verbose 1
}

# SCRATCH SESSION
# The stage below runs this part in a session of its own on the edit's DEF. The detailed router keeps the
# wires that a design already has, but bridges them on another layer or moves them to make way, whatever
# their wire type or do-not-touch mark. Every net off the list is made special here, with its shapes as
# special wires, which the router leaves alone. The router's own antenna cure may add cells, so it is
# left out.
if {[info exists ::env(SCRATCH_DEF)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_def $::env(SCRATCH_DEF)
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [read_changed_nets $routed_file] {
    dict set changed $name 1
  }

  set start [clock seconds]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
  }
  puts "made [llength $held] held nets special in [expr {[clock seconds] - $start}] s"

  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report_dir/metal_congestion_markers.rpt
  global_route -congestion_report_file $report_dir/metal_congestion_markers.rpt
  set overflow [count_markers $report_dir/metal_congestion_markers.rpt]
  if {$overflow > 0} {
    error "global route leaves $overflow gcell edges over their adjusted capacity"
  }
  route_changed_nets

  # No cell may be added, so an antenna fault is cured by metal bridges alone.
  if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
    route_changed_nets
  }

  # Some patches of the held wires have odd sides, which DEF's special wiring can't carry, so their
  # special wires go before the changed nets are written out.
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
  write_def $::env(SCRATCH_ROUTED_DEF)
  exit
}

# START
# The edit stage's database: spares connected and loads moved, with the changed nets' wires destroyed.
read_built_stage $from_stage
set block [ord::get_db_block]

# A listed net that the edit removed has nothing to route.
set changed_nets {}
foreach name [read_changed_nets $changed_file] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "changed net $name is no longer in the design"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}
set channel [open $routed_file w]
puts $channel [join $changed_nets "\n"]
close $channel

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
write_def $layout_dir/${to_stage}_start.def

# ROUTE
set start [clock seconds]
set ::env(SCRATCH_DEF) $layout_dir/${to_stage}_start.def
set ::env(SCRATCH_ROUTED_DEF) $layout_dir/${to_stage}_scratch.def
if {[catch {exec [info nameofexecutable] -exit [info script] > $layout_dir/${to_stage}_scratch.log 2>@1}]} {
  set channel [open $layout_dir/${to_stage}_scratch.log]
  set faults [lsearch -all -inline -regexp [split [read $channel] "\n"] {ERROR|DRT-0074}]
  close $channel
  puts [join $faults "\n"]
  error "the scratch session failed: [lindex $faults end]"
}
puts "scratch session [expr {[clock seconds] - $start}] s"

# SPLICE
# The changed nets' paths are read from the scratch session's DEF and written into the database as wires.
set tech [ord::get_db_tech]
set paths [dict create]
set routed [dict create]
foreach name $changed_nets {
  dict set routed $name 1
}
set channel [open $layout_dir/${to_stage}_scratch.def]
set in_nets 0
set name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS \d+ ;} $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "-"} {
      set name [lindex $words 1]
    }
    if {[dict exists $routed $name]} {
      dict append paths $name " $line"
    }
  }
}
close $channel

set encoder [odb::dbWireEncoder]
foreach name $changed_nets {
  if {![dict exists $paths $name]} {
    error "the scratch session's DEF has no net $name"
  }
  set words [regexp -all -inline {\S+} [dict get $paths $name]]
  set at [lsearch -exact $words ROUTED]
  if {$at < 0} {
    continue
  }
  set net [$block findNet $name]
  $encoder begin [odb::dbWire_create $net]
  set x 0
  set y 0
  set index [expr {$at + 1}]
  set layer [lindex $words $index]
  $encoder newPath [$tech findLayer $layer] ROUTED
  incr index
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -- $word {
      ( {
        lassign [lrange $words $index+1 $index+3] next_x next_y close
        if {$close ne ")"} {
          error "$name: a path point with an extension, which the splice does not take"
        }
        if {$next_x ne "*"} {
          set x $next_x
        }
        if {$next_y ne "*"} {
          set y $next_y
        }
        $encoder addPoint $x $y
        incr index 4
      }
      RECT {
        $encoder addRect {*}[lrange $words $index+2 $index+5]
        incr index 7
      }
      NEW {
        $encoder newPath [$tech findLayer [lindex $words $index+1]] ROUTED
        incr index 2
      }
      TAPER {
        incr index
      }
      + - ; {
        break
      }
      default {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[$block findVia $word] ne "NULL"} {
          $encoder addVia [$block findVia $word]
        } else {
          error "$name: cannot read \"$word\" in its path"
        }
        incr index
      }
    }
  }
  $encoder end
}

# CHECKS
detailed_route -check_only -output_drc $report_dir/metal_drc.rpt
set violations [count_markers $report_dir/metal_drc.rpt]
set antennas [check_antennas -report_file $report_dir/metal_antennas.rpt]
set wiring [wiring_faults]
check_supplies
check_endpoints

set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend cell_changes "added $name [lindex $now 0]"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend cell_changes "changed $name [dict get $start_cells $name] -> $now"
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend cell_changes "removed $name"
  }
}

# Every net off the list must keep its wires exactly as the edit left them.
write_def $layout_dir/${to_stage}.def
set held_check [file join [file dirname [info script]] .. scripts check_held_wires.py]
set held_failed [catch {exec python3 $held_check --base $layout_dir/${to_stage}_start.def \
  --revised $layout_dir/${to_stage}.def --changed $routed_file --lef $tech_lef --lef $cell_lef --lef $macro_lef \
  --report $report_dir/${to_stage}_held.rpt} held_log]
puts $held_log
set held_changed -1
regexp {of which (\d+) changed wiring} $held_log -> held_changed

set report [open $report_dir/${to_stage}_summary.rpt w]
puts $report "nets_routed [llength $changed_nets]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
puts $report "held_nets_changed $held_changed"
puts $report "cells_changed [llength $cell_changes]"
foreach line $cell_changes {
  puts $report $line
}
close $report
puts [exec cat $report_dir/${to_stage}_summary.rpt]
if {$violations > 0 || $antennas > 0 || $wiring > 0 || [llength $cell_changes] > 0 || $held_failed} {
  error "the metal route leaves $violations violations, $antennas antenna faults, $wiring wiring faults,\
    [llength $cell_changes] changed cells and a held-wire check that [expr {$held_failed ? "fails" : "passes"}]"
}

# VIEWS
write_db $layout_dir/${to_stage}.odb
write_verilog -remove_cells $fill_cells $layout_dir/${to_stage}.v

# TIMING ON EXTRACTED WIRES
extract_corners
write_timing_table $report_dir/${to_stage}_timing.rpt
write_paths $report_dir/${to_stage}_paths.rpt
