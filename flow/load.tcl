source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# TIMING SCENES
# Both modes at both corners, so every placement, repair and report sees setup at the slow corner and
# hold at both.
proc read_libraries {} {
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty $lib
    }
  }
}

proc read_modes {} {
  foreach mode {func shift} {
    tee -variable log [list read_sdc -mode $mode $::env([string toupper $mode]_SDC)]
    if {[regexp {STA-0349|STA-0473} $log]} {
      error "constraints of mode $mode name objects that the design lacks"
    }
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
  source $::layer_rc_file
  set_dont_use $::dont_use_cells
}

proc read_stage {stage} {
  read_libraries
  read_db $::layout_dir/$stage.odb
  read_modes
}

# STAGE CHECKS
# A stage stops on an endpoint that a mode leaves untimed and on a supply pin without a net, so that
# CI catches a renamed register, a missing port budget or a cell that missed global_connect.
proc check_endpoints {} {
  foreach mode {func shift} {
    set_mode $mode
    tee -quiet -variable log {check_setup -unconstrained_endpoints -verbose}
    if {[string trim $log] ne ""} {
      puts $log
      error "mode $mode leaves endpoints unconstrained"
    }
  }
}

proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] supply pins have no net, such as [lindex $missing 0]"
  }
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

# KEPT-OUT AREA
# Each macro grows by its halo, the pin edge more than the others, clipped to the core.
proc macro_keep_outs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set box [$inst getBBox]
    set pin_edge [expr {round($::halo_pin_edge * $dbu)}]
    set other [expr {round($::halo_other_edge * $dbu)}]
    set below [expr {[$inst getOrient] in {R0 MY} ? $pin_edge : $other}]
    set above [expr {[$inst getOrient] in {R0 MY} ? $other : $pin_edge}]
    lappend boxes [list \
      [expr {max([$box xMin] - $other, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
      [expr {min([$box xMax] + $other, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
  }
  return $boxes
}

# Placeable area in um2: the core less the union of the grown macros, measured on the grid of their edges.
proc placeable_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [macro_keep_outs]
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set kept_out 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set kept_out [expr {$kept_out + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {($core_area - $kept_out) / $dbu / $dbu}]
}
