# A placed lane in which the 500th flop of chain 3 takes its scan input from
# its own D net, as an ECO that reconnects the wrong pin would leave it.
# scripts/scan_shift.sh must find chain 3 broken after the 499th flop.
set out_dir $::env(OUT_DIR)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set chain 3
set position 500

# Walk chain 3 from its scan_in through buffers and SI-QN links.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set net [[$block findBTerm scan_in\[$chain\]] getNet]
for {set index 1} {$index <= $position} {incr index} {
  set flop [next_flop $net]
  if {$flop eq "NULL"} {
    utl::error TST 1 "Chain $chain has fewer than $position flops."
  }
  if {$index == $position - 1} {
    set previous [$flop getName]
  }
  set net [[$flop findITerm QN] getNet]
}

set scan_input [$flop findITerm SI]
$scan_input disconnect
odb::dbITerm_connect $scan_input [[$flop findITerm D] getNet]
puts "scan_si_moved: SI of [$flop getName] now on its D net, chain $chain broken after $previous"
write_db $out_dir/si_moved.odb
