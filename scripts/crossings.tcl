set level $::env(LEVEL)
set database $::env(DB)
set report_file $::env(REPORT)
set step_um [expr {[info exists ::env(STEP)] ? $::env(STEP) : 5.0}]

if {![file exists $database]} {
  puts "crossings $level: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "crossings $level: $unplaced instances in $database are not placed"
  exit 2
}

# SOURCE OF A NET
# A net driven by a buffer or an inverter is traced back through the chain,
# so that repair buffers count for the logic behind them. The source is named
# by its unit, and a register also by its name without the bit.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return [list port [regsub {\[[0-9]+\]$} [[lindex [$net getBTerms] 0] getName] {}]]
      }
      return [list other {}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  if {[[$inst getMaster] isBlock]} {
    return [list memory [$inst getName]]
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return [list $unit [regsub {\[[0-9]+\]$} [regsub {\$_.*$} [regsub {^[^/]*/} $name {}] {}] {}]]
  }
  return [list $unit {}]
}

# NET SPANS
# A standard cell counts at its centre, a macro pin at its shape and a port
# at its pin.
set spans {}
set east_west 0.0
set north_south 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set east_west [expr {$east_west + double($high - $low) / $dbu}]
  set north_south [expr {$north_south + double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend spans [list $low $high $net]
}

# HORIZONTAL TRACKS AT A LINE
# Tracks of the level's horizontal routing layers inside the core, less
# those under a macro or a supply strap of the layer at that line.
set core [$block getCoreArea]
set top_level [$block getMaxRoutingLayer]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] >= 2 && ($top_level <= 0 || [$layer getRoutingLevel] <= $top_level)} {
    lappend layers $layer
  }
}

proc open_tracks {layer x} {
  global block core
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend covers [list [$box yMin] [$box yMax]]
      }
    }
  }
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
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
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set covered 0
    foreach cover $covers {
      if {$y > [lindex $cover 0] && $y < [lindex $cover 1]} {
        set covered 1
        break
      }
    }
    incr open [expr {!$covered}]
  }
  return $open
}

# COUNTS
set die [$block getDieArea]
set step [expr {round($step_um * $dbu)}]
set lines {}
for {set x [expr {[$die xMin] + $step}]} {$x < [$die xMax]} {incr x $step} {
  set nets 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr nets
    }
  }
  lappend lines [list $x $nets]
}
set busiest [lindex [lsort -integer -decreasing -index 1 $lines] 0]
lassign $busiest busiest_x busiest_nets

set handle [open $report_file w]
puts $handle [format "database %s" $database]
puts $handle [format "east-west wiring %.3f m, north-south %.3f m, over %d nets" \
  [expr {$east_west / 1e6}] [expr {$north_south / 1e6}] [llength $spans]]
puts $handle [format "%-8s %6s" x_um nets]
foreach line $lines {
  puts $handle [format "%-8.1f %6d" [expr {[lindex $line 0] / double($dbu)}] [lindex $line 1]]
}

set tracks 0
set per_layer {}
foreach layer $layers {
  set count [open_tracks $layer $busiest_x]
  incr tracks $count
  lappend per_layer "[$layer getName] $count"
}
puts $handle [format "busiest line x = %.1f um: %d nets, %d horizontal tracks (%s)" \
  [expr {$busiest_x / double($dbu)}] $busiest_nets $tracks [join $per_layer {, }]]

# SOURCES AT THE BUSIEST LINE
set units [dict create]
set registers [dict create]
foreach span $spans {
  if {[lindex $span 0] < $busiest_x && [lindex $span 1] > $busiest_x} {
    lassign [net_source [lindex $span 2]] unit register
    dict incr units $unit
    if {$register ne ""} {
      dict incr registers "$unit/$register"
    }
  }
}
puts $handle "source unit nets"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $handle [format "  %-20s %6d" $unit $count]
}
puts $handle "source register nets, the 12 largest"
foreach {register count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $registers] 0 23] {
  puts $handle [format "  %-40s %6d" $register $count]
}
close $handle
puts [exec grep -v -E {^([0-9]|x_um)} $report_file]
