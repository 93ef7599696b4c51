# Once the tree is built, each chain keeps its flops and its ports, and the
# flops of one clock leaf follow each other. Neighbours on different leaves
# see the skew and the variation of the tree's lower levels, which took a
# hold buffer on most shift paths.
set block [ord::get_db_block]

proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^BUF} $master]} {
      lappend found [list buffer $inst]
    }
  }
  return $found
}

# TRACE
# A chain runs from scan_in to scan_out through SI pins, and repair may have
# put buffers on its links.
set chains {}
set link_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set order {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach successor [scan_successors $net] {
      lassign $successor kind inst
      if {$kind eq "flop"} {
        lappend order $inst
        lappend pending [[$inst findITerm QN] getNet]
      } else {
        lappend link_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  lappend chains $order
}

# STRIPES AGAIN
# A level that sets scan_restripe cuts its chains again into stripes of the
# placed flops' x, with equal counts, each chain keeping its ports. The
# stripes of the first placement pass no longer hold once timing-driven
# placement has moved the flops, and a chain that zigzags along the strip
# takes horizontal tracks that the routing needs.
if {[info exists scan_restripe] && $scan_restripe} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [concat {*}$chains]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [lrange $by_x [expr {$chain * $total / $scan_chains}] \
      [expr {($chain + 1) * $total / $scan_chains - 1}]]
  }
}

# ORDER BY LEAF
set reordered {}
foreach order $chains {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  # A synchronizer's first stage must not drive scan_out.
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    if {[llength [lmap pattern $scan_sync_stages {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
      break
    }
  }
  lappend reordered [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# RECONNECTION
# Every link is made again, and port buffers stand at both ends of a chain.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_suffix]
set report [open $out_dir/scan_chains.txt w]
set chain 0
set total 0
foreach order $reordered {
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  $scan_out disconnect

  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$output_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  foreach {buffer port} [list $input_buffer $scan_in $output_buffer $scan_out] {
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation \
      [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}] \
      [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
    $buffer setPlacementStatus PLACED
  }
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr total [llength $order]
  incr chain
}
close $report

# Buffers left without loads go, and so do nets left without pins.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $link_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set link_buffers $kept
}
set empty {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty $net
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
global_connect
utl::report "Scan reorder: [llength $reordered] chains over $total flops, $removed link buffers removed."
