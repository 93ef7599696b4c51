# A bus spread evenly over a span of the north or south edge, bit after bit,
# on alternate vertical layers. Each pin sits on its layer's nearest track,
# and place_pins leaves it there.
proc spread_bus_pins {edge start end pattern layers} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -command compare_bits [port_names $pattern]]
  set count [llength $names]
  set y [expr {$edge eq "top" ? [[$block getDieArea] yMax] / double($dbu) : 0.0}]
  for {set bit 0} {$bit < $count} {incr bit} {
    set name [lindex $names $bit]
    set layer [lindex $layers [expr {$bit % [llength $layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin tracks step
    set target [expr {$start + ($end - $start) * $bit / double(max($count - 1, 1))}]
    set track [expr {round(($target * $dbu - $origin) / double($step))}]
    set x [expr {($origin + $track * $step) / double($dbu)}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length [expr {max(2 * $width, [$tech_layer getArea] / $width)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] \
      -force_to_die_boundary
  }
  utl::report "$count pins of $pattern spread from $start to $end um on the $edge edge."
}

proc compare_bits {a b} {
  regexp {\[(\d+)\]} $a -> first
  regexp {\[(\d+)\]} $b -> second
  expr {$first - $second}
}
