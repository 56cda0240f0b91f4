source [file join [file dirname [info script]] load.tcl]

# TIMING OF THE CHANGE
# A routed stage of the metal revision on each corner's own extraction, with the spare registers named to
# the constraints. The change may not repair by sizing or placement, so a miss of the repaired revision stops
# here.
set stage $::env(METAL_TIMING_STAGE)
read_built_stage $stage
extract_corners
write_timing_table $report_dir/${stage}_timing.rpt
write_paths $report_dir/${stage}_paths.rpt
write_clock_table $report_dir/${stage}_clocks.rpt
write_endpoint_table $report_dir/${stage}_endpoints.tsv
tee -quiet -file $report_dir/${stage}_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [exec cat $report_dir/${stage}_timing.rpt]
if {[info exists ::env(METAL_TIMING_REPORT)]} {
  exit
}

set worst_setup [tcl::mathfunc::min {*}[lmap scene $setup_scenes {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}
}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $timing_scenes {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}
}]]
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "the change misses timing: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
}
