# Every flop becomes its scan twin under the same name, with the shift enable
# on SE. SI stays open until the chains are stitched after global placement.
# The twins have two more pins, so odb's swapMaster refuses them and each flop
# is built again.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 30 "$design has no scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 31 "No scan twin for $master_name."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$inst findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$inst findITerm SE] $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  # The reset synchronizers' asynchronous-reset flops stay off the chains.
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master_name] && ![string match DFFASR* $master_name]} {
    incr remaining
  }
}
if {$remaining > 0} {
  utl::error FLW 32 "$remaining flops have no scan twin."
}
utl::report "Scan swap: $swapped flops."
