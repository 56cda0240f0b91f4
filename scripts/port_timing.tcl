# Worst setup and hold slack at every port, of the routed block or of its timing model in a bare top.
set corner $::env(CORNER)
set out $::env(OUT)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$::env(VIEW) eq "block"} {
  read_verilog $::env(NETLIST)
  link_design rmt_top
  read_spef $::env(SPEF)
} else {
  # BARE TOP
  # One instance of the model, every pin tied to a top port of the same name.
  read_liberty $::env(MODEL_LIB)
  set channel [open $::env(NETLIST)]
  set netlist [read $channel]
  close $channel
  set declarations {}
  set connections {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*(\w+)\s*;} $netlist] {
    lappend declarations "  $direction $range $name"
    lappend connections "    .${name}(${name})"
  }
  set wrapper [open $out.top.v w]
  puts $wrapper "module bare_top ("
  puts $wrapper [join $declarations ",\n"]
  puts $wrapper ");"
  puts $wrapper "  rmt_top u_block ("
  puts $wrapper [join $connections ",\n"]
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out.top.v
  link_design bare_top
}

# CONSTRAINTS
# The port budgets are put at the clock ports, as a chip integrator puts them on the model, so the
# block's registers keep their propagated clocks behind them. Constraints on the block's own cells
# have nothing to match in the bare top and are left out in both views.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set kept {}
set dropped {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set drop [string match "*get_cells*" $command]
  foreach name $dropped {
    if {[string match "*\$$name*" $command]} {
      set drop 1
    }
  }
  if {$drop && [regexp {^\s*set (\S+)} $command -> name]} {
    lappend dropped $name
  }
  if {!$drop} {
    append kept $command
  }
  set command ""
}
set sdc $out.sdc
set channel [open $sdc w]
puts $channel $kept
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORT SLACK
set report [open $out.tsv w]
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in {clk pclk}} {
    continue
  }
  foreach min_max {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "input\t$port\t$min_max\t$slack"
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach min_max {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "output\t$port\t$min_max\t$slack"
  }
}
close $report
