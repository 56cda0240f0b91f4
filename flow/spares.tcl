source [file join [file dirname [info script]] load.tcl]

read_stage 4_scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LOGIC AREA
# The logic lies east of the bank, between the bank's east keep-out and the core's east edge, over the
# core's full height. The pin channels between the macro rows are left out, as are the halos and gaps.
set logic_west [$core xMin]
foreach box [macro_keep_outs] {
  set logic_west [expr {max($logic_west, [lindex $box 2])}]
}
set logic_east [$core xMax]
set logic_south [$core yMin]
set logic_north [$core yMax]
set logic_width [expr {($logic_east - $logic_west) / double($dbu)}]
set logic_height [expr {($logic_north - $logic_south) / double($dbu)}]

# GRID
# The fewest modules that put every point of the logic area within the reach of a module's centre,
# measured along the routing directions.
set best {}
for {set columns 1} {$columns <= 20} {incr columns} {
  for {set rows 1} {$rows <= 20} {incr rows} {
    set worst [expr {($logic_width / $columns + $logic_height / $rows) / 2.0}]
    if {$worst > $spare_reach} {
      continue
    }
    set count [expr {$columns * $rows}]
    if {$best eq {} || $count < [lindex $best 0] || ($count == [lindex $best 0] && $worst < [lindex $best 3])} {
      set best [list $count $columns $rows $worst]
    }
  }
}
lassign $best module_count columns rows worst_reach
set pitch_x [expr {$logic_width / $columns}]
set pitch_y [expr {$logic_height / $rows}]
puts [format "spare grid %d x %d, pitch %.1f x %.1f um, worst reach %.1f um" $columns $rows $pitch_x $pitch_y $worst_reach]

# CHANNEL MOUTHS
# The channels' read data and merge registers leave the bank through the first columns of the logic
# area, the most crowded wiring of the block. A module whose grid point falls east of a mouth, within the
# clearance, moves north or south out of the mouth's span.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouths {}
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp $macro_pattern [$inst getName] -> index
    dict lappend channels [expr {$index / (2 * $bands_per_channel)}] $inst
  }
}
dict for {channel insts} $channels {
  set bottom [$core yMax]
  set top [$core yMin]
  foreach inst $insts {
    set bottom [expr {min($bottom, [[$inst getBBox] yMax])}]
    set top [expr {max($top, [[$inst getBBox] yMin])}]
  }
  set widening [expr {round($spare_mouth_clearance * $dbu / 2)}]
  lappend mouths [list [expr {$bottom - $widening}] [expr {$top + $widening}]]
}
set clearance [expr {round($spare_mouth_clearance * $dbu)}]
set module_half_height [expr {2 * $row_height}]

proc clear_of_mouths {x y} {
  foreach mouth $::mouths {
    lassign $mouth bottom top
    if {$x - $::logic_west < $::clearance && $y + $::module_half_height > $bottom && $y - $::module_half_height < $top} {
      return [expr {$y - $bottom < $top - $y ? $bottom - $::module_half_height : $top + $::module_half_height}]
    }
  }
  return $y
}

# MODULES
# Each module is packed into a few rows around its grid point, cells in the order of spare_module, with
# its tie cells at the end of each row. Legalization later moves them by a few sites at most.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set module_rows 3
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set centre_x [expr {$logic_west + round(($column + 0.5) * $pitch_x * $dbu)}]
    set centre_y [clear_of_mouths $centre_x [expr {$logic_south + round(($row + 0.5) * $pitch_y * $dbu)}]]
    lappend sites [list spare_${column}_${row} $centre_x $centre_y]
  }
}

