source flow/lib/common.tcl

# Every level ends its routing with its repair stages. ROUTE_STAGE names the
# last one that ran.
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_2_route"}]
load_stage $route_stage
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# FILL
# A gap is filled in the threshold flavour of its neighbours, so every
# flavour's fillers are offered.
set fill_cells {}
foreach vt $vt_flavours {
  set suffix [dict get $vt_suffix $vt]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# PORT NET NAMES
# A net that has a port's name but not its pin, such as the one left in front
# of a port buffer, would be written as that port and short the buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
    utl::report "Net [$bterm getName] renamed, because port [$bterm getName] is on [[$bterm getNet] getName]."
  }
}

# INSTANCE NET NAMES
# The clock repairs name a delay buffer and its output net alike, and a
# Verilog netlist cannot hold a wire and a cell of one name.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    utl::report "Net $name renamed, because an instance has its name."
  }
}

save_stage 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# EXTRACTED TIMING
# Both corners share the kit's one set of extraction rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef -corner ss $out_dir/6_final.spef
read_spef -corner ff $out_dir/6_final.spef

# Port budgets then count from the register nearest the extracted tree's
# mean arrival, as in sign-off. Loads read after the parasitics are timed
# wrongly, so the parasitics are read once more.
read_constraints
read_spef -corner ss $out_dir/6_final.spef
read_spef -corner ff $out_dir/6_final.spef
report_stage 6_final 1 extracted
