source [file join [file dirname [info script]] settings.tcl]

set work_dir $::env(TOP_DIR)
file mkdir $work_dir
set_thread_count $::env(THREADS)

# BARE TOP
# The block's abstract goes into a die with a 100-um ring around it, and every signal pin of the block
# is joined to a port of the top on the die's edge. Only the router's reach of the pins is judged here.
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(BLOCK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design chip_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rmt_top]
set ring 100.0
set width [expr {[$master getWidth] / double($dbu) + 2 * $ring}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $ring}]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]]
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation [expr {round($ring * $dbu)}] [expr {round($ring * $dbu)}]
$inst setPlacementStatus FIRM

# No standard cell goes into the ring, so its rows are removed.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# PORTS AND ROUTES
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 10 -corner_avoidance 50
set_routing_layers -signal Metal2-Metal5
global_route -congestion_report_file $work_dir/congestion.rpt
detailed_route -output_drc $work_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

# CHECKS
# Every net of the top must have wires, and the router's checker must find nothing.
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    lappend unrouted [$net getName]
  }
}
set channel [open $work_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

set report [open $work_dir/top_read.rpt w]
puts $report "block pins joined to top ports: [expr {$nets - [llength $unrouted]}] of $nets"
puts $report "router violations: $violations"
foreach name $unrouted {
  puts $report "unrouted: $name"
}
close $report
puts [exec cat $work_dir/top_read.rpt]
write_def $work_dir/chip_top.def
if {$nets == 0 || [llength $unrouted] > 0 || $violations > 0} {
  error "the bare top leaves [llength $unrouted] of $nets nets unrouted with $violations violations"
}
