# NETS NAMED AS INSTANCES
# The clock repairs name a delay buffer and its output net alike. A SPEF
# reader takes such a net's nodes for the instance's pins, and a Verilog
# netlist cannot hold a wire and a cell of one name, so the net is renamed.
proc rename_instance_nets {block} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      utl::report "Net $name renamed, because an instance has its name."
    }
  }
}
