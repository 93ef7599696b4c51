# M7 OVER THE PARTITIONS
# The global router closes the layer above a block's highest obstruction as
# well, so with the abstracts' M6 obstruction it read M7 over the partitions
# as full and sent the return nets onto M3 and M5. Taking the partitions as
# core cells during the route opened M7, but then the router left their pins
# inside the tiles that their obstruction covers, where only M7 runs north:
# at the lanes' north edge up to 13 tensor-engine pins a tile met 9 M7
# tracks, and those tiles never cleared. The top therefore reads each
# partition's abstract without its M6 obstruction, so the partitions stay
# blocks, and closes M6 over them with routing obstructions of its own that
# leave the partition's M6 supply pins free.

# A copy of a partition's abstract in the folder given, without the M6
# rectangles of its OBS section.
proc partition_lef {file folder} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set copy $folder/[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  return $copy
}

# M6 obstructions over every partition: each M6 rectangle of its view's
# OBS, less the M6 supply bars of its master, which must stay reachable for
# the top's V6 arrays. The bars run east and west across the partition.
proc add_partition_m6_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m6 [$tech findLayer M6]
  set added 0
  foreach inst [partition_insts] {
    set master [$inst getMaster]
    set bars {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
            lappend bars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set bars [lsort -integer -index 1 $bars]
    lassign [$inst getLocation] inst_x inst_y
    foreach rect [view_obstructions [$master getName]] {
      lassign $rect layer_name x0 y0 x1 y1
      if {$layer_name ne "M6"} {
        continue
      }
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set bottom $y0
      foreach bar $bars {
        lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
        if {$bar_y1 <= $y0 || $bar_y0 >= $y1} {
          continue
        }
        # A view can obstruct a little wider than its master's bars reach.
        foreach side [list [list $x0 [expr {min($x1, $bar_x0)}]] [list [expr {max($x0, $bar_x1)}] $x1]] {
          lassign $side side_x0 side_x1
          if {$side_x1 > $side_x0} {
            odb::dbObstruction_create $block $m6 [expr {$inst_x + $side_x0}] [expr {$inst_y + max($y0, $bar_y0)}] \
              [expr {$inst_x + $side_x1}] [expr {$inst_y + min($y1, $bar_y1)}]
            incr added
          }
        }
        if {$bar_y0 > $bottom} {
          odb::dbObstruction_create $block $m6 [expr {$inst_x + $x0}] [expr {$inst_y + $bottom}] \
            [expr {$inst_x + $x1}] [expr {$inst_y + $bar_y0}]
          incr added
        }
        set bottom [expr {max($bottom, $bar_y1)}]
      }
      if {$bottom < $y1} {
        odb::dbObstruction_create $block $m6 [expr {$inst_x + $x0}] [expr {$inst_y + $bottom}] \
          [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]
        incr added
      }
    }
  }
  utl::report "Partition M6: $added routing obstructions added."
}
