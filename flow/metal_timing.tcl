source [file join [file dirname [info script]] load.tcl]

# TIMING OF THE CHANGE
# The routed metal revision on each corner's own extraction, with the spare registers named to the
# constraints. The change may not repair by sizing or placement, so a miss stops here and is mended by a
# separate step on spare buffers.
read_built_stage 10_metal
extract_corners
write_timing_table $report_dir/metal_timing.rpt
write_paths $report_dir/metal_paths.rpt
write_clock_table $report_dir/metal_clocks.rpt
write_endpoint_table $report_dir/metal_endpoints.tsv
tee -quiet -file $report_dir/metal_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [exec cat $report_dir/metal_timing.rpt]

set worst_setup [tcl::mathfunc::min {*}[lmap scene $setup_scenes {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}
}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $timing_scenes {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}
}]]
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "the change misses timing: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
}
