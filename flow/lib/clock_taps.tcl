# CLOCK TAPS FOR LONE REGISTERS
# An ungated register with no leaf of its own tree within reach, such as the
# merge's lane 3 ready register u_in/req_ready[3] (181 um from the nearest
# ungated leaf after the clock stage's reattachment in 6de5db5, 101.5 ps
# after the mean arrival in merge_route_e), takes its clock instead from the
# nearest net that feeds a clock gate's clock pin. Those nets carry the same
# ungated clock and run beside every gated cluster, one gate delay ahead of
# the gated registers. A buffer beside the register stands in for the gate's
# delay, and more follow, one at a time, while the register still arrives
# more than half a step ahead of the gated registers' mean. Needs
# flow/lib/clock_fixes.tcl (clock_leaf_driver, register_means) and timing on
# propagated clocks; $update brings the parasitics up to date after each
# buffer, and $prefix names the buffers and nets.

proc nearest_gate_feed {root x y} {
  # The net below $root, through buffers only, that feeds a clock gate's
  # clock pin nearest to (x, y): {net distance gate_x gate_y} in database
  # units.
  set pending [list [[ord::get_db_block] findNet $root]]
  set best {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [$inst getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $net $distance $gate_x $gate_y]
        }
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

proc tap_lone_registers {limit master step prefix update} {
  global clock_root_names
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set clock_root_names {}
  foreach name {clk_root hclk_root clk_partitions} {
    if {[$block findNet $name] ne "NULL"} {
      lappend clock_root_names $name
    }
  }
  set lone {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$inst_master isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" \
          || [string match ICG* [$inst_master getName]]} {
      continue
    }
    set found [clock_leaf_driver [$clock_pin getNet]]
    if {$found eq {}} {
      continue
    }
    lassign $found leaf_inst root
    lassign [$inst getLocation] x y
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit * $dbu} {
      lappend lone [list $inst $root [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]]
    }
  }
  set tapped 0
  set added 0
  foreach entry $lone {
    lassign $entry inst root distance
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set feed [nearest_gate_feed $root $x $y]
    if {$feed eq {}} {
      utl::report "$name: no clock gate feed below $root."
      continue
    }
    lassign $feed feed_net feed_distance gate_x gate_y
    if {$feed_distance >= $distance * $dbu} {
      continue
    }
    # Buffers stand at most $limit um apart from the gate's side to the
    # register, so that no stretch of the new branch is longer than a leaf
    # may be; then more stand beside the register while it is early.
    set spans [expr {max(1, int(ceil(double($feed_distance) / ($limit * $dbu))))}]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set upstream $feed_net
    for {set stage 0} {$stage < $spans + 4} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_${tapped}_$stage]
      set buffer_net [odb::dbNet_create $block ${prefix}_${tapped}_$stage]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $buffer_net
      $clock_pin disconnect
      $clock_pin connect $buffer_net
      set fraction [expr {min(1.0, double($stage) / $spans)}]
      $buffer setLocation [expr {round($gate_x + ($x - $gate_x) * $fraction)}] \
        [expr {round($gate_y + ($y - $gate_y) * $fraction)}]
      $buffer setPlacementStatus PLACED
      incr added
      global_connect
      set upstream $buffer_net
      eval $update
      set means [register_means]
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {$stage >= $spans - 1 && ($means eq {} || [lindex $means 1] - $arrival <= $step / 2.0)} {
        break
      }
    }
    utl::report [format "%s: clock from %s (%.1f um to its nearest gate, %.1f um to its old leaf), %d buffers, arrival %.1f ps against the gated mean %.1f ps at SS." \
      $name [$feed_net getName] [expr {double($feed_distance) / $dbu}] $distance [expr {$stage + 1}] \
      $arrival [lindex $means 1]]
    # Wire buffers left driving nothing go, up the chain.
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set wire_buffer [[$net getFirstOutput] getInst]
      if {![string match wire* [$wire_buffer getName]]} {
        break
      }
      set up [[$wire_buffer findITerm A] getNet]
      odb::dbInst_destroy $wire_buffer
      odb::dbNet_destroy $net
      set net $up
    }
    incr tapped
  }
  utl::report "$tapped lone registers beyond $limit um tapped from clock gate feeds with $added buffers ($prefix)."
  return $tapped
}

# EARLY CLOCKS FOR RESET COPIES
# The top's reset copies stand beside each partition's reset pin, and the
# partition's view gives that pin a setup arc of its whole reset fan-out
# (356.3 ps at SS on the lane's early view), while the copies are clocked
# with the top's registers at their balanced mean. In top_route_l the copy
# into u_lane3/rst_n missed setup by 68.8 ps after the tree, with 150 ps or
# more of hold slack at FF on the same pin. Each register whose name
# matches one of $patterns is clocked $lead ps ahead of the mean of the
# other registers at SS: it takes its clock from the net of its tree whose
# arrival, with the buffers that the distance needs (at most $limit um
# apart), comes nearest below that target, and more buffers stand beside it
# while it is still more than half a step early. $update brings the
# parasitics up to date after each buffer.
#
# The choice of the tap rests on a rough estimate of each buffer and its
# wire, and a far tap can end later than the register's own leaf: in
# top_route_w the copy into u_lane3/rst_n took three buffers over 223 um
# and arrived at 900.5 ps against 860.0 ps before and a target of 770.5 ps.
# A branch that ends more than half a step after the target is therefore
# taken out again and the next tap is tried. If none arrives in time, the
# earliest branch stays, or the old leaf where that was earlier.
proc register_mean {skip} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]] \
          || [dict exists $skip [$inst getName]] || ![in_mean_clock $inst]} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# A branch that a try built, as its buffers and nets in order.
