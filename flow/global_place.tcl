source [file join [file dirname [info script]] load.tcl]

read_stage 2_pdn

# TIE CELLS
# Every tied input gets its own tie cell for placement. The cells are shared once the pins have their
# places (SHARED TIE CELLS below).
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
global_connect

# CAPTURE FLOPS
# Read data leaves a macro late in the cycle, so each register that takes a data output straight from
# the pin is put in the first two rows outside that macro's pin halo, in the order of its pins, and
# held there through global placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo [expr {round($halo_pin_edge * [$block getDbUnitsPerMicron])}]
set captured {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] in {R0 MY}} {
    set first_row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    set rows [list $first_row [expr {$first_row - 1}]]
  } else {
    set first_row [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
    set rows [list $first_row [expr {$first_row + 1}]]
  }
  set entries {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        lappend entries [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
      }
    }
  }
  set index 0
  foreach row $rows {
    set cursor($row) [$core xMin]
  }
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x flop
    set row [lindex $rows [expr {[incr index] % 2}]]
    set width [[$flop getMaster] getWidth]
    set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    set x [expr {max($x, $cursor($row))}]
    $flop setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $flop setPlacementStatus FIRM
    set cursor($row) [expr {$x + $width}]
    lappend captured $flop
  }
}
puts "placed [llength $captured] capture flops beside their macro pins"

# MERGE REGISTERS
# Each channel's merge register is put at the channel's east mouth, in bit order, and held there
# through global placement. Left free, the placer spread it along the channel interiors, and channel 0's
# read data then crossed to logic in channel 1 through the gaps between the macro columns.
set merge_rows 8
set merge_flops {}
foreach channel {0 1} {
  set top [$core yMax]
  set bottom [$core yMin]
  set mouth [$core xMin]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $macro_master || ![regexp $macro_pattern [$macro getName] -> index]
        || $index / (2 * $bands_per_channel) != $channel} {
      continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] in {R0 MY}} {
      set top [expr {min($top, [$box yMin] - $halo)}]
    } else {
      set bottom [expr {max($bottom, [$box yMax] + $halo)}]
    }
    set mouth [expr {max($mouth, [$box xMax])}]
  }
  set mouth [expr {$mouth + round($halo_other_edge * [$block getDbUnitsPerMicron])}]
  set mouth [expr {[$core xMin] + ($mouth - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set first_row [expr {(($top + $bottom) / 2 - [$core yMin]) / $row_height - $merge_rows / 2}]
  set entries {}
  foreach inst [$block getInsts] {
    if {[regexp $merge_pattern [$inst getName] -> owner bit] && $owner == $channel
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend entries [list $bit $inst]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    set flop [lindex $entry 1]
    set row [expr {$first_row + $index % $merge_rows}]
    set x [expr {$mouth + ($index / $merge_rows) * [[$flop getMaster] getWidth]}]
    $flop setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $flop setPlacementStatus FIRM
    lappend merge_flops $flop
    incr index
  }
}
puts "placed [llength $merge_flops] merge flops at the channel mouths"

# PLACEMENT
# A first pass places the cells for the ports, the ports move to their cells, and a second pass
# places again from there. Synthesis's buffers are removed first. The timing-driven placer times its
# nets with buffers of its own but keeps none of them, because the place stage buffers the placed
# netlist with fewer.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_buffers
set placement_options [list -density $place_density -keep_resize_below_overflow 0]
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement -skip_io {*}$placement_options
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch
global_placement {*}$placement_options
foreach flop [concat $captured $merge_flops] {
  $flop setPlacementStatus PLACED
}

# SHARED TIE CELLS
source [file join [file dirname [info script]] tie_cells.tcl]
global_connect
check_supplies

write_stage 3_global_place
