# CLOCK GATE SKEW
# A clock gate's own clock arrives a gate delay ahead of its registers, so an
# enable that comes late from a port misses the gate's check while the
# registers behind it have time to spare. Each gate matching $pattern whose
# enable still fails after repair gets a delay buffer ahead of its clock pin,
# one stage a round, while every register behind it launches with at least
# $step plus $margin ps of setup slack and stays within $window ps of the
# registers' mean clock arrival, since some of them are port registers.
# Paths into those registers gain the same delay, and hold repair follows.
proc gated_registers {inst} {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set output [$sink findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } else {
          lappend registers $sink
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc launch_slack {registers} {
  set worst 1e9
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc register_clock_arrivals {registers} {
  set arrivals {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean_register_arrival {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" \
          && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend registers $inst
    }
  }
  set arrivals [register_clock_arrivals $registers]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_late_clock_gates {pattern master step margin prefix stages window} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival]
  set delay_master [[ord::get_db] findMaster $master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  set added 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    set late {}
    foreach inst $gates {
      set enable_slack [get_property [get_pins [$inst getName]/ENA] slack_max]
      if {$enable_slack >= 0} {
        continue
      }
      set registers [gated_registers $inst]
      set launch [launch_slack $registers]
      if {$launch < $step + $margin} {
        utl::report [format "%s: enable %.1f ps, but its registers launch with only %.1f ps." \
          [$inst getName] $enable_slack $launch]
        continue
      }
      set latest [tcl::mathfunc::max {*}[register_clock_arrivals $registers]]
      if {$latest + $step > $mean + $window} {
        utl::report [format "%s: enable %.1f ps, but its registers reach %.1f ps against a mean of %.1f ps." \
          [$inst getName] $enable_slack $latest $mean]
        continue
      }
      lappend late $inst
    }
    if {[llength $late] == 0} {
      break
    }
    foreach inst $late {
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      set name ${prefix}_$added
      set delay [odb::dbInst_create $block $delay_master $name]
      set delay_net [odb::dbNet_create $block $name]
      $delay_net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $delay_net
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delay_net
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr added
    }
    global_connect
    utl::report "Round $stage: [llength $late] clock gates delayed ($prefix)."
  }
  utl::report "$added delay buffers ahead of late clock gates ($prefix)."
  return $added
}
