source [file join [file dirname [info script]] load.tcl]

read_built_stage 6_2_route
set block [ord::get_db_block]

# FILL
# Plain fill cells only, because the decap cells break a Metal1 rule of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_placement_faults.rpt
check_supplies
check_endpoints

# CHECKS
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [count_markers $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
set wiring [wiring_faults]
set report [open $report_dir/final_checks.rpt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
close $report
puts [exec cat $report_dir/final_checks.rpt]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "the final layout has $violations violations, $antennas antenna faults and $wiring wiring faults"
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_corners
write_timing_table $report_dir/final_timing.rpt
write_paths $report_dir/final_paths.rpt
write_clock_table $report_dir/final_clocks.rpt
write_endpoint_table $report_dir/final_endpoints.tsv
write_eco_leaf_table $report_dir/final_eco_leaves.rpt
tee -quiet -file $report_dir/final_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# CELLS
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    continue
  }
  if {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $report_dir/final_utilization.rpt w]
puts $report [format "cells                    %d" $cells]
puts $report [format "fill_cells               %d" $fill]
puts $report [format "cell_area_um2            %.0f" $cell_area]
puts $report [format "utilization_pct          %.2f" [expr {100.0 * $cell_area / [placeable_area]}]]
close $report
puts [exec cat $report_dir/final_utilization.rpt]
