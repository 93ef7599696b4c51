source flow/lib/kit.tcl
set level $::env(SCAN_LEVEL)
set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
set chain_list $::env(SCAN_LIST)
source flow/$level/setup.tcl
set_thread_count $::env(SCAN_THREADS)

read_db $database
set block [ord::get_db_block]

# Each failure is printed and counted, and any one fails the run.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# NETLIST
# Port buffering can leave a port's old net inside the block under the
# port's own name (scan_out[5] driving a buffer whose output is the port).
# write_verilog then writes that net as the port bit, which shorts the
# buffer's input to its output. Such nets are renamed in this session only.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "NOTE net [$net getName] is not the port's own net and carries its name; renamed for the netlist"
    $net rename "[$net getName]_inner"
  }
}
write_verilog $out_dir/netlist.v

proc is_buffer {master_name} {
  regexp {^(BUF|HB|INV|CKINV)} $master_name
}

proc is_inverter {master_name} {
  regexp {^(INV|CKINV)} $master_name
}

proc is_scan_flop {master_name} {
  string match SDF* $master_name
}

# Partitions seen as abstracts at the top. The memories have models of their own.
proc is_partition {inst} {
  global macro_masters
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master getName] ni $macro_masters}
}

# CLOCK SOURCES
# The port, or failing that the pin, that a clock pin is driven from,
# through clock buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "unknown"
}

# SCAN PATH SINKS
# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversions on the way. Functional loads are left out.
proc scan_sinks {start} {
  set sinks {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master_name] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[is_partition $inst] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend sinks [list partition $iterm $inversions]
      } elseif {[is_buffer $master_name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $master_name]}]]
        }
      }
    }
  }
  return $sinks
}

proc describe {sink} {
  lassign $sink kind object
  switch $kind {
    flop { return [$object getName] }
    port { return [$object getName] }
    partition { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
  }
}

# SCAN PORTS
set scan_in_ports {}
set scan_out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_in_ports $bit
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_out_ports $bit
  }
}
set chain_count [llength $scan_in_ports]

# The top adds the fabric chain to the partitions' eight.
set expected_chains [expr {$level eq "agu_top" ? $scan_chains + 1 : $scan_chains}]
if {$chain_count != $expected_chains || [llength $scan_out_ports] != $expected_chains} {
  fail "structure: $chain_count scan_in and [llength $scan_out_ports] scan_out ports, $expected_chains chains expected"
}

# FLOPS
set scan_flops {}
set other_flops {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_scan_flop $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $master_name]} {
    # The asynchronous-reset flops of the reset synchronizers stay off the chains.
    incr synchronizer_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend other_flops $inst
  }
}
if {[llength $other_flops] > 0} {
  fail "structure: [llength $other_flops] flops or latches without scan, for example [[lindex $other_flops 0] getName]"
}

# SCAN ENABLE
# Every scan flop and clock gate must take scan_en itself, through buffers
# only, so that shift holds whatever the functional logic does.
set enable_nets [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  fail "structure: no scan_en port"
} else {
  set queue [list [$scan_enable getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $enable_nets [$net getId]]} {
      continue
    }
    dict set enable_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [is_buffer $master_name] && ![is_inverter $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set off_enable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_scan_flop $master_name] && ![string match ICG* $master_name]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getId]]} {
    lappend off_enable [$inst getName]
  }
}
if {[llength $off_enable] > 0} {
  fail "structure: [llength $off_enable] scan flops or clock gates not on scan_en, for example [lindex $off_enable 0]"
}

# CHAINS
# Each chain is followed from scan_in through SI and QN to scan_out. At the
# top a partition is crossed from its scan_in[i] to its scan_out[i].
set on_chain [dict create]
set partition_pins [dict create]
set chain_report [open $out_dir/chains.txt w]
set order_report [open $out_dir/chain_order.txt w]
set lengths {}
set parities {}
set traced [dict create]
foreach chain [lsort -integer $scan_in_ports] {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set partitions {}
  set inversions 0
  set roots [dict create]
  set broken ""
  set last "scan_in\[$chain\]"
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "is open after $last"
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set broken "ends after $last"
      break
    }
    if {[llength $sinks] > 1} {
      set broken "forks after $last into [join [lmap sink $sinks {describe $sink}] {, }]"
      break
    }
    lassign [lindex $sinks 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set broken "leaves on [$object getName]"
      }
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      regexp {\[([0-9]+)\]} $pin -> bit
      if {$bit != $chain} {
        set broken "enters [$inst getName] on $pin"
        break
      }
      dict incr partition_pins "[$inst getName]/$pin"
      lappend partitions [$inst getName]
      dict set roots [clock_source [[$inst findITerm clk] getNet]] 1
      puts $order_report "$chain partition [$inst getName] scan_in\[$bit\]"
      set last "[$inst getName]/scan_out\[$bit\]"
      set net [[$inst findITerm scan_out\[$bit\]] getNet]
      continue
    }
    if {[dict exists $on_chain [$object getName]]} {
      set broken "reaches [$object getName] a second time"
      break
    }
    dict incr on_chain [$object getName]
    lappend flops $object
    incr inversions
    dict set roots [clock_source [[$object findITerm CLK] getNet]] 1
    puts $order_report "$chain flop [$object getName]"
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }

  set length [llength $flops]
  set first_name [expr {$length > 0 ? [[lindex $flops 0] getName] : "none"}]
  set last_name [expr {$length > 0 ? [[lindex $flops end] getName] : "none"}]
  if {$broken ne ""} {
    fail "chain $chain $broken"
  }
  if {$length == 0} {
    fail "chain $chain has no scan flop"
  }
  if {[dict size $roots] != 1} {
    fail "chain $chain mixes clocks [join [dict keys $roots] {, }]"
  }
  set root [join [dict keys $roots] ,]

  # Chains 0 to 7 run on clk, and the top's chain 8 on hclk.
  set expected_root [expr {$chain == $scan_chains ? "hclk" : "clk"}]
  if {[dict size $roots] == 1 && $root ne $expected_root} {
    fail "chain $chain runs on $root, $expected_root expected"
  }
  foreach pattern $scan_sync_stages {
    if {[string match $pattern $last_name]} {
      fail "chain $chain ends on the synchronizer stage $last_name"
    }
  }
  set partition_names [expr {[llength $partitions] > 0 ? [join $partitions ,] : "none"}]
  puts $chain_report "chain $chain length $length inversions $inversions clock $root first $first_name last $last_name partitions $partition_names"
  dict set traced $chain [list $length $first_name $last_name]
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
}
close $order_report
close $chain_report

