# PARTITION OBSTRUCTIONS FROM THE VIEWS
# The partition masters in the top's database come from the abstracts that
# it was placed with. A routed partition's own LEF can obstruct more: the
# lane's final view covers M1 to M6 up to 119.657 um, where its placed
# abstract stopped at 119.448 um. Every obstruction of a view's LEF that its
# master lacks becomes a routing obstruction of the top, before pin access,
# so that neither router puts a top wire over the partition's own shapes.
# M6 is closed apart, around the supply bars (partition_m7.tcl).
proc view_obstructions {master_name} {
  global abstract_dir
  set handle [open $abstract_dir/$master_name/$master_name.lef]
  set text [read $handle]
  close $handle
  set rects {}
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    return $rects
  }
  set layer ""
  foreach line [split $body \n] {
    if {[regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

proc covered_by_master {master layer x0 y0 x1 y1} {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
      continue
    }
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

proc add_view_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set added 0
  set rects {}
  foreach inst [partition_insts] {
    set master [$inst getMaster]
    if {![dict exists $rects [$master getName]]} {
      dict set rects [$master getName] [view_obstructions [$master getName]]
    }
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 92 "Partition [$inst getName] is turned to [$inst getOrient]."
    }
    lassign [$inst getLocation] inst_x inst_y
    foreach rect [dict get $rects [$master getName]] {
      lassign $rect layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || $layer_name eq "M6"} {
        continue
      }
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      if {[covered_by_master $master $layer_name $x0 $y0 $x1 $y1]} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {$inst_x + $x0}] [expr {$inst_y + $y0}] \
        [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]
      incr added
    }
  }
  utl::report "View obstructions: $added routing obstructions added."
  add_partition_m6_obstructions
}

rename pin_access generic_pin_access
proc pin_access {args} {
  add_view_obstructions
  generic_pin_access {*}$args
}
