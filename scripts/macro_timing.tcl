# The SRAM read and the SRAM inputs at one corner on sign-off's extraction, against the macros' early clock.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != A_CLK"]

proc worst {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  set end [lindex $ends 0]
  return [format "%.3f %s" [expr {1e9 * [$end slack]}] [get_full_name [$end pin]]]
}

set report [open $::env(OUT) w]
puts $report "corner $corner"
puts $report "read setup  [worst -from $outputs -path_delay max]"
puts $report "read hold   [worst -from $outputs -path_delay min]"
puts $report "input setup [worst -to $inputs -path_delay max]"
puts $report "input hold  [worst -to $inputs -path_delay min]"
close $report
puts [exec cat $::env(OUT)]

report_checks -to $inputs -path_delay max -fields {fanout cap slew} > $::env(OUT).paths
report_checks -from $outputs -path_delay max >> $::env(OUT).paths
