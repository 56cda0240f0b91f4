source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DEF_FILE)

# GLOBAL ROUTE
# The map comes from a global route of the same database with the route stage's layers and adjustments.
set adjustments [expr {[info exists ::env(ADJUSTMENTS)] ? $::env(ADJUSTMENTS) : $route_layer_adjustment}]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set out $::env(OUT_PREFIX)
gui::dump_heatmap Routing $out.csv

# GAPS
# The column gaps lie between macros side by side, the row gap between the two pair rows, each only
# where macros face each other across it. Only gcells wholly inside a gap count, since the macros block
# the lower layers of the gcells they overlap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set gaps {}
foreach box $boxes {
  foreach other $boxes {
    set gap [expr {[lindex $other 0] - [lindex $box 2]}]
    if {$gap > 0 && $gap < 50 && [lindex $other 1] == [lindex $box 1]} {
      dict lappend gaps "column [format %.0f [lindex $box 2]]" [list [lindex $box 2] [lindex $box 1] [lindex $other 0] [lindex $box 3]]
    }
    set gap [expr {[lindex $other 1] - [lindex $box 3]}]
    if {$gap > 0 && $gap < 50 && [lindex $other 0] == [lindex $box 0]} {
      dict lappend gaps "row [format %.0f [lindex $box 3]]" [list [lindex $box 0] [lindex $box 3] [lindex $box 2] [lindex $other 1]]
    }
  }
}

set peaks [dict create]
set values [dict create]
set input [open $out.csv]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  dict for {name boxes} $gaps {
    foreach box $boxes {
      lassign $box gx0 gy0 gx1 gy1
      if {$x0 >= $gx0 && $x1 <= $gx1 && $y0 >= $gy0 && $y1 <= $gy1} {
        if {![dict exists $peaks $name] || $value > [lindex [dict get $peaks $name] 0]} {
          dict set peaks $name [list $value $x0 $y0]
        }
        dict lappend values $name $value
      }
    }
  }
}
close $input
set report [open $out.rpt w]
puts $report "adjustments $adjustments"
dict for {name peak} $peaks {
  set all [dict get $values $name]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set full [llength [lsearch -all -real -exact [lmap value $all {expr {$value >= 80.0 ? 1.0 : 0.0}}] 1.0]]
  puts $report [format "gap %-12s gcells %4d  mean %5.1f %%  at or above 80%% %4d  peak %5.1f %% at (%.1f, %.1f)" \
    $name [llength $all] $mean $full {*}$peak]
}
close $report
puts [exec cat $out.rpt]