proc remove_branch {branch} {
  foreach {buffer net} $branch {
    odb::dbInst_destroy $buffer
  }
  foreach {buffer net} $branch {
    odb::dbNet_destroy $net
  }
}

proc tap_early_registers {patterns lead limit master step prefix update} {
  global clock_root_names
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set clock_root_names {}
  foreach name {clk_root hclk_root clk_partitions} {
    if {[$block findNet $name] ne "NULL"} {
      lappend clock_root_names $name
    }
  }
  set chosen [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set mean [register_mean $chosen]
  set target [expr {$mean - $lead}]
  utl::report [format "Early clocks: %d registers, register mean %.1f ps at SS, target %.1f ps." \
    [dict size $chosen] $mean $target]
  # An estimate of each buffer and of the wire to the register, for the
  # choice of the tap; the arrivals after each buffer decide the rest. A
  # BUFx4f took 50 to 90 ps at SS for 75 um of the estimated wire at the top,
  # where a flat 20 ps a buffer was assumed before. Each try costs a timing
  # update per buffer, so at most three taps are tried.
  set buffer_estimate 15.0
  set wire_estimate 0.5
  set early_tries 3
  set added 0
  set index 0
  dict for {name inst} $chosen {
    set clock_pin [$inst findITerm CLK]
    set found [clock_leaf_driver [$clock_pin getNet]]
    if {$found eq {}} {
      utl::report "$name: no buffered clock tree above it."
      continue
    }
    set root [lindex $found 1]
    lassign [$inst getLocation] x y
    # Every net below the root through buffers, with its driver's arrival
    # and the point on it nearest the register.
    set candidates {}
    set pending [list [$block findNet $root]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set driver [$net getFirstOutput]
      set near {}
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal]} {
          set sink_master [[$sink getMaster] getName]
          if {[regexp {^(BUF|CKINV|INV)} $sink_master] && ![string match wire* [$sink getName]]} {
            foreach output [$sink getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
        lassign [$sink getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$near eq {} || $distance < [lindex $near 0]} {
          set near [list $distance $sink_x $sink_y]
        }
      }
      if {$driver eq "NULL" || $near eq {}} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[string match wire* [$driver_inst getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      lassign $near distance tap_x tap_y
      set spans [expr {max(1, int(ceil(double($distance) / ($limit * $dbu))))}]
      set estimate [expr {$arrival + $spans * $buffer_estimate + $wire_estimate * $distance / $dbu}]
      if {$estimate <= $target} {
        lappend candidates [list $estimate $net $spans $tap_x $tap_y]
      }
    }
    if {[llength $candidates] == 0} {
      utl::report "$name: no net of its tree arrives early enough."
      continue
    }
    set old_net [$clock_pin getNet]
    set old_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set kept {}
    set tries 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate estimate tap_net spans tap_x tap_y
      set branch {}
      set upstream $tap_net
      for {set stage 0} {$stage < $spans + 6} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}_${index}_${tries}_$stage]
        set buffer_net [odb::dbNet_create $block ${prefix}_${index}_${tries}_$stage]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $buffer_net
        $clock_pin disconnect
        $clock_pin connect $buffer_net
        set fraction [expr {min(1.0, double($stage) / $spans)}]
        $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $fraction)}] \
          [expr {round($tap_y + ($y - $tap_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        lappend branch $buffer $buffer_net
        global_connect
        set upstream $buffer_net
        eval $update
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        if {$stage >= $spans - 1 && $target - $arrival <= $step / 2.0} {
          break
        }
      }
      incr tries
      utl::report [format "%s: tap %s, %d buffers, arrival %.1f ps against the target %.1f ps at SS." \
        $name [$tap_net getName] [expr {$stage + 1}] $arrival $target]
      $clock_pin disconnect
      if {$kept eq {} || $arrival < [lindex $kept 0]} {
        if {$kept ne {}} {
          remove_branch [lindex $kept 2]
        }
        set kept [list $arrival $tap_net $branch [expr {$stage + 1}]]
      } else {
        remove_branch $branch
      }
      if {$arrival - $target <= $step / 2.0 || $tries == $early_tries} {
        break
      }
      $clock_pin connect $old_net
      eval $update
    }
    lassign $kept arrival tap_net branch count
    if {$arrival >= $old_arrival} {
      remove_branch $branch
      $clock_pin connect $old_net
      eval $update
      utl::report [format "%s: no tap arrives before its own leaf (%.1f ps on %s), which it keeps." \
        $name $old_arrival [$old_net getName]]
      incr index
      continue
    }
    $clock_pin connect [lindex $branch end]
    eval $update
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    incr added [expr {[llength $branch] / 2}]
    utl::report [format "%s: clock from %s, %d buffers, arrival %.1f ps (was %.1f ps on %s) against the target %.1f ps at SS." \
      $name [$tap_net getName] $count $arrival $old_arrival [$old_net getName] $target]
    # Wire buffers left driving nothing go, up the chain.
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set wire_buffer [[$net getFirstOutput] getInst]
      if {![string match wire* [$wire_buffer getName]]} {
        break
      }
      set up [[$wire_buffer findITerm A] getNet]
      odb::dbInst_destroy $wire_buffer
      odb::dbNet_destroy $net
      set net $up
    }
    incr index
  }
  utl::report "$index registers clocked early with $added buffers ($prefix)."
  return $index
}
