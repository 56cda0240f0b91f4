source [file join [file dirname [info script]] load.tcl]

read_stage 3_global_place
set block [ord::get_db_block]

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates.
proc net_source {net} {
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    set result [$bterm getName]
  }
  if {$result eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        set input [$inst findITerm A]
      } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set input [$inst findITerm CLK]
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        set result [net_source [$input getNet]]
      }
    }
  }
  set ::source_of($net) $result
  return $result
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [net_source [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$clock eq $core_clock_port} {
    lappend core_flops $entry
  } elseif {$clock eq $apb_clock_port} {
    lappend apb_flops $entry
  } else {
    error "register [$inst getName] is clocked from '$clock'"
  }
}

# CHAIN ORDER
# A chain runs north through the west half of its region and back south through the east half,
# row band by row band, so both of its ends lie near the south edge where its ports are.
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops northward} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int($y / $::band_height)}]
    if {!$northward} {
      set band [expr {-$band}]
    }
    lappend keyed [list [expr {$band % 2 == 0 ? $x : -$x}] $band $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $flops $half end] 0]]
}

# Core registers are cut into equal slices from west to east, one a chain.
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [chain_order [lrange $core_flops $first $last]]
}
set chains($apb_chain) [chain_order $apb_flops]

# A synchronizer's first stage may sit anywhere but at the end, where a capture would read it
# straight out of its metastable window.
foreach chain [array names chains] {
  set order $chains($chain)
  set trailing {}
  while {[llength $order] > 1 && [regexp $sync_first_stage [string map {\\ {}} [[lindex $order end] getName]]]} {
    lappend trailing [lindex $order end]
    set order [lrange $order 0 end-1]
  }
  set chains($chain) [concat [lrange $order 0 end-1] $trailing [lrange $order end end]]
}

# STITCHING
# The RTL drives each scan output from a tie, which is taken away here.
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input_nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend input_nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $input_nets {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
        drop_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %6s  %-5s %-50s %s" chain length clock first last]
foreach chain [lsort -integer [array names chains]] {
  set net [port_net scan_in\[$chain\]]
  set link 0
  foreach inst $chains($chain) {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${chain}_[incr link]]
      [$inst findITerm Q] connect $net
    }
  }
  set out_net [port_net scan_out\[$chain\]]
  drop_drivers $out_net
  set out_bterm [$block findBTerm scan_out\[$chain\]]
  $out_bterm disconnect
  odb::dbNet_destroy $out_net
  $out_bterm connect $net

  set clock [expr {$chain == $apb_chain ? $apb_clock_port : $core_clock_port}]
  puts $report [format "%-5d %6d  %-5s %-50s %s" $chain [llength $chains($chain)] $clock \
    [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

write_stage 4_scan_stitch
