# Buffers that the flow adds join no group. The detailed placer keeps every
# cell outside a group out of that group's region, so a free buffer that
# repair drops in the west fence is thrown out across the fence to its edge.
# In top_place_b that moved buffers by up to 65 um. A buffer whose centre
# lies in a region's box therefore joins that region's group, unless it
# stands over a partition, where it belongs to the wire that climbs into the
# band. The box is taken from the die's west edge, so that the west pins'
# buffers and the buffers that repair drops over the queue memory join the
# fence beside them. The lanes' return fences in the band are not stretched,
# and take only buffers inside their own box. Buffers outside the fences stay
# free along their wires, whatever they connect.
proc added_by_flow {inst} {
  regexp {^(input|output|wire|load_slew|rebuffer|split|max_length|max_cap|hold|clone|buffer|fanout)[0-9]+$} \
    [lindex [split [$inst getName] /] end]
}

proc inside {box x y {west_edge ""}} {
  set left [expr {$west_edge eq "" ? [$box xMin] : $west_edge}]
  expr {$x >= $left && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc join_groups {} {
  set block [ord::get_db_block]
  set west_edge [[$block getDieArea] xMin]
  set outlines {}
  foreach partition [partition_insts] {
    lappend outlines [$partition getBBox]
  }
  # Regions from west to east, so that a buffer joins the first fence whose
  # box, stretched to the die's west edge, holds it.
  set regions [lsort -command {apply {{a b} {
    expr {[[lindex [$a getBoundaries] 0] xMin] - [[lindex [$b getBoundaries] 0] xMin]}
  }}} [$block getRegions]]
  set total 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![added_by_flow $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_partition 0
    foreach outline $outlines {
      if {[inside $outline $x $y]} {
        set over_partition 1
        break
      }
    }
    if {$over_partition} {
      continue
    }
    foreach region $regions {
      set group [$block findGroup [$region getName]]
      set stretch [expr {[string match return_* [$region getName]] ? "" : $west_edge}]
      foreach boundary [$region getBoundaries] {
        if {$group ne "NULL" && [inside $boundary $x $y $stretch]} {
          $group addInst $inst
          incr total
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  utl::report "Groups: $total added cells joined a fence."
}

# Cells of a partition's reset copy, from the cell that drives its rst_n
# pin back to the flop. Only single-input cells are followed.
proc reset_copy_cells {partition} {
  set cells {}
  set net [[$partition findITerm rst_n] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      break
    }
    lappend cells $driver
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return $cells
}

proc partition_insts {} {
  global partitions
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend found $inst
    }
  }
  return $found
}

# ROW CUTS
# The floorplan and the back-end stages cut boxes out of the rows, rather
# than block them, because the legaliser puts fence cells into a placement
# blockage.
# Cuts a box out of the rows, with the taps that stand in it. A tap at the
# row's cut edge moves to the new edge.
proc cut_rows_in_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] > $x0 && [$inst_box xMin] < $x1 && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
        dict lappend fixed [$inst_box yMin] $inst
      }
    }
  }
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [expr {[$row getSpacing] > 0 ? [$row getSpacing] : [$site getWidth]}]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set pieces {}
    if {$x0 > $row_x0} {
      lappend pieces [list $row_x0 [expr {$row_x0 + ($x0 - $row_x0) / $step * $step}]]
    }
    if {$x1 < $row_x1} {
      lappend pieces [list [expr {$row_x0 + ($x1 - $row_x0 + $step - 1) / $step * $step}] $row_x1]
    }
    set row_insts [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
    foreach inst $row_insts {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] == $row_x0 && [llength $pieces] > 0 && [lindex $pieces end 0] > $row_x0} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex $pieces end 0] [lindex [$inst getLocation] 1]
        $inst setPlacementStatus $status
      } else {
        odb::dbInst_destroy $inst
      }
    }
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1
      set sites [expr {($piece_x1 - $piece_x0) / $step}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $piece_x0 $origin_y $orient $direction $sites $step
        incr index
      }
    }
    incr cut
  }
  return $cut
}
