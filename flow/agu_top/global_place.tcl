source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_top_stage 2_floorplan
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
# pins and partitions, so routability alone drives it, and repair follows.
global_placement -routability_driven -density $place_density

report_stage 3_1_global
save_stage 3_1_global
