source [file join [file dirname [info script]] load.tcl]

read_built_stage 6_1_cts
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow stops the stage here, before the detailed route. The router writes the congestion report
# only when there is some, so an old one is removed first.
file delete $report_dir/route_congestion_markers.rpt
tee -file $report_dir/route_congestion.rpt [list global_route -verbose \
  -congestion_report_file $report_dir/route_congestion_markers.rpt]
write_guides $report_dir/route.guide
set overflow [count_markers $report_dir/route_congestion_markers.rpt]
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over their adjusted capacity"
}
estimate_parasitics -global_routing
write_timing_table $report_dir/route_global_timing.rpt

# REPAIR ON GLOBAL ROUTES
# Hold is padded to the margin on every run, inside an incremental session so that the touched nets are
# routed again. Setup is repaired only where it misses.
proc worst {scenes min_max} {
  return [tcl::mathfunc::min {*}[lmap scene $scenes {
    expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
  }]]
}
global_route -start_incremental
if {[worst $setup_scenes max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_table $report_dir/route_global_repaired_timing.rpt
set setup_worst [worst $setup_scenes max]
if {$setup_worst < $route_setup_floor} {
  error [format "setup misses by %.3f ns on global routes, so detailed routing is not started" $setup_worst]
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $report_dir/route_placement_faults.rpt
global_connect
check_supplies

# DETAILED ROUTE
# A route that still has violations when its time is up has not converged, and stops the stage.
set_thread_count $route_threads
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -droute_time_limit $route_time_limit -verbose 1
puts "detailed route [expr {[clock seconds] - $start}] s"

# REPAIR ON EXTRACTED WIRES
# The global routes' estimate read the worst hold slack 0.17 ns better than extraction did, so hold
# is repaired once more on the routed design, on each corner's own rules.
use_lef_cut_resistance
repair_hold_on_routes $hold_margin [corner_rules slow] [corner_rules fast] $route_time_limit
set_thread_count $::env(THREADS)
detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt
set violations [count_markers $report_dir/route_drc_check.rpt]
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
set wiring [wiring_faults]
set report [open $report_dir/route_checks.rpt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
close $report
puts [exec cat $report_dir/route_checks.rpt]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "the route leaves $violations violations, $antennas antenna faults and $wiring wiring faults"
}
check_endpoints

write_stage 6_2_route

# TIMING ON EXTRACTED WIRES
extract_corners
write_timing_table $report_dir/route_timing.rpt
write_paths $report_dir/route_paths.rpt
write_clock_table $report_dir/route_clocks.rpt
write_endpoint_table $report_dir/route_endpoints.tsv
