source flow/lib/common.tcl

# TARGETS
# Each level's targets are written here, apart from its setup, so that a
# setting that drifts from the plan is caught too.
set utilization_target 48.0
set utilization_tolerance 3.0      ;# points, at placement before the clock tree
set minimum_halo 2.0
set max_layer M6
set chain_count 8

set targets(agu_lane) {
  aspect 1.348
  aspect_tolerance 0.10
  pins {
    {te_* top}
    {req_* bottom} {rsp_* bottom} {desc_* bottom}
    {hold bottom} {err_clear bottom} {busy bottom} {error bottom} {st_idle bottom}
    {* bottom}
  }
}
set targets(agu_merge) {
  height 78.84
  height_tolerance 1.5
  pins {
    {lane0_req_* top {0 0.23}}
    {lane1_req_* top {0 0.5}}
    {lane2_req_* top {0.5 1}}
    {lane3_req_* top {0.77 1}}
    {sp*_req_data[0:255] bottom {0 0.5}}
    {sp*_req_mask[0:31] bottom {0 0.5}}
    {sp*_req_data[256:511] bottom {0.5 1}}
    {sp*_req_mask[32:63] bottom {0.5 1}}
    {sp*_req_* bottom}
    {* top}
  }
}

# RESULTS
set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

set database $::env(CHECK_DB)
if {![file exists $database]} {
  utl::error FLW 60 "$database does not exist."
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
array set target $targets($design)

# OUTLINE
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
if {[info exists target(aspect)]} {
  set aspect [expr {$die_height / $die_width}]
  verdict [expr {abs($aspect / $target(aspect) - 1.0) <= $target(aspect_tolerance)}] outline \
    [format "%.3f x %.3f um, height over width %.3f against %.3f" $die_width $die_height $aspect $target(aspect)]
} else {
  verdict [expr {abs($die_height - $target(height)) <= $target(height_tolerance)}] outline \
    [format "%.3f x %.3f um, height against %.1f um" $die_width $die_height $target(height)]
}

# UTILIZATION
set used [utilization]
verdict [expr {abs($used - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core less macros, target %.0f +/- %.0f" $used $utilization_target $utilization_tolerance]

# MACROS AND KEEP-OUTS
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  set name [$inst getName]
  verdict [expr {[$inst isFixed] && $x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}] macro \
    "$name [[$inst getMaster] getName] [$inst getOrient] at [format {%.2f %.2f} $x0 $y0], fixed inside the core"

  # Rows must stop at the halo, and no cell may sit in it.
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [expr {[$box xMin] / $dbu}]
    set ry0 [expr {[$box yMin] / $dbu}]
    set rx1 [expr {[$box xMax] / $dbu}]
    set ry1 [expr {[$box yMax] / $dbu}]
    if {$rx0 < $x1 + $minimum_halo && $rx1 > $x0 - $minimum_halo &&
        $ry0 < $y1 + $minimum_halo - 0.001 && $ry1 > $y0 - $minimum_halo + 0.001} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] halo "$name keeps $minimum_halo um free of rows ($intruders rows inside)"
}

set lane_memories {}
set merge_data {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lane_memories $inst
  }
}
if {$design eq "agu_lane"} {
  # Stacked against the west edge from the south half, both mirrored so
  # that their pin edges face east.
  set ordered [lsort -real -index 1 [lmap inst $lane_memories {list $inst [lindex [box_of $inst] 1]}]]
  set ok [expr {[llength $lane_memories] == 2}]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne "MY" || abs($x0 - $cx0) > 0.01} {
      set ok 0
    }
  }
  if {$ok} {
    lassign [box_of [lindex $ordered 0 0]] x0 y0 x1 y1
    lassign [box_of [lindex $ordered 1 0]] ux0 uy0 ux1 uy1
    if {($y0 + $y1) / 2 > $die_height / 2 || $uy0 < $y1} {
      set ok 0
    }
  }
  verdict $ok memories "two fakeram7_64x256 stacked against the west edge from the south half, both MY, pin edges facing east"
} else {
  # One at each end of the strip with its pin edge facing the centre: the
  # low one mirrored against the west edge, the high one R0 against the east.
  set ordered [lsort -real -index 1 [lmap inst $lane_memories {list $inst [lindex [box_of $inst] 0]}]]
  set west [lindex $ordered 0 0]
  set east [lindex $ordered end 0]
  set ok [expr {[llength $lane_memories] == 2 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
  if {$ok} {
    set ok [expr {[lindex [box_of $west] 0] - $cx0 < 5.0 && $cx1 - [lindex [box_of $east] 2] < 5.0}]
  }
  verdict $ok memories "two fakeram7_64x256 within 5 um of the strip's ends, west MY and east R0, pin edges facing the centre"
  set regfiles [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_64x64]
  verdict [expr {[llength $regfiles] == 1}] memories "one fakeregfile_64x64"
}

# PINS
# A rule names an edge and, optionally, the share of that edge (from west or
# south) that the pins must keep to. The first rule that names a pin binds.
proc edge_of {bterm} {
  global block dbu die_width die_height
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      set distances [list \
        left [expr {$x}] right [expr {$die_width - $x}] \
        bottom [expr {$y}] top [expr {$die_height - $y}]]
      set best [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set along [expr {$best in {top bottom} ? $x / $die_width : $y / $die_height}]
      return [list $best $layer $along]
    }
  }
  return {none none 0}
}

set plan {}
foreach rule $target(pins) {
  lassign $rule pattern edge span
  foreach name [port_names $pattern] {
    if {![dict exists $plan $name]} {
      dict set plan $name [list $edge $span]
    }
  }
}

set misplaced {}
set high_layer {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [edge_of $bterm] edge layer along
  if {$edge eq "none"} {
    incr unplaced
    continue
  }
  lassign [dict get $plan $name] planned span
  if {$edge ne $planned} {
    lappend misplaced "$name on $edge, planned $planned"
  } elseif {$span ne "" && ($along < [lindex $span 0] - 0.01 || $along > [lindex $span 1] + 0.01)} {
    lappend misplaced [format "%s at %.3f of the %s edge, planned %s" $name $along $edge $span]
  }
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  if {$level > [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]} {
    lappend high_layer "$name on $layer"
  }
}
verdict [expr {$unplaced == 0}] pins "$unplaced pins without a shape"
if {[llength $misplaced] == 0} {
  verdict 1 pins "every signal pin on its planned edge"
} else {
  foreach line [lrange $misplaced 0 9] {
    verdict 0 pins $line
  }
}
verdict [expr {[llength $high_layer] == 0}] layers "signal pins at or below $max_layer [lrange $high_layer 0 4]"

# LAYERS
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] == $top_level}] layers \
  "routing stops at level [$block getMaxRoutingLayer], $max_layer is level $top_level"
