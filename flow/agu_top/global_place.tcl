source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells

# NETLIST CLEAN UP
# Synthesis buffers go before timing-driven placement.
remove_buffers

# SCAN CHAINS
# A first placement gives the flop locations that the chains follow.
global_placement -density $place_density
source flow/agu_top/stitch.tcl

# PORT BUFFERS
# Ports that run straight into a partition get no buffer here: the
# partition buffers them behind its own pin, and a top buffer would have no
# row between the two.
set feedthroughs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set top_pins 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr top_pins
    }
  }
  if {$top_pins == 0} {
    lappend feedthroughs [$net getName]
  }
}
set_dont_touch [get_nets $feedthroughs]
buffer_ports
unset_dont_touch [get_nets $feedthroughs]
utl::report "Port buffers: [llength $feedthroughs] ports run straight into a partition."
join_groups

# PLACEMENT
# Timing-driven placement stops in its rebuffering of scan_en (RSZ-2008,
# 7,800 loads across the die). The top's critical paths run between fixed
# pins and partitions, so density alone drives it, and repair follows.
# On the die of 264.06 um the placer diverged at the default density
# penalty growth (GPL-0307, the band at 0.17 overflow and the west fence at
# 0.44), so the penalty grows more slowly. On the die of 284.58 um the
# routability mode inflated the return fences past their room (GPL-0053,
# return_u_lane1 at 1.04) over 14 rounds, and once the fences had finished
# the top-level cells diverged onto the partitions. The band routes with
# room to spare, so the mode is left off.
global_placement -density $place_density -max_phi_coef $place_phi_coef

# RESET COPIES
# The partition models ask for rst_n 567 ps (lane) and 835 ps (merge) before
# the clock edge, which leaves no time for a wire across the band. Each
# copy is moved out of its partition's halo beside the rst_n pin, the
# inverter nearest the pin, and detailed placement legalises them. The
# merge copy still missed by 13.9 ps as an SDFHx1 in LVT, and repair never
# resizes a scan flop, so every copy is the strongest SLVT scan flop.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copy_master [[ord::get_db] findMaster $reset_copy_flop]
set offset [expr {round(($macro_halo + 0.54) * $dbu)}]
foreach partition [partition_insts] {
  set outline [$partition getBBox]
  set pin [[$partition findITerm rst_n] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step 0
  foreach inst [reset_copy_cells $partition] {
    if {[[$inst getMaster] isSequential]} {
      $inst swapMaster $copy_master
    }
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set location [list [expr {$x - $step}] [expr {[$outline yMin] - $offset - [[$inst getMaster] getHeight]}]]
    } else {
      set location [list [expr {$x - $step}] [expr {[$outline yMax] + $offset}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr step [[$inst getMaster] getWidth]
    utl::report "Reset copy: [$inst getName] at [lmap value $location {format %.2f [expr {double($value) / $dbu}]}] um"
  }
}

report_stage 3_1_global
save_stage 3_1_global
