# INPUTS
set db_file $::env(DB)
set report_file $::env(REPORT)
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cuts at the quarter points of the die unless given.
if {[info exists ::env(CUTS)]} {
  set cuts $::env(CUTS)
} else {
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set cuts [lmap share {0.25 0.5 0.75} {format %.1f [expr {$share * $width}]}]
}

# BAND
# The band runs from the top of the merge strip to the bottom of the lane row.
set merge [$block findInst u_merge]
set lane [$block findInst u_lane0]
if {$merge eq "NULL" || $lane eq "NULL"} {
  utl::error CUT 1 "$db_file has no u_merge or u_lane0."
}
set band_bottom [[$merge getBBox] yMax]
set band_top [[$lane getBBox] yMin]

# PIN POSITIONS
# A partition or memory pin counts where its shape is, a standard cell at its
# centre and a port at its pin.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error CUT 2 "$unplaced instances in $db_file are not placed, so no cut can be counted."
}

proc net_group {net} {
  set name [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[string match u_xbar/* $driver]} {
        return crossbar
      }
      if {[string match u_descq/* $driver] || [string match u_cdc/* $driver] || [string match u_ahb/* $driver]} {
        return queue
      }
      if {[string match u_lane* $driver] && [string match *req_* [[$iterm getMTerm] getName]]} {
        return request
      }
      return other
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    if {[string match sp?_rsp_* [[lindex [$net getBTerms] 0] getName]]} {
      return return_ports
    }
  }
  return other
}

set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [net_group $net] [$net getSigType]]
}

# TRACKS AT A CUT
# Horizontal tracks of the top's signal layers that a wire can cross the
# cut on: no partition or memory within reach on either side, and no supply
# strap on the track. A track inside a lane channel leads nowhere, so it
# does not count. Tracks in the band are counted apart.
set reach [expr {round(5.0 * $dbu)}]
set blocked_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
  }
}

proc cut_tracks {layer_name x} {
  global block band_bottom band_top blocked_spans
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set covers {}
  foreach span $blocked_spans {
    lassign $span x0 x1 y0 y1
    if {$x > $x0 && $x < $x1} {
      lappend covers [list $y0 $y1]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
          lappend covers [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
        }
      }
    }
  }
  set open 0
  set band 0
  set die [$block getDieArea]
  foreach y [$grid getGridY] {
    if {$y < [$die yMin] || $y > [$die yMax]} {
      continue
    }
    set covered 0
    foreach cover $covers {
      if {$y > [lindex $cover 0] && $y < [lindex $cover 1]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    incr open
    if {$y >= $band_bottom && $y <= $band_top} {
      incr band
    }
  }
  return [list $open $band]
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= 7 && [$layer getRoutingLevel] >= 2} {
    lappend layers [$layer getName]
  }
}

# COUNTS
# The lane request links of lanes 0 and 3 cross in the south corners, so the
# band carries every other crossing net.
set handle [open $report_file w]
puts $handle [format "band y %.2f to %.2f um, horizontal layers %s" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] $layers]
puts $handle [format "%-8s %6s %8s %7s %6s %8s %6s %7s %7s %9s %7s %7s" \
  cut_um nets crossbar return queue request other tracks ratio band_nets band ratio]
set short 0
foreach cut $cuts {
  set x [expr {round($cut * $dbu)}]
  set counts [dict create crossbar 0 return_ports 0 queue 0 request 0 other 0]
  set nets 0
  foreach span $spans {
    lassign $span low high group
    if {$low < $x && $high > $x} {
      incr nets
      dict incr counts $group
    }
  }
  set open 0
  set band 0
  foreach layer $layers {
    lassign [cut_tracks $layer $x] layer_open layer_band
    incr open $layer_open
    incr band $layer_band
  }
  set band_nets [expr {$nets - [dict get $counts request]}]
  puts $handle [format "%-8s %6d %8d %7d %6d %8d %6d %7d %7.2f %9d %7d %7.2f" $cut $nets \
    [dict get $counts crossbar] [dict get $counts return_ports] [dict get $counts queue] \
    [dict get $counts request] [dict get $counts other] $open [expr {double($nets) / max(1, $open)}] \
    $band_nets $band [expr {double($band_nets) / max(1, $band)}]]
  if {$nets > $open || $band_nets > $band} {
    incr short
  }
}
close $handle
puts [exec cat $report_file]
if {$short > 0} {
  utl::error CUT 3 "$short cuts need more wires than they have free tracks."
}
