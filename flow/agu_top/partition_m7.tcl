# M7 OVER THE PARTITIONS
# The global router closes the layer above a macro's highest obstruction
# as well. The partitions' abstracts block M6 whole, so it read M7 over them
# as full and sent the return nets onto M3 and M5, which have no room there.
# During each global route the partitions are taken as core cells: their
# obstructions still close M1 to M6, and M7 stays open. The detailed router
# sees them as blocks again.
rename global_route generic_global_route
proc global_route {args} {
  set masters {}
  foreach inst [partition_insts] {
    set master [$inst getMaster]
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  foreach master $masters {
    $master setType CORE
  }
  catch {generic_global_route {*}$args} result options
  foreach master $masters {
    $master setType BLOCK
  }
  return -options $options $result
}
