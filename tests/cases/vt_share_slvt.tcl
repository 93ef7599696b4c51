# A placed lane with every RVT cell that has an SLVT twin swapped to it.
# scripts/vt_share.tcl must reject it.
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "vt_share_slvt: swapped $swapped cells to SLVT"
write_db $::env(OUT_DIR)/vt_share_slvt.odb
