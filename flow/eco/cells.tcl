proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Names in the database escape the brackets of the synthesized netlist.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The flops of one module of a netlist written by Yosys, by instance name.
proc netlist_registers {file module} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "module \\$module " $text]
  if {$start < 0} {
    utl::error FLW 601 "$file has no module $module."
  }
  set end [string first "\nendmodule" $text $start]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s+(?:DFF|SDF)\S+\s+\\?(\S+)\s+\($} \
      [string range $text $start $end]] {
    lappend names $name
  }
  return $names
}

# NEW CELLS AND NETS
# Every cell the ECO adds is made here, so that the count against the limit
# and the list of wires to route again follow from the database alone.
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 602 "Net $name exists already."
  }
  return [odb::dbNet_create $block $name]
}

proc eco_cell {master name pins location} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 603 "No cell $master."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 604 "Instance $name exists already."
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 605 "$master has no pin $pin."
    }
    odb::dbITerm_connect $iterm $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# A clock net is gated when a clock gate stands between it and its root.
proc clock_gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
