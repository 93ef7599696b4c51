# Buffers that the flow adds join no group, and the detailed placer would
# then move them out of the fence. A buffer whose cells all belong to one
# group joins it, repeated so that chains of buffers inside the fence
# follow. A buffer that leads out of the fence stays free, so that it can
# stand along its wire.
proc added_by_flow {inst} {
  regexp {^(input|output|wire|load_slew|rebuffer|split|max_length|max_cap|hold|clone|buffer)[0-9]+$} \
    [lindex [split [$inst getName] /] end]
}

proc join_groups {} {
  set block [ord::get_db_block]
  set total 0
  while 1 {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![added_by_flow $inst]} {
        continue
      }
      set groups {}
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
            continue
          }
          set group [$neighbour getGroup]
          if {$group eq "NULL"} {
            incr free
          } else {
            dict set groups [$group getName] $group
          }
        }
      }
      if {$free == 0 && [dict size $groups] == 1} {
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
      }
    }
    incr total $joined
    if {$joined == 0} {
      break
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