# COVERAGE
set missed {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
if {[llength $missed] > 0} {
  fail "structure: [llength $missed] scan flops on no chain, for example [lindex $missed 0]"
}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin] && ![dict exists $partition_pins "[$inst getName]/$pin"]} {
      fail "structure: [$inst getName]/$pin is on no chain"
    }
  }
}

# STITCH RECORD
# The flow's record from global placement must give every chain its length.
# The ends may differ, because the chains are ordered again by clock leaf
# after the tree, and that step keeps each chain's flops but writes no record.
if {$chain_list eq "none"} {
  puts "NOTE chains not compared with a stitch record"
} elseif {![file exists $chain_list]} {
  fail "structure: no stitch record $chain_list"
} else {
  set handle [open $chain_list]
  set recorded [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) (?:length|top flops) ([0-9]+) first (\S+) last (\S+)$} $line -> chain length first last]} {
      dict set recorded $chain [list $length $first $last]
    }
  }
  close $handle
  dict for {chain now} $traced {
    if {![dict exists $recorded $chain]} {
      fail "chain $chain is missing from $chain_list"
      continue
    }
    lassign [dict get $recorded $chain] length first last
    lassign $now traced_length traced_first traced_last
    if {$traced_length != $length} {
      fail "chain $chain has $traced_length flops in the database and $length in $chain_list"
    } elseif {$traced_first ne $first || $traced_last ne $last} {
      puts "NOTE chain $chain runs from $traced_first to $traced_last, and from $first to $last in $chain_list"
    }
  }
  if {[dict size $recorded] != $chain_count} {
    fail "structure: $chain_list lists [dict size $recorded] chains, the database has $chain_count"
  }
}

# PARTITION STUBS
# A partition's abstract has no flops, so the simulation passes each scan
# bit straight through it and the chain counts the top's own flops only.
set stubs [open $out_dir/partitions.v w]
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_partition $inst] || [$master getName] in $stubbed} {
    continue
  }
  lappend stubbed [$master getName]
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$bit + 1}]
    }
  }
  set ports {}
  foreach name [lsort [dict keys $widths]] {
    set width [dict get $widths $name]
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports "  [dict get $directions $name] wire $range$name"
  }
  puts $stubs "module [$master getName] (\n[join $ports ,\n]\n);\n"
  puts $stubs "  assign scan_out = scan_in;\n\nendmodule\n"
}
close $stubs

# TESTBENCH SETUP
# The testbench holds scan_en at 1 as the shift mode's case analysis does,
# runs every clock port at 100 MHz and leaves all other inputs unknown.
set clock_ports {}
foreach inst $scan_flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[$block findBTerm $source] ne "NULL" && $source ni $clock_ports} {
    lappend clock_ports $source
  }
}
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set connections {}
foreach name [lsort [dict keys $widths]] {
  if {$name eq "scan_en"} {
    lappend connections "    .scan_en(1'b1)"
  } elseif {$name in {scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$name in $clock_ports} {
    lappend connections "    .$name\(clock\)"
  } elseif {[dict get $directions $name] eq "INPUT"} {
    lappend connections "    .$name\({[dict get $widths $name]{1'bx}}\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
set setup [open $out_dir/scan_shift_setup.svh w]
puts $setup "  [$block getName] dut (\n[join $connections ,\n]\n  );\n"
puts $setup "  initial begin"
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  puts $setup "    length\[$chain\] = [lindex $lengths $chain];"
  puts $setup "    parity\[$chain\] = [lindex $parities $chain];"
}
puts $setup "  end"
close $setup

set summary [open $out_dir/structure.txt w]
puts $summary "chains $chain_count"
puts $summary "scan_flops [llength $scan_flops]"
puts $summary "synchronizer_flops $synchronizer_flops"
puts $summary "partitions [llength $stubbed]"
puts $summary "clocks [join $clock_ports ,]"
puts $summary "longest [tcl::mathfunc::max 0 {*}$lengths]"
puts $summary "failures $failures"
close $summary
puts "scan_shift.tcl: $chain_count chains, [llength $scan_flops] scan flops, $failures structure failures"
