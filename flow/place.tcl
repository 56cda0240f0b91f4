source [file join [file dirname [info script]] load.tcl]

read_stage 4_spares
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LEGALIZATION AND REPAIR
# The legalizer treats every blockage as hard, so the partial blockages of the pin channels, which
# only steer global placement, are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# RESET TREES
# Built before repair, which leaves them as they are.
source [file join [file dirname [info script]] reset_tree.tcl]

# The scan enable is held by case analysis in both modes, so repair needs -case_ports to give it a
# buffer tree. Every port that switches meets a buffer first, as sign-off requires.
detailed_placement
buffer_ports
estimate_parasitics -placement
repair_design -case_ports

# SRAM INPUTS
# Repair leaves some address pins at the end of long wires from weak gates, near the SRAM's own slew
# limit of 0.595 ns, which routing then exceeds. Each SRAM input above the margin gets a buffer in
# front of its pin, just outside the pin halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $macro_input_slew} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$macro getOrient] in {R0 MY}} {
    set y [expr {[[$macro getBBox] yMin] / double($dbu) - $halo_pin_edge - 2.0}]
  } else {
    set y [expr {[[$macro getBBox] yMax] / double($dbu) + $halo_pin_edge + 2.0}]
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] -buffer_name sram_input
}

# SETUP
# Setup is repaired to a margin by sizing alone, in place of the placer's own buffering. Buffering here
# would put inverter pairs on the stitched scan paths, which the ECO's scan netlist cannot follow.
repair_timing -setup -setup_margin $place_setup_margin -sequence size
detailed_placement
check_placement -verbose -report_file_name $report_dir/placement_faults.rpt
global_connect
check_supplies
check_endpoints

write_stage 5_place
write_verilog $layout_dir/5_place.v

# TIMING
estimate_parasitics -placement
set report [open $report_dir/place_timing.rpt w]
puts $report [format "%-11s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene $timing_scenes {
  set found [sta::find_scene $scene]
  set figures {}
  foreach min_max {max min} {
    lappend figures [expr {1e9 * [sta::worst_slack_scene $found $min_max]}]
    lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $found $min_max]}]
  }
  puts $report [format "%-11s %9.3f %9.3f %9.3f %9.3f" $scene {*}$figures]
}
close $report
puts [exec cat $report_dir/place_timing.rpt]
set paths $report_dir/place_paths.rpt
tee -quiet -file $paths {report_checks -scenes func_slow -path_delay max -group_path_count 3}
tee -quiet -append -file $paths {report_checks -scenes func_fast -path_delay min -group_path_count 3}
tee -quiet -append -file $paths {report_checks -scenes func_slow -path_delay min -group_path_count 3}
tee -quiet -append -file $paths {report_checks -scenes shift_slow -path_delay max -group_path_count 1}
tee -quiet -append -file $paths {report_checks -scenes shift_fast -path_delay min -group_path_count 3}
tee -quiet -append -file $paths {report_checks -scenes capture_fast -path_delay min -group_path_count 3}
tee -quiet -file $report_dir/place_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# UTILIZATION
# The area as defined for the floorplan is taken before repair, so it is reported beside the
# area after repair over the same placeable area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set placeable [placeable_area]
set report [open $report_dir/place_utilization.rpt w]
puts $report [format "placeable_um2            %.0f" $placeable]
puts $report [format "cell_area_um2            %.0f" $cell_area]
puts $report [format "utilization_placed_pct   %.2f" [expr {100.0 * $cell_area / $placeable}]]
puts $report [format "instances                %d" [llength [$block getInsts]]]
close $report
puts [exec cat $report_dir/place_utilization.rpt]

# CONGESTION
tee -file $report_dir/place_congestion.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion_markers.rpt]
