# Repairs of a built clock tree that the tree builder does not make. The
# clock stage runs them on estimated wires, so that the detailed route starts
# from a balanced tree; the routed repair runs them again on extracted wires
# and adds only what is still missing. Timing must be set up on propagated
# clocks before either is called.

# REGISTER MEANS
# A level with a second, asynchronous clock names the clock whose registers
# count in the means below (mean_clock). At the top the hclk registers
# arrive 100 to 500 ps ahead of clk's and pulled each mean down by about
# 90 ps.
proc in_mean_clock {inst} {
  if {![info exists ::mean_clock]} {
    return 1
  }
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    if {[get_full_name $clock] eq $::mean_clock} {
      return 1
    }
  }
  return 0
}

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
          || [string match ICG* [$master getName]] || ![in_mean_clock $inst]} {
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

# FAR SINKS
# The tree builder's sink clusters are cut by count, and a register that
# stands apart from the rest of its cluster is reached through a long leaf,
# which repair_clock_nets then lengthens with wire buffers. In the merge,
# u_in/req_ready[3] stood 186 um from its leaf's driver and was clocked
# 101.5 ps after the mean arrival (runs/merge_route_e.rst); at the top the
# reset copies beside the partitions' pins were reached through wire buffers
# with 226 ps of slew (runs/top_route_k.rst). Each ungated register more than
# $limit um from its leaf's driver, counted past the wire buffers, moves to
# the leaf of the same root whose driver stands nearest to it, where that
# driver stands within $limit um. Wire buffers left without a load are
# removed. Registers with no such leaf are left to tap_lone_registers
# (flow/lib/clock_taps.tcl).
proc clock_leaf_driver {net} {
  # The first driver up from a register's clock net that is not a wire
  # buffer of repair_clock_nets, and the root net above it: {inst root} or
  # {} where a clock gate or a port comes first.
  global clock_root_names
  set block [ord::get_db_block]
  set leaf_inst NULL
  while {1} {
    if {[lsearch -exact $clock_root_names [$net getName]] >= 0} {
      if {$leaf_inst eq "NULL"} {
        return {}
      }
      return [list $leaf_inst [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(BUF|CKINV|INV)} $master]} {
      return {}
    }
    if {$leaf_inst eq "NULL" && ![string match wire* [$inst getName]]} {
      set leaf_inst $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
}

proc reattach_far_sinks {limit} {
  global clock_root_names
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_root_names {}
  foreach name {clk_root hclk_root clk_partitions} {
    if {[$block findNet $name] ne "NULL"} {
      lappend clock_root_names $name
    }
  }
  # Registers are listed first, since wire buffers are destroyed below.
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" \
          || [string match ICG* [$master getName]]} {
      continue
    }
    lappend registers $inst
  }
  set moved 0
  set removed 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set found [clock_leaf_driver [$clock_pin getNet]]
    if {$found eq {}} {
      continue
    }
    lassign $found leaf_inst root
    lassign [$inst getLocation] x y
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
    if {$distance <= $limit} {
      continue
    }
    set target [nearest_clock_leaf $root [$inst getBBox] 1]
    set old_net [$clock_pin getNet]
    if {$target eq $old_net} {
      continue
    }
    set driver [$target getFirstOutput]
    lassign [[$driver getInst] getLocation] target_x target_y
    set new_distance [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    # A leaf that is itself beyond the limit would drive the register over a
    # long unbuffered wire: in the top's first try the reset copy
    # u_reset/lane_rst_n[3] moved from 326.6 um behind wire buffers to a leaf
    # 249.8 um away and saw 471 ps of clock slew.
    if {$new_distance >= $distance || $new_distance > $limit} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    utl::report [format "%s: clock leaf %s at %.1f um for %s at %.1f um." [$inst getName] \
      [$target getName] $new_distance [$old_net getName] $distance]
    incr moved
    # Wire buffers left driving nothing go, up the chain.
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set buffer [[$net getFirstOutput] getInst]
      if {![string match wire* [$buffer getName]]} {
        break
      }
      set up [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set net $up
    }
  }
  global_connect
  utl::report "$moved registers moved to a nearer clock leaf beyond $limit um; $removed wire buffers removed."
  return $moved
}

# WIRES OF NEW CLOCK NETS
# On a routed database timed from extracted parasitics, the nets that a
# repair creates have none until the next extraction, and are timed as bare
# pin loads. In lane_route_f the routed repair moved a staging memory's clock
# onto such a leaf copy, fixed hold against a clock that arrived early, and
# sign-off read -13.7 ps of hold at FF there (runs/lane_route_f.rst). Each
# named net gets an estimated wire instead: a pi model of its estimated tree
# length on the clock layer's resistance and capacitance a um, and an Elmore
# delay to each load from its own distance to the driver. The estimate holds
# until the next extraction.
proc annotate_new_nets {names r_per_um c_per_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    lassign [list $driver_x $driver_y $driver_x $driver_y] x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $distance]
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    if {[llength $loads] == 0} {
      continue
    }
    # The tree's length: the half perimeter, or for many pins spread over
    # the box the usual 0.7 sqrt(n A) of a rectilinear Steiner tree.
    set width [expr {double($x_max - $x_min) / $dbu}]
    set height [expr {double($y_max - $y_min) / $dbu}]
    set pins [expr {[llength $loads] + 1}]
    set length [expr {max($width + $height, 0.7 * sqrt($pins * $width * $height), 1.0)}]
    set capacitance [expr {$length * $c_per_um}]
    set resistance [expr {$length * $r_per_um}]
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    sta::set_pi_model $driver_pin [expr {$capacitance / 6.0}] [expr {$resistance * 12.0 / 25.0}] \
      [expr {$capacitance * 5.0 / 6.0}]
    foreach load $loads {
      lassign $load pin distance
      set elmore [expr {max(1e-6, $distance * $r_per_um * ($capacitance / 2.0))}]
      sta::set_elmore $driver_pin $pin $elmore
    }
    incr count
  }
  utl::report "$count new nets timed on estimated wires."
  return $count
}
