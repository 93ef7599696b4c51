source flow/lib/common.tcl
source flow/$level/eco.tcl
source flow/eco/cells.tcl

# SOURCE DATABASE
# The ECO reads the base revision's final database and writes its own into
# the ECO build folder. The base folder is never written.
set source_db $::env(ECO_LAYOUT_SOURCE)
set eco_netlist $::env(ECO_NETLIST)
set detail_route [expr {[info exists ::env(ECO_DETAIL_ROUTE)] ? $::env(ECO_DETAIL_ROUTE) : 1}]
read_timing_views
read_db $source_db
set_layer_models
set_dont_use $dont_use_cells
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FILL
# The final stage filled every free site, and detailed placement must not
# run on a database with fillers. They are removed here and the ECO
# revision's final stage fills again, so they are neither counted nor
# compared below.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
utl::report "$fillers fillers removed."

# A database whose nets carry no detailed wires yet (a global route or a
# clock tree, for trials of the script) is only routed globally.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && $detail_route} {
  utl::warn FLW 600 "$source_db has no detailed wires, so the detailed route is skipped."
  set detail_route 0
}
utl::report "ECO of $level on $source_db, detailed route [expr {$detail_route ? "on" : "off"}]."

# STARTING POINT
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# GLOBAL ROUTE STATE
# The incremental route below updates a global route made in this session,
# which leaves the detailed wires of the database alone.
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set base_slack [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
utl::report [format "Before the ECO on global routes: setup WNS %.1f ps, TNS %.3f ns, hold WNS %.1f ps." \
  [expr {[lindex $base_slack 0] * 1e12}] [expr {[lindex $base_slack 1] * 1e9}] [expr {[lindex $base_slack 2] * 1e12}]]
global_route -start_incremental
