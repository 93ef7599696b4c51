# Repairs of a built clock tree that the tree builder does not make. The
# clock stage runs them on estimated wires, so that the detailed route starts
# from a balanced tree; the routed repair runs them again on extracted wires
# and adds only what is still missing. Timing must be set up on propagated
# clocks before either is called.

# UNGATED REGISTERS
# The tree builder gives the registers without a clock gate a subtree of
# their own (clk_root_regs) that arrives a gate delay ahead of the gated
# clusters, which takes port registers out of the window around the mean
# arrival. The means are those of the slow corner.
proc register_means {} {
  set block [ord::get_db_block]
  set sums {0.0 0.0}
  set counts {0 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" \
          || [string match ICG* [$master getName]]} {
      continue
    }
    set gated 0
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lset sums $gated [expr {[lindex $sums $gated] + $arrival}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    return {}
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

# Delay buffers go in front of the ungated subtree's first buffer until the
# two means meet within half a step. $prefix names the new buffers and nets,
# so that a later stage adds to the chain under names of its own; $update is
# run after each buffer to bring the parasitics up to date.
proc delay_ungated_registers {master step prefix update} {
  set block [ord::get_db_block]
  set regs_buffer [$block findInst clkbuf_regs_0_]
  if {$regs_buffer eq "NULL"} {
    utl::report "No ungated register subtree (clkbuf_regs_0_)."
    return 0
  }
  set delay_master [[ord::get_db] findMaster $master]
  set added 0
  for {set stage 0} {$stage < 12} {incr stage} {
    set means [register_means]
    if {$means eq {}} {
      break
    }
    lassign $means ungated gated
    utl::report [format "Register means at SS: ungated %.1f ps, gated %.1f ps." $ungated $gated]
    if {$gated - $ungated <= $step / 2.0} {
      break
    }
    set input [$regs_buffer findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block $delay_master ${prefix}_$stage]
    set delay_net [odb::dbNet_create $block ${prefix}_$stage]
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    lassign [$regs_buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr added
    global_connect
    eval $update
  }
  utl::report "$added delay buffers ahead of the ungated registers ($prefix)."
  return $added
}

# CLOCK LEAVES
# repair_design leaves clock nets alone, and a few long leaves reach more than
# the clock slew limit at their far registers. Each leaf whose registers see
# more than $limit ps at the slow corner gets a copy of its driver, same cell
# and inputs, at the centre of its far half, so the latency stays a buffer's.
# $suffix names the copies.
proc split_slow_clock_leaves {limit suffix} {
  set block [ord::get_db_block]
  set split_nets [dict create]
  set counts [dict create 50 0 60 0 70 0 80 0]
  set worst 0.0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    foreach bound [dict keys $counts] {
      if {$slew > $bound} {
        dict incr counts $bound
      }
    }
    if {$slew > $limit} {
      dict set split_nets [[$clock_pin getNet] getName] 1
    }
  }
  utl::report [format "Register clock slews at SS: worst %.1f ps; over 50, 60, 70, 80 ps: %s." \
    $worst [join [dict values $counts] ", "]]
  set split_count 0
  foreach name [dict keys $split_nets] {
    set net [$block findNet $name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2} {
      continue
    }
    set source [$driver getInst]
    lassign [$source getLocation] source_x source_y
    set ranked {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $source_x) + abs($y - $source_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_$suffix"]
    set copy_net [odb::dbNet_create $block "${name}_$suffix"]
    $copy_net setSigType CLOCK
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry distance iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr split_count
  }
  global_connect
  utl::report "$split_count clock leaves split at $limit ps ($suffix)."
  return $split_count
}
