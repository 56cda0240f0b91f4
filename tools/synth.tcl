# ARGUMENTS
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_1P_512x32_c2_bm_bist

# The netlist, names included, changes with the thread count, and the ECO revision's synthesis must
# repeat the base revision's names, so the count is fixed.
set_thread_count 8

# LIBRARIES
# The slow corner sets the time unit, so the SRAM's view comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$macro.lef

# CELLS KEPT OUT
# Fill, decap, antenna and bus-holder cells carry no logic. The layout swaps in the scan flops itself, and
# clock gates come from the RTL alone. Latches, tri-state drivers and delay cells stay out so that scan and
# hold repair find plain flops and gates, and sg13g2_dfrbp_2 is barred as it is in the layout's repair.
set_dont_use {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_sdf* sg13g2_lgcp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that sign-off can pair the netlist with the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A derivative's defines, such as its correlator width, come from the make include.
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top rmt_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates that the RTL holds open would otherwise be removed.
set_dont_touch [get_cells *.u_cell]

# A reference netlist for the metal revision keeps the nets that its change cuts, named as in the RTL.
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
  set keep_file [open $::env(SYNTH_KEEP_NETS)]
  set keep_nets [split [string trim [read $keep_file]] \n]
  close $keep_file
  set_dont_touch [get_nets $keep_nets]
}

# SYNTHESIS
synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/rules.rpt

# CELL COUNT
# Buffers and ties are counted apart, because placement removes and rebuilds most buffers.
set cells 0
set cell_area 0.0
set buffers 0
set ties 0
set macros 0
set registers 0
set register_area 0.0
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
  if {[scan $line "%d %f %s" count area name] != 3 || ![string match sg13g2_* $name] && ![string match RM_* $name]} {
    continue
  }
  if {[string match RM_* $name]} {
    incr macros $count
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers $count
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties $count
  } elseif {[string match sg13g2_*df* $name]} {
    incr registers $count
    set register_area [expr {$register_area + $area}]
  }
}
close $report

set summary [open $out/count.txt w]
puts $summary [format "standard cells       %8d" $cells]
puts $summary [format "without buffers/ties %8d" [expr {$cells - $buffers - $ties}]]
puts $summary [format "buffers              %8d" $buffers]
puts $summary [format "ties                 %8d" $ties]
puts $summary [format "registers            %8d" $registers]
puts $summary [format "macros               %8d" $macros]
puts $summary [format "cell area um2        %10.1f" $cell_area]
puts $summary [format "register area um2    %10.1f" $register_area]
close $summary

# NETLIST
write_netlist $out/rmt_top.v

# CLOCK GATING COVERAGE
# Registers behind a clock gate, of all registers on each clock, counted from the written netlist.
set netlist [open $out/rmt_top.v]
set text [read $netlist]
close $netlist
set gate_clock [dict create]
set register_clocks {}
foreach {match cell body} [regexp -all -inline {(sg13g2_\w+)\s+\S+\s*\(([^;]*)\);} $text] {
  if {![regexp {\.CLK\(([^()]*)\)} $body -> clock]} {
    continue
  }
  set clock [string trim $clock]
  if {[string match sg13g2_slgcp_* $cell]} {
    regexp {\.GCLK\(([^()]*)\)} $body -> gated
    dict set gate_clock [string trim $gated] $clock
  } elseif {[string match sg13g2_*df* $cell]} {
    lappend register_clocks $clock
  }
}
set summary [open $out/count.txt a]
foreach root {clk pclk} {
  set total 0
  set gated 0
  foreach clock $register_clocks {
    if {$clock eq $root} {
      incr total
    } elseif {[dict exists $gate_clock $clock] && [dict get $gate_clock $clock] eq $root} {
      incr total
      incr gated
    }
  }
  puts $summary [format "%-20s %8d of %d" "gated on $root" $gated $total]
}
close $summary
