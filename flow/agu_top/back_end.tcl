# LEGALISATION
# Most of the top's pins have no row beside them (return pins below the
# merge strip, AHB-Lite pins on the queue memory), so the port buffers that
# the generic stages move onto their pins stand off the rows, and the first
# legalisation took 497 s over them. Before each legalisation, cells off the
# rows or outside their fence go to the nearest row that they may use, and
# cells added inside a fence join it.
set top_displacement {500 250}

# Rows as a dict from their bottom edge to their x spans, all in dbu.
proc row_spans {{limits {}}} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    if {[llength $limits] == 0} {
      dict lappend spans $y [list $x0 $x1]
      continue
    }
    foreach limit $limits {
      lassign $limit l0 m0 l1 m1
      if {$y >= $m0 && [$box yMax] <= $m1 && min($x1, $l1) > max($x0, $l0)} {
        dict lappend spans $y [list [expr {max($x0, $l0)}] [expr {min($x1, $l1)}]]
      }
    }
  }
  return $spans
}

proc region_boxes {group} {
  set boxes {}
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc on_rows {x y width spans} {
  if {![dict exists $spans $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    lassign $span x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      return 1
    }
  }
  return 0
}

proc nearest_on_rows {x y width spans} {
  set best {}
  set best_distance -1
  dict for {row_y row_spans} $spans {
    set dy [expr {abs($row_y - $y)}]
    if {$best_distance >= 0 && $dy >= $best_distance} {
      continue
    }
    foreach span $row_spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set new_x [expr {max($x0, min($x1 - $width, $x))}]
      set distance [expr {abs($new_x - $x) + $dy}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $new_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc center_inside {inst boxes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# CHANNEL KEEP-OUTS
# Cells in the channels beside the lanes reach each other only across a
# lane, where the router has no horizontal track: in top_route_a one reset
# wire between two channel buffers overflowed 207 tiles over lane 1. The
# channels lose their rows from the lanes' bottom edge up. Rows are cut
# rather than blocked, because the legaliser puts fence cells into a
# placement blockage. The strip along the queue memory's pin edge is cut in
# the floorplan (flow/agu_top/floorplan.tcl).
#
# A channel with a port pin on the north edge keeps its top rows, to
# pin_pad_depth um below the core's edge, so that the port's buffer stands
# at its pin. Without them the clk port buffer was put on the band's top row
# 155 um below its pin, and the outside driver carried that wire, 30.8 fF at
# a 248 ps slew (top_route_w).
set pin_pad_depth 2.16

proc channel_top {x0 x1} {
  global pin_pad_depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die_top [[$block getDieArea] yMax]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $die_top && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        return [expr {[$core yMax] - [ord::microns_to_dbu $pin_pad_depth]}]
      }
    }
  }
  return [$core yMax]
}

proc place_keepouts {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lanes {}
  foreach inst [partition_insts] {
    if {[[$inst getMaster] getName] eq "agu_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
  set cut 0
  set left [$core xMin]
  foreach lane $lanes {
    incr cut [cut_rows_in_box $left [$lane yMin] [$lane xMin] [channel_top $left [$lane xMin]]]
    set left [$lane xMax]
  }
  incr cut [cut_rows_in_box $left [[lindex $lanes end] yMin] [$core xMax] [channel_top $left [$core xMax]]]

  if {$cut > 0} {
    utl::report "Keep-outs: $cut rows cut."
  }
}

proc prepare_legalisation {} {
  set block [ord::get_db_block]
  place_keepouts
  join_groups

  # Cells added inside a fence by this stage (clock buffers, gate copies,
  # their enable trees) would otherwise be thrown out of it.
  set joined 0
  set fences {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      dict set fences $group [region_boxes $group]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict for {group boxes} $fences {
      if {[center_inside $inst $boxes]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }

  set all_rows [row_spans]
  set fence_rows {}
  dict for {group boxes} $fences {
    dict set fence_rows $group [row_spans $boxes]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set group [$inst getGroup]
    set spans [expr {[dict exists $fence_rows $group] ? [dict get $fence_rows $group] : $all_rows}]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {[on_rows $x $y $width $spans]} {
      continue
    }
    set location [nearest_on_rows $x $y $width $spans]
    if {$location eq ""} {
      utl::error FLW 90 "No row can take [$inst getName]."
    }
    $inst setLocation {*}$location
    incr moved
  }
  utl::report "Legalisation: $joined added cells joined a fence, $moved cells put on a row."
}

rename detailed_placement generic_detailed_placement
proc detailed_placement {args} {
  global top_displacement
  prepare_legalisation
  generic_detailed_placement -max_displacement $top_displacement
}

# TIMING REPAIR
# On global-route parasitics the repairs legalise the cells that they add on
# their own, without the preparation above. In top_route_c hold repair
# stopped there with DPL-0036 on 21 buffers that design repair had just added
# beside the queue and on the descriptor link. Every repair therefore starts
# from prepared rows and fences, and when its own legalisation fails, the
# cells are prepared and the repair is run again, at most twice.
#
# Hold repair stops with an error once it has added its share of buffers
# (RSZ-0060), and the stage would end without a database. At the top the
# error is reported and the stage goes on, so that the hold left over is
# seen in the stage's report.
#
# A hold buffer may not cost setup at the top. Allowed to, the clock stage
# put one on sp1_rsp_valid ahead of the input buffer that also feeds the
# entry gates' enables (127 ps), and three between sp1_rsp_tag[7] and a
# request register (324 ps). Hold repair drops -allow_setup_violations and
# keeps hold_setup_margin_ps (clock.tcl) of setup slack at the loads it
# delays.

rename repair_timing generic_repair_timing
proc repair_timing {args} {
  global hold_setup_margin_ps
  if {"-hold" in $args} {
    set args [lsearch -all -inline -not -exact $args -allow_setup_violations]
    if {"-setup_margin" ni $args} {
      lappend args -setup_margin $hold_setup_margin_ps
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    prepare_legalisation
    if {![catch {generic_repair_timing {*}$args} message options]} {
      return
    }
    if {[string match *RSZ-0060* $message]} {
      utl::warn FLW 91 "Hold repair stopped at its buffer limit."
      return
    }
    if {![string match *DPL-0036* $message] || $attempt == 3} {
      return -options $options $message
    }
    utl::warn FLW 93 "The repair's own legalisation failed (attempt $attempt), so its cells are prepared again."
  }
}