set supply_pins {}
set high_supply 0
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  foreach swire [$dbnet getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_supply
      }
    }
  }
  foreach bterm [$dbnet getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {$high_supply == 0}] layers "no supply wire above $max_layer ($high_supply found)"
verdict [expr {[dict keys $supply_pins] eq $max_layer}] layers "supply pins on [dict keys $supply_pins], planned $max_layer"

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN to scan_out, across the
# buffers that repair puts on long scan nets.
proc next_on_chain {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

proc reaches {net target} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $target} {
      return 1
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return 0
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    verdict 0 chains "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set last ""
  set broken ""
  while {![reaches $net [$scan_out getNet]]} {
    set next [next_on_chain $net]
    if {$next eq ""} {
      set broken "stops at net [$net getName]"
      break
    }
    if {[dict get $flops [$next getName]]} {
      set broken "loops at [$next getName]"
      break
    }
    dict set flops [$next getName] 1
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "ends at [$next getName] without QN"
      break
    }
  }
  set ends_on_sync 0
  if {$last ne ""} {
    foreach pattern $scan_sync_stages {
      if {[string match $pattern [$last getName]]} {
        set ends_on_sync 1
      }
    }
  }
  verdict [expr {$broken eq "" && $length > 0 && !$ends_on_sync && [dict size $clocks] == 1}] chains \
    "chain $chain has $length flops on clock [dict keys $clocks] $broken"
  lappend lengths $length
}
set orphans 0
dict for {name used} $flops {
  if {!$used} {
    incr orphans
  }
}
verdict [expr {$orphans == 0}] chains "$orphans scan flops on no chain"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] chains "lengths $lengths differ by $spread"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
