source flow/lib/common.tcl
source flow/agu_top/groups.tcl
load_stage 3_2_repair
set_dont_use $dont_use_cells

# RETURN PORT BUFFERS
# Global placement can leave a return port's buffers in a south corner: in
# top_route_d a tenth of them stood 150 to 220 um east or west of their
# pins, and the port wire ran there and back to its entry register. Every
# buffer between a south-edge input pin and its first fork moves straight
# above the pin, onto the band's bottom row, and the legalisation below
# spreads them along it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_bottom [expr {[[[$block findInst u_merge] getBBox] yMax] + round($macro_halo * $dbu)}]
set south_edge [[$block getDieArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[$bterm getIoType] ne "INPUT" || [llength $pins] == 0 || [[[lindex $pins 0] getBBox] yMin] != $south_edge} {
    continue
  }
  set x [[[lindex $pins 0] getBBox] xMin]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      break
    }
    $inst setLocation $x $band_bottom
    incr moved
    set net [[$inst findITerm Y] getNet]
  }
}
utl::report "Return port buffers: $moved moved above their pins."

# Those buffers climb about 50 um from over the merge strip to the band,
# further than the default 100 rows.
detailed_placement -max_displacement {500 250}
optimize_mirroring
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
join_groups

# LEGALISATION
# The cells that the last legalisation moves furthest are listed, because a
# long move there undoes the repair above.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement -max_displacement {500 250}
check_placement -verbose
set moves {}
dict for {name location} $before {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set group [$inst getGroup]
  lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] $name \
    [expr {$group eq "NULL" ? "free" : [$group getName]}]]
}
set handle [open $out_dir/3_place_moves.rpt w]
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 19] {
  lassign $move distance name group
  puts $handle [format "%8.2f um  %-5s %s" $distance $group $name]
}
close $handle

report_checks -corner ss -path_delay max -from [get_ports scan_en] -format end -group_path_count 5 \
  > $out_dir/3_place_scan_en.rpt

report_stage 3_place
save_stage 3_place

