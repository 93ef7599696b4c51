set database $::env(DB)

# TARGET
set limit 10.0
set partition_masters {agu_lane agu_merge}

# Gaps that the plan makes top regions rather than channels: the crossbar
# band between the lane row and the merge strip, and the south corners
# beside the strip. Each is named by the partition master, its side, and
# what that side faces.
set regions {
  {agu_lane bottom agu_merge "crossbar band"}
  {agu_merge top agu_lane "crossbar band"}
  {agu_merge left die "west corner"}
  {agu_merge right die "east corner"}
}

if {![file exists $database]} {
  puts "FAIL channels: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master in $partition_masters} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] $master [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {[llength $partitions] == 0} {
  puts "FAIL channels: [$block getName] in $database has no hardened partition"
  exit 2
}
set partitions [lsort -index 0 -dictionary $partitions]

# GAPS
# Each side of a partition faces the nearest partition whose span along that
# side overlaps its own, or else the die edge. A side that touches what it
# faces leaves no channel.
proc overlap {a0 a1 b0 b1} {
  expr {min($a1, $b1) - max($a0, $b0)}
}

proc facing {partition side} {
  global partitions die_box
  lassign $partition name master x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  switch $side {
    left   { set best [list die [expr {$x0 - $dx0}]] }
    right  { set best [list die [expr {$dx1 - $x1}]] }
    bottom { set best [list die [expr {$y0 - $dy0}]] }
    top    { set best [list die [expr {$dy1 - $y1}]] }
  }
  foreach other $partitions {
    lassign $other other_name other_master ox0 oy0 ox1 oy1
    if {$other_name eq $name} {
      continue
    }
    switch $side {
      left   { set ok [expr {[overlap $y0 $y1 $oy0 $oy1] > 0 && $ox1 <= $x0}]; set gap [expr {$x0 - $ox1}] }
      right  { set ok [expr {[overlap $y0 $y1 $oy0 $oy1] > 0 && $ox0 >= $x1}]; set gap [expr {$ox0 - $x1}] }
      bottom { set ok [expr {[overlap $x0 $x1 $ox0 $ox1] > 0 && $oy1 <= $y0}]; set gap [expr {$y0 - $oy1}] }
      top    { set ok [expr {[overlap $x0 $x1 $ox0 $ox1] > 0 && $oy0 >= $y1}]; set gap [expr {$oy0 - $y1}] }
    }
    if {$ok && $gap < [lindex $best 1]} {
      set best [list $other $gap]
    }
  }
  return $best
}

set channels {}
set seen {}
foreach partition $partitions {
  lassign $partition name master
  foreach side {left right bottom top} {
    lassign [facing $partition $side] other gap
    if {$gap < 0.001} {
      continue
    }
    if {$other eq "die"} {
      set other_name "die $side edge"
      set other_master die
    } else {
      set other_name [lindex $other 0]
      set other_master [lindex $other 1]
    }
    set key [lsort [list $name $other_name]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1

    set region ""
    foreach entry $regions {
      lassign $entry region_master region_side region_faces region_name
      if {$region_master eq $master && $region_side eq $side && $region_faces eq $other_master} {
        set region $region_name
      }
    }
    if {$region ne ""} {
      puts [format "region   %-8s %-6s to %-16s %8.3f um, %s" $name $side $other_name $gap $region]
    } else {
      puts [format "channel  %-8s %-6s to %-16s %8.3f um" $name $side $other_name $gap]
      lappend channels [list $name $side $other_name $gap]
    }
  }
}

# VERDICT
if {[llength $channels] == 0} {
  puts "FAIL channels: no channel found between the partitions or at the die edge"
  exit 2
}
set wide {}
foreach channel $channels {
  if {[lindex $channel 3] > $limit + 0.0005} {
    lappend wide $channel
  }
}
set widest [lindex [lsort -real -decreasing -index 3 $channels] 0]
lassign $widest name side other gap
foreach channel $wide {
  lassign $channel wide_name wide_side wide_other wide_gap
  puts [format "FAIL channel %s %s to %s %.3f um, above %.0f um" $wide_name $wide_side $wide_other $wide_gap $limit]
}
if {[llength $wide] > 0} {
  puts [format "FAIL channels: %d of %d channels above %.0f um, widest %.3f um (%s %s to %s)" \
    [llength $wide] [llength $channels] $limit $gap $name $side $other]
  exit 1
}
puts [format "PASS channels: %d channels, widest %.3f um (%s %s to %s), limit %.0f um" \
  [llength $channels] $gap $name $side $other $limit]
