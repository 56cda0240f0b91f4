source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $::env(NETLIST)
link_design rmt_top
read_modes
check_endpoints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# CELL AREA
# Every register is counted at the area of its scan twin, which it takes below.
array set twin $scan_twins
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_width [um [[$db findMaster $macro_master] getWidth]]
set macro_height [um [[$db findMaster $macro_master] getHeight]]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# OUTLINE
# The bank runs the full core height, and whatever height the pin channels do not take goes to them,
# so the area kept out by the macros and their halos does not change with the core.
set column_gap [expr {2 * $halo_other_edge}]
set bank_width [expr {$bank_columns * $macro_width + ($bank_columns - 1) * $column_gap}]
set bank_kept_out [expr {($bank_width + $halo_other_edge) * \
  (4 * $macro_height + 2 * $halo_other_edge + 4 * $halo_pin_edge)}]
set placeable_needed [expr {$cell_area / $target_utilization}]
if {[llength $die_frozen] == 2} {
  lassign $die_frozen die_width die_height
} else {
  # Solve (a * h - 2 * mx) * (h - 2 * my) = placeable + kept out for the die height h.
  set a $aspect_ratio
  set total [expr {$placeable_needed + $bank_kept_out}]
  set qb [expr {-2.0 * ($core_margin_x + $a * $core_margin_y)}]
  set qc [expr {4.0 * $core_margin_x * $core_margin_y - $total}]
  set exact_height [expr {(-$qb + sqrt($qb * $qb - 4 * $a * $qc)) / (2 * $a)}]
  set rows [expr {round(($exact_height - 2 * $core_margin_y) / $row_height)}]
  set die_height [expr {2 * $core_margin_y + $rows * $row_height}]
  set die_width [expr {$aspect_ratio * $die_height}]
}
set rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height + 1e-6)}]
set sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width + 1e-6)}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# MACRO BANK
set core_height [expr {$core_y1 - $core_y0}]
set channel [expr {($core_height - 4 * $macro_height - 2 * $halo_other_edge) / 2}]
if {$channel < $channel_min} {
  error "pin channels of [format %.1f $channel] um are below $channel_min um"
}

# Channel 0 lies in the north pair row and channel 1 in the south one.
set pair_bottom(0) [expr {$core_y1 - 2 * $macro_height - $channel}]
set pair_bottom(1) $core_y0
set bank_east [expr {$core_x0 + $bank_width}]
set placed_macros 0
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_pattern $name -> index]} {
    error "macro $name does not match the line buffer pattern"
  }
  set band [expr {$index / 2}]
  set channel_index [expr {$band / $bands_per_channel}]
  set column [expr {$band % $bands_per_channel}]
  set x [expr {$core_x0 + $site_width * ceil($column * ($macro_width + $column_gap) / $site_width)}]
  if {$index % 2 == 0} {
    set y [expr {$pair_bottom($channel_index) + $macro_height + $channel}]
    set orient R0
  } else {
    set y $pair_bottom($channel_index)
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed_macros
}
if {$placed_macros != 4 * $bank_columns} {
  error "found $placed_macros line buffer macros"
}

# Every macro must lie in the core, on the manufacturing grid, clear of the others.
set grid [[$db getTech] getManufacturingGrid]
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS
# Halos and the gaps between macro edges without pins are hard. The pin channels stay partly open
# for the write-address registers, tie cells and read capture flops of their bands.
proc clip_to_core {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
    [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}
proc add_blockage {box {max_density {}}} {
  lassign [clip_to_core $box] x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} { return }
  set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$max_density ne {}} {
    $blockage setMaxDensity [expr {100.0 * $max_density}]
  }
}

foreach box [macro_keep_outs] {
  lassign $box x0 y0 x1 y1
  add_blockage [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

set middle_gap_y0 [expr {$core_y0 + 2 * $macro_height + $channel}]
set middle_gap_y1 $pair_bottom(0)
add_blockage [list $core_x0 $middle_gap_y0 $bank_east $middle_gap_y1]
for {set column 1} {$column < $bank_columns} {incr column} {
  set gap_x1 [expr {$core_x0 + $site_width * ceil($column * ($macro_width + $column_gap) / $site_width)}]
  set gap_x0 [expr {$gap_x1 - $column_gap}]
  foreach bottom [list $pair_bottom(0) $pair_bottom(1)] {
    add_blockage [list $gap_x0 $bottom $gap_x1 [expr {$bottom + $macro_height}]]
    add_blockage [list $gap_x0 [expr {$bottom + $macro_height + $channel}] \
      $gap_x1 [expr {$bottom + 2 * $macro_height + $channel}]]
  }
}

foreach index {0 1} {
  set channel_y0($index) [expr {$pair_bottom($index) + $macro_height}]
  set channel_y1($index) [expr {$channel_y0($index) + $channel}]
  add_blockage [list $core_x0 [expr {$channel_y0($index) + $halo_pin_edge}] \
    [expr {$bank_east + $halo_other_edge}] [expr {$channel_y1($index) - $halo_pin_edge}]] $channel_max_density
}

cut_rows -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

# PINS
# The pixel stream enters beside channel 0 and the core clock and reset beside channel 1, so each
# mouth of the bank has its own inputs. The record leaves in the middle of the east edge, APB sits
# above the filter on the north edge, and the scan ports lie east of the bank on the south edge.
proc ports_named {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set logic_west [expr {$bank_east + $halo_other_edge}]
set_io_pin_constraint -pin_names [ports_named {pix_*}] \
  -region left:[expr {$channel_y0(0) + 10}]-[expr {$channel_y1(0) - 10}]
set_io_pin_constraint -pin_names [ports_named {clk rst_n}] \
  -region left:[expr {$channel_y0(1) + 10}]-[expr {$channel_y1(1) - 10}]
set_io_pin_constraint -pin_names [ports_named {rec_*}] \
  -region right:[expr {$die_height / 4}]-[expr {3 * $die_height / 4}]
set_io_pin_constraint -pin_names [ports_named {pclk presetn apb_*}] \
  -region top:[expr {$logic_west + 100}]-[expr {$core_x1 - 50}]
set_io_pin_constraint -pin_names [ports_named {scan_* test_mode}] \
  -region bottom:[expr {$logic_west + 50}]-[expr {$core_x1 - 50}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch

# SCAN FLOPS
# Each register is rebuilt from its scan twin under the same name, with the scan enable joined
# and the scan input left for stitching.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "register [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# UTILIZATION
set core_area [expr {($core_x1 - $core_x0) * $core_height}]
set placeable [placeable_area]

set report [open $report_dir/floorplan.rpt w]
puts $report [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um           %.2f x %.2f" [expr {$core_x1 - $core_x0}] $core_height]
puts $report [format "bank_um           %.2f x %.2f" $bank_width $core_height]
puts $report [format "channel_um        %.2f" $channel]
puts $report [format "cell_area_um2     %.0f" $cell_area]
puts $report [format "kept_out_um2      %.0f" [expr {$core_area - $placeable}]]
puts $report [format "placeable_um2     %.0f" $placeable]
puts $report [format "utilization_pct   %.2f" [expr {100.0 * $cell_area / $placeable}]]
puts $report [format "scan_swapped      %d" $swapped]
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_stage 1_floorplan
