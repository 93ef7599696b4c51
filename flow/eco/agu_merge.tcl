source flow/eco/start.tcl

# BANK SELECTS IN THE ECO NETLIST
# Each instance of merge_bank_select is copied cell by cell from the
# synthesized ECO netlist. Its ports are gone from the flat database, so a
# query of the hierarchical netlist (flow/eco/module_ports.tcl) gives the leaf
# pins that drive its address and that its group drives.
set report $out_dir/bank_select.txt
set ::env(ECO_DESIGN) $design
set ::env(ECO_MODULE) merge_bank_select*
set ::env(ECO_REPORT) $report
exec sta -no_init -exit flow/eco/module_ports.tcl >& $out_dir/module_ports.log
set select_cells [dict create]
set select_ports [dict create]
set handle [open $report]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master pins
      dict lappend select_cells [string range $name 0 [expr {[string last / $name] - 1}]] [list $name $master $pins]
    }
    input - output {
      lassign $line kind select port pins
      dict set select_ports $select $kind $port $pins
    }
  }
}
close $handle
if {[dict size $select_cells] == 0} {
  utl::error FLW 630 "The ECO netlist has no cells in merge_bank_select."
}

proc database_pin {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst [$block findInst [database_name [string range $name 0 [expr {$cut - 1}]]]]
  if {$inst eq "NULL"} {
    utl::error FLW 631 "The database has no instance for pin $name."
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# BUFFER TREES
# Repair buffered the address bits, and the base's group loads hang on that
# tree. The root is the first driver up the tree that is not a buffer.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc tree_path {net} {
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [list $net $path]
    }
    set path [linsert $path 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The net of the address bit's tree whose driver stands nearest to (x, y).
proc nearest_copy {root x y} {
  set best [list {} $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[lindex $best 0] eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [lindex $best 1]
}

# CHECK FENCE
# Cells of the same-line check stay in its fence, as the floorplan placed them.
set fence_group [$block findGroup check]
proc join_fence {inst} {
  global fence_group fence_members fence_outside
  if {$fence_group eq "NULL"} {
    return
  }
  foreach pattern $fence_outside {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      return
    }
  }
  foreach pattern $fence_members {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      $fence_group addInst $inst
      return
    }
  }
}

# NEW GROUP LOGIC
# The base's group is line_addr[1:0] ($eco_base_group). Each base group load
# must reach the root of its address bit through buffers; a load whose pins
# repair swapped is found on the other input pin. The buffers between the
# root and each load are copied behind the new group, so the loads keep the
# drive that repair gave them.
set copied_buffers 0
set group_roots {}
dict for {select ports} $select_ports {
  set roots [dict create]
  dict for {port pins} [dict get $ports input] {
    if {[llength $pins] != 1} {
      utl::error FLW 632 "$select/$port has [llength $pins] drivers."
    }
    dict set roots $port [lindex [tree_path [[database_pin [lindex $pins 0]] getNet]] 0]
  }

  # The cells stand by the drivers of the address bits that they read, so
  # that the address nets, which also feed the tag compares, gain only short
  # stubs, and each takes the copy of its bit nearest to that place.
  set used [dict create]
  foreach cell [dict get $select_cells $select] {
    foreach {pin reference} [lindex $cell 2] {
      set port [string range $reference 5 end]
      if {[string match port:* $reference] && [dict exists $roots $port]} {
        dict set used $port [dict get $roots $port]
      }
    }
  }
  set x 0
  set y 0
  foreach root [dict values $used] {
    lassign [[[$root getFirstOutput] getInst] getLocation] driver_x driver_y
    incr x $driver_x
    incr y $driver_y
  }
  set x [expr {$x / [dict size $used]}]
  set y [expr {$y / [dict size $used]}]
  set nets [dict create]
  dict for {port root} $used {
    dict set nets port:$port [nearest_copy $root $x $y]
  }
  dict for {port pins} [dict get $ports output] {
    dict set nets port:$port [eco_net [database_name $select/$port]]
  }
  foreach cell [dict get $select_cells $select] {
    lassign $cell name master pins
    set connections {}
    foreach {pin reference} $pins {
      if {![dict exists $nets $reference]} {
        dict set nets $reference [eco_net [database_name $select/[string range $reference 4 end]]]
      }
      lappend connections $pin [dict get $nets $reference]
    }
    join_fence [eco_cell $master [database_name $name] $connections [list $x $y]]
  }

  # Loads, each behind a copy of its buffers
  dict for {port pins} [dict get $ports output] {
    set root [dict get $roots [dict get $eco_base_group $port]]
    lappend group_roots $root
    set copies [dict create [$root getName] [dict get $nets port:$port]]
    foreach pin $pins {
      set iterm [database_pin $pin]
      lassign [tree_path [$iterm getNet]] top path
      if {$top ne $root} {
        set swapped {}
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"
              && [lindex [tree_path [$other getNet]] 0] eq $root} {
            lappend swapped $other
          }
        }
        if {[llength $swapped] != 1} {
          utl::error FLW 633 "$pin does not reach [$root getName], the base's $port of $select."
        }
        set iterm [lindex $swapped 0]
        lassign [tree_path [$iterm getNet]] top path
        utl::report "$pin is found on [[$iterm getMTerm] getName]."
      }
      set net [dict get $copies [$root getName]]
      foreach buffer $path {
        set output [[[$buffer findITerm Y] getNet] getName]
        if {![dict exists $copies $output]} {
          set copy_net [eco_net ${output}_group]
          eco_cell [[$buffer getMaster] getName] [$buffer getName]_group [list A $net Y $copy_net] [$buffer getLocation]
          dict set copies $output $copy_net
          incr copied_buffers
        }
        set net [dict get $copies $output]
      }
      $iterm disconnect
      odb::dbITerm_connect $iterm $net
    }
  }
  utl::report "$select: [llength [dict get $select_cells $select]] cells, [llength [concat {*}[dict values [dict get $ports output]]]] group loads."
}
utl::report "$copied_buffers buffers copied behind the new groups."

# A clone that repair made of a group load would still read the address bit.
foreach inst [$block getInsts] {
  if {![string match clone* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [lsearch -exact $group_roots [lindex [tree_path [$iterm getNet]] 0]] >= 0} {
      utl::warn FLW 634 "Clone [$inst getName] reads an address bit of a bank select; it must not be a group load."
    }
  }
}

source flow/eco/finish.tcl
