source [file join [file dirname [info script]] load.tcl]

read_stage 1_floorplan

# SUPPLY NETS
# The macros' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run the full height and are the block's supply pins, so every TopMetal2 strap
# of the chip crosses each of them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps cross each macro's Metal4 supply pins. With this pitch and offset a VDD strap lands
# on the VDD! pins beside the pin edge in either orientation, and the others on VDDARRAY!.
define_pdn_grid -name macros -macro -cells $macro_master -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_supplies

# STRAP REPORT
# The chip feeds the block where its TopMetal2 straps cross these, so the IR check can take its sources
# from this list.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/grid.rpt w]
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [format %.2f [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]]
      }
    }
  }
  puts $report "$net_name TopMetal1 straps [llength $centres] at x [lsort -real -unique $centres]"
}
close $report

write_stage 2_pdn
