# Chains follow the global placement. The flops are cut into as many vertical
# stripes as there are chains, with equal counts, and each chain climbs the
# west half of its stripe and comes back down the east half, so that both of
# its ends lie near the south edge. SDFH has only QN, so every chain inverts
# at each stage; the shift test accounts for that.
set block [ord::get_db_block]

proc is_sync_stage {inst} {
  global scan_sync_stages
  foreach pattern $scan_sync_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS BY CLOCK
set flops {}
set roots {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    utl::error FLW 40 "Falling-edge flop [$inst getName] would need a lockup latch."
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  lappend flops $inst
  dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
}
if {[dict size $roots] != 1} {
  utl::error FLW 41 "Scan flops hang on [dict size $roots] clocks ([dict keys $roots]); chains must not mix clocks."
}

# STRIPES
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -command {apply {{a b} {
    expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
  }}} [lrange $stripe $half end]]
  set order [concat $west $east]

  # A synchronizer's first stage must not drive scan_out, so the last other
  # flop moves to the end.
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![is_sync_stage [lindex $order $index]]} {
      break
    }
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
}

# CONNECTIONS
proc scan_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 42 "Port $name is missing."
  }
  return $bterm
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

set report [open $out_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
  set scan_in [scan_port scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach inst $order {
    odb::dbITerm_connect [$inst findITerm SI] $net
    set net [output_net $inst]
  }

  # scan_out is tied low in the RTL. The tie goes once nothing else uses it.
  set scan_out [scan_port scan_out\[$chain\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr chain
}
close $report
utl::report "Scan stitch: [llength $chains] chains over $total flops."
