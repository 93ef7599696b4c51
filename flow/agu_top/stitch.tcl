set block [ord::get_db_block]

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc is_sync_stage {inst} {
  global scan_sync_stages
  foreach pattern $scan_sync_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Climb the west half of the stripe and come back down the east half, and
# keep a synchronizer's first stage off the chain's end.
proc chain_order {flops} {
  set half [expr {[llength $flops] / 2}]
  set order [concat [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command by_y [lrange $flops $half end]]]
  for {set tries 0} {$tries < [llength $order] - 1} {incr tries} {
    if {![is_sync_stage [lindex $order end]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

# Chains a list of flops from a start net and returns the last flop's output net.
proc stitch {start order} {
  set block [ord::get_db_block]
  set net $start
  foreach inst $order {
    odb::dbITerm_connect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      odb::dbITerm_connect $output $net
    }
  }
  return $net
}

# scan_out[i] leaves whatever drove it (the merge partition's scan_out, or
# the tie of chain 8) and takes the chain's end. A tie that then drives
# nothing goes.
proc end_chain {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$old getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  return $old
}

# FLOPS BY CLOCK
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "clk"} {
    lappend core_flops $inst
  } elseif {$root eq "hclk"} {
    lappend fabric_flops $inst
  } else {
    utl::error FLW 80 "Scan flop [$inst getName] is clocked from '$root'."
  }
}

# CORE CHAINS
# Chains 0 to 7 enter through the lanes and the merge partition. The top's
# clk flops are cut into eight stripes by x, and stripe i goes in between
# u_merge/scan_out[i] and scan_out[i]. SDFH has only QN, so every stage
# inverts.
set report [open $out_dir/scan_chains.txt w]
set core_flops [lsort -command by_x $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $core_flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set order [chain_order $stripe]
  set merge_out [[$block findInst u_merge] findITerm scan_out\[$chain\]]
  set start [$merge_out getNet]
  if {$start eq "NULL"} {
    utl::error FLW 81 "u_merge/scan_out\[$chain\] is not connected."
  }
  set last [stitch $start $order]
  end_chain scan_out\[$chain\] $last
  puts $report "chain $chain top flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# FABRIC CHAIN
# The hclk flops form chain 8, from scan_in[8] to scan_out[8].
set scan_in [$block findBTerm scan_in\[$scan_chains\]]
set start [$scan_in getNet]
if {$start eq "NULL"} {
  set start [odb::dbNet_create $block scan_in\[$scan_chains\]]
  $scan_in connect $start
}
set order [chain_order [lsort -command by_x $fabric_flops]]
set last [stitch $start $order]
end_chain scan_out\[$scan_chains\] $last
puts $report "chain $scan_chains top flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
close $report
utl::report "Scan stitch: [llength $core_flops] clk flops on chains 0 to [expr {$scan_chains - 1}], [llength $fabric_flops] hclk flops on chain $scan_chains."
