source flow/lib/kit.tcl

# The instances of one module of a hierarchical netlist, with their cells and,
# for every port bit, the leaf pins outside the instance that drive it or that
# it drives. The ECO copies these cells into the flat database, where the
# instance's ports no longer exist.
set netlist $::env(ECO_NETLIST)
set design $::env(ECO_DESIGN)
set module_pattern $::env(ECO_MODULE)
set report $::env(ECO_REPORT)

foreach file [concat [kit_liberty SS] $macro_liberty] {
  read_liberty $file
}
read_verilog $netlist
link_design $design

# The net a hierarchical pin reaches inside its instance, and the net that a
# port net of an instance reaches outside it.
proc inner_net {pin} {
  set inst [get_cells -of_objects $pin]
  return [get_nets -quiet "[get_full_name $inst]/[get_property $pin name]"]
}

proc outer_net {net} {
  set name [get_full_name $net]
  set cut [string last / $name]
  if {$cut < 0} {
    return {}
  }
  set pin [get_pins -quiet $name]
  if {$pin eq {} || ![get_property $pin is_hierarchical]} {
    return {}
  }
  return [get_nets -quiet -of_objects $pin]
}

# Leaf pins of one direction, and top ports, on the nets joined to $net
# through the hierarchy, leaving out the instance $skip.
proc leaf_pins {net direction skip} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq {} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    lappend pending [outer_net $net]
    set name [get_full_name $net]
    if {[string first / $name] < 0} {
      foreach port [get_ports -quiet $name] {
        lappend found port:[get_full_name $port]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [get_cells -of_objects $pin]
      if {[get_full_name $inst] eq $skip} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        lappend pending [inner_net $pin]
      } elseif {[get_property $pin direction] eq $direction} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return $found
}

set handle [open $report w]
foreach inst [get_cells -hierarchical -quiet *] {
  if {![get_property $inst is_hierarchical] || ![string match $module_pattern [get_property $inst ref_name]]} {
    continue
  }
  set inst_name [get_full_name $inst]
  puts $handle [list instance $inst_name]

  # Cells, each pin on a port bit or on a net of the instance
  foreach cell [get_cells -quiet $inst_name/*] {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq {}} {
        continue
      }
      set local [string range [get_full_name $net] [string length $inst_name/] end]
      set port [get_pins -quiet $inst_name/$local]
      lappend pins [get_property $pin lib_pin_name] [expr {$port ne {} ? "port:$local" : "net:$local"}]
    }
    puts $handle [list cell [get_full_name $cell] [get_property $cell ref_name] $pins]
  }

  # Port bits and the leaf pins beyond them
  foreach pin [get_pins -of_objects $inst] {
    set outer [get_nets -quiet -of_objects $pin]
    if {$outer eq {}} {
      continue
    }
    set direction [get_property $pin direction]
    set wanted [expr {$direction eq "input" ? "output" : "input"}]
    puts $handle [list $direction $inst_name [get_property $pin name] [leaf_pins $outer $wanted $inst_name]]
  }
}
close $handle
