source flow/eco/start.tcl

# COALESCER REGISTERS
set valid_flops [dict create]
set victim_flops [dict create]
set tag_bits [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^u_coalesce/line_valid\[([0-9]+)\]\$} $name -> line]} {
    dict set valid_flops $line $inst
  } elseif {[regexp {^u_coalesce/victim\[([0-9]+)\]\$} $name -> bit]} {
    dict set victim_flops $bit $inst
  } elseif {[regexp {^u_coalesce/line_tag\[([0-9]+)\]\[[0-9]+\]\$} $name -> line]} {
    dict incr tag_bits $line
  }
}
set lines [dict size $valid_flops]
set victim_bits [dict size $victim_flops]
if {$lines == 0 || $victim_bits != 2 || (1 << $victim_bits) < $lines || [dict size $tag_bits] != $lines} {
  utl::error FLW 610 "The coalescer shows $lines open lines, $victim_bits victim bits and [dict size $tag_bits] tags."
}
utl::report "Coalescer: $lines open lines, $victim_bits victim bits, [dict get $tag_bits 0] tag bits a line."

# NEW REGISTERS
# The idle counts are the coalescer's registers in the synthesized ECO
# netlist that the database lacks. They keep the netlist's names, so that
# equivalence pairs them.
set idle_registers [dict create]
foreach name [netlist_registers $eco_netlist "lane_coalesce\$agu_lane.u_coalesce"] {
  if {[$block findInst [database_name u_coalesce/$name]] ne "NULL"} {
    continue
  }
  if {![regexp {^line_idle\[([0-9]+)\]\[([0-9]+)\]\$} $name -> line bit] || $line >= $lines} {
    utl::error FLW 611 "Register u_coalesce/$name of the ECO netlist is not an idle count bit."
  }
  dict set idle_registers $line $bit $name
}
set idle_bits 5
foreach line [dict keys $valid_flops] {
  if {![dict exists $idle_registers $line] || [dict size [dict get $idle_registers $line]] != $idle_bits} {
    utl::error FLW 612 "The ECO netlist has no $idle_bits-bit idle count for line $line."
  }
}