# MEASURED REACH
# The worst Manhattan distance from a 5-um raster over a box (um) to the nearest module centre, with the
# modules where they finally sit, the moves out of the mouths included.
proc worst_reach {sites box} {
  lassign $box x0 y0 x1 y1
  set centres [lmap site $sites {list [expr {[lindex $site 1] / double($::dbu)}] [expr {[lindex $site 2] / double($::dbu)}]}]
  set worst 0.0
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 5.0}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + 5.0}]} {
      set nearest {}
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

set logic_box [list [expr {$logic_west / double($dbu)}] [expr {$logic_south / double($dbu)}] \
  [expr {$logic_east / double($dbu)}] [expr {$logic_north / double($dbu)}]]

# CHANNEL MODULES
# Where the settings ask for them, each channel interior gets a row of modules on its centre line. The row
# starts with the fewest modules that keep the interior within the reach, and grows until the mouth east of
# the bank is within the reach too, because the grid's modules have moved out of the mouth's span. The row
# ends half a pitch short of the bank's east edge, so the mouth stays clear.
set channel_modules 0
if {$channel_spares} {
  set channel_boxes {}
  dict for {channel insts} $channels {
    set bottom [$core yMax]
    set top [$core yMin]
    set bank_east [$core xMin]
    foreach inst $insts {
      set bottom [expr {min($bottom, [[$inst getBBox] yMax])}]
      set top [expr {max($top, [[$inst getBBox] yMin])}]
      set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
    }
    set interior_height [expr {($top - $bottom) / double($dbu) - 2 * $halo_pin_edge}]
    set length [expr {($bank_east - [$core xMin]) / double($dbu)}]
    set interior [list [expr {[$core xMin] / double($dbu)}] [expr {$bottom / double($dbu) + $halo_pin_edge}] \
      [expr {$logic_west / double($dbu)}] [expr {$top / double($dbu) - $halo_pin_edge}]]
    set mouth [list [expr {$logic_west / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$logic_west / double($dbu) + $spare_mouth_clearance}] [expr {$top / double($dbu)}]]
    set count [expr {int(ceil($length / (2.0 * ($spare_reach - $interior_height / 2))))}]
    while 1 {
      set channel_pitch [expr {$length / $count}]
      set row {}
      for {set index 0} {$index < $count} {incr index} {
        set centre_x [expr {[$core xMin] + round(($index + 0.5) * $channel_pitch * $dbu)}]
        lappend row [list spare_ch${channel}_$index $centre_x [expr {($bottom + $top) / 2}]]
      }
      set interior_reach [worst_reach [concat $sites $row] $interior]
      set mouth_reach [worst_reach [concat $sites $row] $mouth]
      if {($interior_reach <= $spare_reach && $mouth_reach <= $spare_reach) || $count >= 12} {
        break
      }
      incr count
    }
    lappend sites {*}$row
    incr channel_modules $count
    set channel_reach($channel) [list $interior_reach $mouth_reach]
    puts [format "channel %d: %d modules, pitch %.1f um, worst reach %.1f um in the interior, %.1f um at the mouth" \
      $channel $count $channel_pitch $interior_reach $mouth_reach]
  }
}
set logic_reach [worst_reach $sites $logic_box]
puts [format "worst reach over the logic area, modules where they sit: %.1f um" $logic_reach]

set spare_cells {}
set tie_cells {}
set tie_nets {}
foreach site $sites {
  lassign $site name centre_x centre_y
  set cells {}
  foreach {master count} $spare_module {
    for {set index 0} {$index < $count} {incr index} {
      set kind [string map {sg13g2_ {}} $master]
      lappend cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${kind}_$index]
    }
  }
  set pins {}
  foreach inst $cells {
    lappend pins {*}[input_pins $inst]
  }
  set ties {}
  for {set index 0} {$index * $tie_max_fanout < [llength $pins]} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tielo_$index]
    set net [odb::dbNet_create $block ${name}_tie_$index]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $pins [expr {$index * $tie_max_fanout}] [expr {($index + 1) * $tie_max_fanout - 1}]] {
      $pin connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
  }

  # Cells go row by row, filling each to about a third of the module's width.
  set total 0
  foreach inst [concat $cells $ties] {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {($total / $module_rows / $site_width + 8) * $site_width}]
  set first_row [expr {($centre_y - $logic_south) / $row_height - $module_rows / 2}]
  set left [expr {$centre_x - $row_width / 2}]
  set left [expr {$left - ($left - [$core xMin]) % $site_width}]
  set x $left
  set line 0
  foreach inst [concat $cells $ties] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $row_width} {
      incr line
      set x $left
    }
    set row_index [expr {$first_row + $line}]
    $inst setOrient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]
    $inst setLocation $x [expr {$logic_south + $row_index * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $width
  }
  lappend spare_cells {*}$cells
  lappend tie_cells {*}$ties
}
puts "placed [llength $spare_cells] spare cells and [llength $tie_cells] tie cells in [llength $sites] modules"

# KEEPING THEM
# Repair, buffering and removal pass over cells and nets marked do-not-touch. The spares are legalized
# here and then fixed, so that no later legalization moves them.
global_connect
set kept [lmap inst [concat $spare_cells $tie_cells] {$inst getName}]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

# The legalizer treats every blockage as hard, so the partial blockages of the pin channels go first, as
# in the place stage; left in, they pushed the channels' cells out to the mouths.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
foreach inst [concat $spare_cells $tie_cells] {
  $inst setPlacementStatus FIRM
}
check_placement -verbose -report_file_name $report_dir/spare_placement_faults.rpt
check_supplies

# REPORT
set report [open $report_dir/spares.rpt w]
puts $report [format "grid            %d x %d" $columns $rows]
puts $report [format "pitch_um        %.1f x %.1f" $pitch_x $pitch_y]
puts $report [format "worst_reach_um  %.1f" $worst_reach]
puts $report [format "logic_reach_um  %.1f" $logic_reach]
puts $report [format "channel_modules %d" $channel_modules]
foreach channel [lsort [array names channel_reach]] {
  puts $report [format "channel_reach   %d %.1f %.1f" $channel {*}$channel_reach($channel)]
}
puts $report [format "logic_area_um   %.1f x %.1f from x %.1f" $logic_width $logic_height [expr {$logic_west / double($dbu)}]]
puts $report [format "spare_cells     %d" [llength $spare_cells]]
puts $report [format "tie_cells       %d" [llength $tie_cells]]
set area 0.0
foreach inst [concat $spare_cells $tie_cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "area_um2        %.1f" $area]
foreach inst [concat $spare_cells $tie_cells] {
  lassign [$inst getLocation] x y
  puts $report [format "cell %-28s %-16s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
puts [exec head -8 $report_dir/spares.rpt]

write_stage 4_spares
