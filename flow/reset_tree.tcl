set reset_leaf_sinks 7                 ;# one place kept on every leaf for a register that an ECO adds
set reset_fanout 8                     ;# the kit's limit
set reset_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_drive_rc 0.2                 ;# ns, drive resistance times net capacitance at the slow corner
set reset_trunk_segment 500            ;# um

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net ahead of any buffers that feed this one
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers below a net, and the pins beyond them
proc buffered_loads {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Items are {x y payload}. The longer side of their box is cut at the median, or at the share of the
# groups on each side when their count is odd, until no group holds more than the limit.
proc split_by_location {items limit} {
  set count [llength $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_location [lrange $sorted $cut end] $limit]]
}

proc tree_buffer {name location} {
  set master [$::db findMaster [lindex $::reset_buffers end]]
  set inst [odb::dbInst_create $::block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect [odb::dbNet_create $::block ${name}_net]
  return $inst
}

# ROOTS
# A reset pin's driver, found back through buffers, that is neither a tie cell nor a port and has more
# registers than one net may drive is a synchronizer's test bypass. The tree takes the name of the port
# that resets the synchronizer.
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[source_net [$pin getNet]] getFirstOutput]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict incr roots [[$driver getInst] getName]
  }
}

set trees {}
dict for {name registers} $roots {
  if {$registers <= $reset_fanout} {
    continue
  }
  set driver [$block findInst $name]
  set port ""
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set upstream [[$iterm getNet] getFirstOutput]
    if {$upstream ne "NULL" && [[$upstream getMTerm] getName] eq "Q"} {
      foreach bterm [[source_net [[[$upstream getInst] findITerm RESET_B] getNet]] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  if {$port eq ""} {
    error "reset driver $name has no synchronizer on a reset port"
  }
  lappend trees [list $port $driver]
}
if {[llength $trees] == 0} {
  error "no synchronized reset reaches more than $reset_fanout registers"
}

# TREES
# The buffers that global placement put on the reset nets come out first.
set tree_buffers {}
set tree_nets {}
foreach tree $trees {
  lassign $tree port driver
  set root_net [[$driver findITerm X] getNet]
  lassign [buffered_loads $root_net] old_buffers sinks
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Leaves up to one buffer at the centre
  set depth 1
  set groups [expr {([llength $sinks] + $reset_leaf_sinks - 1) / $reset_leaf_sinks}]
  while {$groups > 1} {
    incr depth
    set groups [expr {($groups + $reset_fanout - 1) / $reset_fanout}]
  }
  set items [lmap iterm $sinks {list {*}[place_centre [$iterm getInst]] $iterm}]
  set limit $reset_leaf_sinks
  set levels {}
  for {set level $depth} {$level >= 1} {incr level -1} {
    set next {}
    set index 0
    foreach part [split_by_location $items $limit] {
      set location [list [expr {round([mean [lmap item $part {lindex $item 0}]])}] \
        [expr {round([mean [lmap item $part {lindex $item 1}]])}]]
      set buffer [tree_buffer ${port}_tree_${level}_[incr index] $location]
      foreach item $part {
        [lindex $item 2] connect [[$buffer findITerm X] getNet]
      }
      lappend next [list {*}$location [$buffer findITerm A]]
      dict lappend levels $level $buffer
    }
    set items $next
    set limit $reset_fanout
  }

  # Trunk
  # The synchronizer stays beside its reset port, which can be far from its registers, so the root beside
  # the multiplexer drives a trunk to the centre buffer with a repeater every segment length at most. The
  # trunk runs along the root's row first and then turns, which keeps it in a pin channel where the root
  # sits in one rather than across the macros. The far end is built first, so that sizing meets each
  # load before its driver.
  lassign [lindex $items 0] centre_x centre_y load
  lassign [place_centre $driver] root_x root_y
  set run_x [expr {$centre_x - $root_x}]
  set run_y [expr {$centre_y - $root_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set segments [expr {max(1, int(ceil($length / ($reset_trunk_segment * double($dbu)))))}]
  for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / double($segments)}]
    if {$along <= abs($run_x)} {
      set location [list [expr {round($root_x + ($run_x < 0 ? -$along : $along))}] $root_y]
    } else {
      set rise [expr {$along - abs($run_x)}]
      set location [list $centre_x [expr {round($root_y + ($run_y < 0 ? -$rise : $rise))}]]
    }
    set buffer [tree_buffer [expr {$step == 0 ? "${port}_tree_root" : "${port}_tree_trunk_$step"}] $location]
    $load connect [[$buffer findITerm X] getNet]
    set load [$buffer findITerm A]
    dict lappend levels 0 $buffer
  }
  $load connect $root_net

  dict for {level buffers} $levels {
    lappend tree_buffers {*}$buffers
    lappend tree_nets {*}[lmap buffer $buffers {[$buffer findITerm X] getNet}]
  }
  lappend tree_nets $root_net
  set tree_levels($port) $levels
  set tree_summary($port) [format "%s: %s drives %d reset pins through %d buffers, %d placer buffers removed" \
    $port [$driver getName] [llength $sinks] [expr {$depth + $segments}] [llength $old_buffers]]
}

# SIZES
# From the leaves up, each buffer takes the smallest cell whose drive resistance times its net's
# capacitance on the placement estimate is within the bound.
estimate_parasitics -placement
foreach cell $reset_buffers {
  set resistance($cell) [tcl::mathfunc::max {*}[lmap pin [get_lib_pins */$cell/X] {
    get_property $pin drive_resistance
  }]]
}
set report [open $report_dir/reset_tree.rpt w]
foreach tree $trees {
  set port [lindex $tree 0]
  puts $report $tree_summary($port)
  set levels $tree_levels($port)
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    set cells {}
    set loads {}
    set fanouts {}
    foreach buffer [dict get $levels $level] {
      set net [[$buffer findITerm X] getNet]
      set load [get_property [get_nets [$net getName]] capacitance]
      foreach cell $reset_buffers {
        if {$resistance($cell) * $load <= $reset_drive_rc} {
          break
        }
      }
      $buffer swapMaster [$db findMaster $cell]
      dict incr cells $cell
      lappend loads $load
      lappend fanouts [llength [input_loads $net]]
    }
    puts $report [format "  %-7s %3d buffers, fanout %d to %d, load %.0f to %.0f fF, %s" \
      [expr {$level == 0 ? "trunk" : "level $level"}] [llength [dict get $levels $level]] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [expr {1000 * [tcl::mathfunc::min {*}$loads]}] [expr {1000 * [tcl::mathfunc::max {*}$loads]}] \
      [join [lmap {cell count} $cells {format "%d %s" $count $cell}] ", "]]
  }
}
close $report
puts [exec cat $report_dir/reset_tree.rpt]

# MARKS
# The repairs of every later stage leave marked cells and nets as they are. The ECO stage lifts the mark
# on the nets while it joins new registers to the leaves.
set_dont_touch [get_cells [lmap inst $tree_buffers {$inst getName}]]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
