source [file join [file dirname [info script]] load.tcl]

# The ECO's timing repair. The ECO stage timed its database on each corner's extraction; nothing is changed
# unless that left a hold miss or less setup slack than the ECO's margin. Extraction drops the router's
# patches, so a database that needs no repair is passed on as the ECO stage wrote it.
proc table_worst {file column} {
  set worst {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set value [lindex $line $column]
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  close $channel
  return $worst
}
set setup [table_worst $report_dir/eco_timing.rpt 1]
set hold [table_worst $report_dir/eco_timing.rpt 3]
set report [open $report_dir/eco_repair.rpt w]
puts $report [format "before: setup %.3f ns, hold %.3f ns" $setup $hold]

if {$setup >= $eco_setup_margin && $hold >= 0} {
  puts $report "no repair needed"
  close $report
  foreach suffix {odb def v} {
    file copy -force $layout_dir/7_eco.$suffix $layout_dir/8_eco_repair.$suffix
  }
  file copy -force $report_dir/eco_timing.rpt $report_dir/eco_repair_timing.rpt
  file copy -force $report_dir/eco_endpoints.tsv $report_dir/eco_repair_endpoints.tsv
  puts [exec cat $report_dir/eco_repair.rpt]
  exit
}

# REPAIR
# Only new cells may move: every cell of the ECO's database is locked while repair legalizes its own. The
# base revision's cells also keep their masters, so that repair sizes only the ECO's cells and adds its own.
read_built_stage 7_eco
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getPlacementStatus]
}
set eco_cells [dict create]
set channel [open $report_dir/eco_summary.rpt]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "added"} {
    dict set eco_cells [lindex $fields 1] 1
  }
}
close $channel
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend base_cells $inst
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
use_lef_cut_resistance
repair_on_routes $eco_setup_margin $hold_margin [corner_rules slow] [corner_rules fast] $route_time_limit
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus [dict get $start [$inst getName]]
  }
}
foreach inst $base_cells {
  $inst setDoNotTouch 0
}

filler_placement $fill_cells
global_connect
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $report "repair cells added $added"

# CHECKS
check_placement -verbose -report_file_name $report_dir/eco_repair_placement_faults.rpt
check_supplies
check_endpoints
detailed_route -check_only -output_drc $report_dir/eco_repair_drc.rpt
set violations [count_markers $report_dir/eco_repair_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_repair_antennas.rpt]
set wiring [wiring_faults]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
close $report
puts [exec cat $report_dir/eco_repair.rpt]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "the repair leaves $violations violations, $antennas antenna faults and $wiring wiring faults"
}

write_stage 8_eco_repair
write_verilog $layout_dir/8_eco_repair.v
extract_corners
write_timing_table $report_dir/eco_repair_timing.rpt
write_endpoint_table $report_dir/eco_repair_endpoints.tsv