# LOAD AND ALLOCATE
# The coalescer's ports load_go (queue_push) and alloc keep their names on
# the lane's nets.
foreach {variable name} {load_go queue_push alloc alloc} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
      || ![string match u_coalesce/* [[[$net getFirstOutput] getInst] getName]]} {
    utl::error FLW 613 "Net $name is not driven from the coalescer."
  }
  set $variable $net
}

# LINE MATCH
# Synthesis keeps no name for match[line]. It is found as the net of the
# coalescer with the smallest fan-in that reaches every tag bit of the line
# and its line_valid, and no register of another table position, and its
# polarity follows from line_valid held at 0 by case analysis. Buffers and
# inverters outside the coalescer are followed too, because the base's routed
# repairs put some of theirs (wire15457) at the lane's top on tag outputs.
proc register_support {net} {
  global support
  set name [$net getName]
  if {[info exists support($name)]} {
    return $support($name)
  }
  set driver [$net getFirstOutput]
  set result {}
  if {$driver eq "NULL"} {
    set result [list net:$name]
  } else {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set result [list [regsub {\$.*} [plain_name [$inst getName]] ""]]
    } elseif {![string match u_coalesce/* [$inst getName]]
              && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set result [list net:$name]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend result {*}[register_support [$iterm getNet]]
        }
      }
      set result [lsort -unique $result]
    }
  }
  set support($name) $result
  return $result
}

set match_nets [dict create]
foreach line [dict keys $valid_flops] {
  set best {}
  foreach inst [$block getInsts] {
    if {![string match u_coalesce/* [$inst getName]] || [is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set leaves [register_support [$iterm getNet]]
      if {[llength [lsearch -all $leaves "u_coalesce/line_tag\\\[$line\\\]*"]] != [dict get $tag_bits $line]
          || [lsearch -exact $leaves "u_coalesce/line_valid\[$line\]"] < 0} {
        continue
      }
      set others [lsearch -all -inline -regexp $leaves {^u_coalesce/}]
      set others [lsearch -all -inline -not -regexp $others \
        "^u_coalesce/(line_tag\\\[$line\\\]|line_valid\\\[$line\\\]$|upper_line|part$)"]
      if {[llength $others] > 0} {
        continue
      }
      if {$best eq {} || [llength $leaves] < [lindex $best 0]} {
        set best [list [llength $leaves] $iterm]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 614 "No net of the coalescer matches line $line."
  }
  set iterm [lindex $best 1]
  set valid_pin [get_pins [[dict get $valid_flops $line] getName]/QN]
  set_case_analysis 1 $valid_pin
  set value [sta::pin_sim_logic_value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  unset_case_analysis $valid_pin
  if {$value ni {0 1}} {
    utl::error FLW 615 "[[$iterm getInst] getName] is not held by line_valid\[$line\] at 0."
  }
  dict set match_nets $line [list [$iterm getNet] $value]
  utl::report "Line $line: match on [[$iterm getNet] getName] from [[$iterm getInst] getName],\
    [expr {$value ? "inverted" : "true"}], [lindex $best 0] leaves."
}

# IDLE COUNT
# Each line's count loads 1 on allocation of its position or a hit and adds 1
# otherwise. The flops give only QN, so the count logic works on the
# inverted bits (count_n). The line closes when bit 4 is set without a
# restart, which masks the next state of line_valid:
#   line_valid.D = D & (~line_valid | ~count[4] | restart)
set logic R
set eco_flop_groups [dict create]
set flop_master [dict get $scan_twin DFFHQNx1]_ASAP7_75t_$primary_suffix

set victim_true {}
for {set bit 0} {$bit < $victim_bits} {incr bit} {
  set flop [dict get $victim_flops $bit]
  set net [eco_net u_coalesce/eco_victim$bit]
  eco_cell INVx1_ASAP7_75t_$logic u_coalesce/eco_victim${bit}_inv \
    [list A [[$flop findITerm QN] getNet] Y $net] [$flop getLocation]
  lappend victim_true $net
}

dict for {line valid_flop} $valid_flops {
  set prefix u_coalesce/eco_idle$line
  set anchor [$valid_flop getLocation]

  # Restart on allocation of this position or a load hit on its line
  set terms {}
  for {set bit 0} {$bit < $victim_bits} {incr bit} {
    lappend terms [expr {($line >> $bit) & 1 ? [lindex $victim_true $bit] \
      : [[[dict get $victim_flops $bit] findITerm QN] getNet]}]
  }
  set here [eco_net ${prefix}_here]
  eco_cell AND2x2_ASAP7_75t_$logic ${prefix}_here_and [list A [lindex $terms 0] B [lindex $terms 1] Y $here] $anchor
  lassign [dict get $match_nets $line] match inverted
  if {$inverted} {
    set true_match [eco_net ${prefix}_match]
    eco_cell INVx1_ASAP7_75t_$logic ${prefix}_match_inv [list A $match Y $true_match] $anchor
    set match $true_match
  }
  set restart [eco_net ${prefix}_restart]
  eco_cell AO22x1_ASAP7_75t_$logic ${prefix}_restart_ao [list A1 $alloc A2 $here B1 $load_go B2 $match Y $restart] $anchor

  # Count registers and their next state
  set count_n {}
  set next {}
  for {set bit 0} {$bit < $idle_bits} {incr bit} {
    lappend count_n [eco_net ${prefix}_count${bit}_n]
    lappend next [eco_net ${prefix}_next$bit]
  }
  lassign $count_n q0 q1 q2 q3 q4
  lassign $next d0 d1
  set carry1 [eco_net ${prefix}_carry1]
  set carry2 [eco_net ${prefix}_carry2]
  set low_zero [eco_net ${prefix}_low_zero]
  set carry3 [eco_net ${prefix}_carry3]
  eco_cell NOR2x1_ASAP7_75t_$logic ${prefix}_carry1_nor [list A $q0 B $q1 Y $carry1] $anchor
  eco_cell NOR3x1_ASAP7_75t_$logic ${prefix}_carry2_nor [list A $q0 B $q1 C $q2 Y $carry2] $anchor
  eco_cell NOR2x1_ASAP7_75t_$logic ${prefix}_low_zero_nor [list A $q2 B $q3 Y $low_zero] $anchor
  eco_cell AND2x2_ASAP7_75t_$logic ${prefix}_carry3_and [list A $carry1 B $low_zero Y $carry3] $anchor

  eco_cell OR2x2_ASAP7_75t_$logic ${prefix}_next0_or [list A $restart B $q0 Y $d0] $anchor
  set sum [eco_net ${prefix}_sum1_n]
  eco_cell XNOR2x1_ASAP7_75t_$logic ${prefix}_sum1_xnor [list A $q1 B $q0 Y $sum] $anchor
  eco_cell NOR2x1_ASAP7_75t_$logic ${prefix}_next1_nor [list A $restart B $sum Y $d1] $anchor
  foreach bit {2 3 4} carry [list $carry1 $carry2 $carry3] {
    set sum [eco_net ${prefix}_sum${bit}_n]
    eco_cell XOR2x1_ASAP7_75t_$logic ${prefix}_sum${bit}_xor [list A [lindex $count_n $bit] B $carry Y $sum] $anchor
    eco_cell NOR2x1_ASAP7_75t_$logic ${prefix}_next${bit}_nor [list A $restart B $sum Y [lindex $next $bit]] $anchor
  }

  # The scan pins and the clock are joined once the flops are placed, all
  # five on one leaf, since the count's own paths are short.
  for {set bit 0} {$bit < $idle_bits} {incr bit} {
    set name [database_name u_coalesce/[dict get $idle_registers $line $bit]]
    dict lappend eco_flop_groups $line \
      [eco_cell $flop_master $name [list D [lindex $next $bit] QN [lindex $count_n $bit]] $anchor]
  }

  # Idle close
  set data [[$valid_flop findITerm D] getNet]
  set kept [eco_net ${prefix}_valid_next]
  [$valid_flop findITerm D] disconnect
  eco_cell OA31x2_ASAP7_75t_$logic ${prefix}_close_oa \
    [list A1 [[$valid_flop findITerm QN] getNet] A2 $q4 A3 $restart B1 $data Y $kept] $anchor
  odb::dbITerm_connect [$valid_flop findITerm D] $kept
}

source flow/eco/finish.tcl
