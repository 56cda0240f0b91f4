set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($tie_reach - $tie_legalization) * $dbu)}]
set halo [expr {round($halo_pin_edge * $dbu)}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PIN REGIONS
# A tie net stays in one region: the pins of one macro, the cells of one pin channel, or the logic
# east of the bank. A macro's tie cells go to the first row outside its pin halo.
set channels {}
set bank_east [$core xMin]
foreach macro [get_cells -filter "ref_name == $macro_master"] {
  set inst [sta::sta_to_db_inst $macro]
  set box [$inst getBBox]
  regexp $macro_pattern [$inst getName] -> index
  dict lappend channels [expr {$index / (2 * $bands_per_channel)}] $inst
  set bank_east [expr {max($bank_east, [$box xMax])}]
  if {[$inst getOrient] in {R0 MY}} {
    set row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
  } else {
    set row [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
  }
  set tie_row([$inst getName]) [expr {[$core yMin] + $row * $row_height + $row_height / 2}]
}
set channel_spans {}
dict for {channel insts} $channels {
  set bottom [$core yMax]
  set top [$core yMin]
  foreach inst $insts {
    set bottom [expr {min($bottom, [[$inst getBBox] yMax])}]
    set top [expr {max($top, [[$inst getBBox] yMin])}]
  }
  lappend channel_spans [list $channel $bottom $top]
}

proc region {iterm x y} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::macro_master} {
    return [$inst getName]
  }
  if {$x < $::bank_east} {
    foreach span $::channel_spans {
      lassign $span channel bottom top
      if {$y > $bottom && $y < $top} {
        return channel_$channel
      }
    }
  }
  return logic
}

# Global placement leaves some cells on the hard blockages of the halos and gaps, and legalization
# then moves them by up to 250 um. Their tied pins keep a cell of their own, which is put on the same
# spot so that legalization takes both to the same place.
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    lappend hard_boxes [$blockage getBBox]
  }
}

proc on_hard_blockage {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set box [$inst getBBox]
  foreach hard $::hard_boxes {
    if {[$box xMin] < [$hard xMax] && [$hard xMin] < [$box xMax] &&
        [$box yMin] < [$hard yMax] && [$hard yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# TIED PINS
# Each tied pin comes with a tie cell of its own. The pins of one region and one polarity are cut
# into groups, and each group keeps one of its cells. Ties that drive a port (the scan outputs until
# stitching) are left alone.
set ties [get_cells -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
array unset tied
set before 0
foreach tie $ties {
  set inst [sta::sta_to_db_inst $tie]
  set net [[sta::sta_to_db_pin [get_pins -of_objects $tie -filter "direction == output"]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  incr before
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[on_hard_blockage [$iterm getInst]]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    lappend tied([[$inst getMaster] getName],[region $iterm $x $y]) [list $x $y $iterm $inst]
  }
}

# GROUPS
# A group's cell goes where its farthest pin is nearest, the centre of the pins' box in the axes
# x + y and x - y. A macro's group has its cell on the row in front of the pins, at the middle of
# their span. A group that is too large or too wide is split in two across its longer side, the
# first part holding whole groups of the fanout limit.
proc placement {pins fixed_y} {
  if {$fixed_y ne {}} {
    set xs [lmap pin $pins {lindex $pin 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set far [tcl::mathfunc::max {*}[lmap pin $pins {
      expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $fixed_y)}
    }]]
    return [list $x $fixed_y $far]
  }
  set us [lmap pin $pins {expr {[lindex $pin 0] + [lindex $pin 1]}}]
  set vs [lmap pin $pins {expr {[lindex $pin 0] - [lindex $pin 1]}}]
  set u0 [tcl::mathfunc::min {*}$us]
  set u1 [tcl::mathfunc::max {*}$us]
  set v0 [tcl::mathfunc::min {*}$vs]
  set v1 [tcl::mathfunc::max {*}$vs]
  set u [expr {($u0 + $u1) / 2}]
  set v [expr {($v0 + $v1) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] [expr {(max($u1 - $u0, $v1 - $v0) + 1) / 2}]]
}

proc groups {pins fixed_y} {
  set count [llength $pins]
  if {$count == 1 || $count <= $::tie_max_fanout && [lindex [placement $pins $fixed_y] 2] <= $::reach} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $pins]
  if {$count > $::tie_max_fanout} {
    set whole [expr {($count + $::tie_max_fanout - 1) / $::tie_max_fanout}]
    set first [expr {$::tie_max_fanout * (($whole + 1) / 2)}]
  } else {
    set first [expr {$count / 2}]
  }
  return [concat [groups [lrange $sorted 0 [expr {$first - 1}]] $fixed_y] \
    [groups [lrange $sorted $first end] $fixed_y]]
}

# SHARING
# The first pin's cell serves the group and moves to the group's place. Repair would give every macro
# pin its own tie cell again, as it does for nets into blocks, so the macros' tie nets are dont-touch.
set report [open $report_dir/tie_cells.rpt w]
puts $report [format "%-14s %-42s %6s %6s %9s" cell region pins cells reach_um]
set after 0
foreach key [lsort [array names tied]] {
  lassign [split $key ,] master region
  set fixed_y [expr {[info exists tie_row($region)] ? $tie_row($region) : {}}]
  set cells 0
  set farthest 0
  foreach group [groups $tied($key) $fixed_y] {
    lassign [placement $group $fixed_y] x y far
    if {[llength $group] > $tie_max_fanout || $far > $reach} {
      error "tie group of [llength $group] pins in $region reaches [expr {$far / $dbu}] um"
    }
    set keeper [lindex $group 0 3]
    set net [[lindex $group 0 2] getNet]
    foreach pin [lrange $group 1 end] {
      lassign $pin - - iterm inst
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    if {$fixed_y ne {}} {
      $net setDoNotTouch 1
    }
    set keeper_master [$keeper getMaster]
    $keeper setLocation [expr {$x - [$keeper_master getWidth] / 2}] [expr {$y - [$keeper_master getHeight] / 2}]
    $keeper setPlacementStatus PLACED
    incr cells
    set farthest [expr {max($farthest, $far)}]
  }
  incr after $cells
  puts $report [format "%-14s %-42s %6d %6d %9.1f" $master $region [llength $tied($key)] $cells \
    [expr {double($farthest) / $dbu}]]
}
close $report
puts "shared tie cells: $after in place of $before"
