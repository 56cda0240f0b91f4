source [file join [file dirname [info script]] .. flow load.tcl]

read_built_stage $::env(STAGE)
estimate_parasitics -placement

# Every setup endpoint of the slow corner that misses, one path each, as the timer writes it.
report_checks -scenes func_slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] -format json > $::env(OUT)
