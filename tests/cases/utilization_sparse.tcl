# A placed lane with every fifth logic cell taken out and its rows filled.
# scripts/utilization.tcl must find it below 46% and must not count the fill.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "utilization_sparse: removed $removed cells"

filler_placement {DECAPx10_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
write_db $::env(OUT_DIR)/utilization_sparse.odb
