source flow/lib/kit.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set sdc_file $::env(SDC_FILE)
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)

# TIMING VIEWS
# Setup is judged at SS and hold at FF, each with its own Liberty.
proc read_timing_views {} {
  global macro_liberty
  # The kit's own suppression, and the XOR arcs that only the FF views have.
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners ss ff
  foreach file [concat [kit_liberty SS] $macro_liberty] {
    read_liberty -corner ss $file
  }
  foreach file [concat [kit_liberty FF] $macro_liberty] {
    read_liberty -corner ff $file
  }
  if {[llength [info procs read_level_views]] > 0} {
    read_level_views
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

proc set_layer_models {} {
  global platform_dir top_routing_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
  set block [ord::get_db_block]
  $block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
  $block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
}

# A constraint that names nothing is an error in every stage, because the
# timer would silently leave its paths at the defaults.
proc read_constraints {} {
  global sdc_file
  set ::agu_sdc_mode layout
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
  if {$unmatched > 0} {
    utl::error FLW 1 "$unmatched constraints in $sdc_file match nothing."
  }
}

# Every register and output must be timed. Pins named in the argument (scan
# inputs before the chains are stitched) are let through.
proc check_constraints {{excused {}}} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set problems {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set known 0
    foreach pattern $excused {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend problems $name
    }
  }
  if {[llength $problems] > 0} {
    utl::report [join [lrange [split $text \n] 0 40] \n]
    utl::error FLW 2 "check_setup finds [llength $problems] untimed pins, for example [lindex $problems 0]."
  }
}

proc load_stage {name} {
  global out_dir
  read_timing_views
  read_db $out_dir/$name.odb
  set_layer_models
  read_constraints
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb.tmp
  file rename -force $out_dir/$name.odb.tmp $out_dir/$name.odb
}

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# A pattern may end in a bit range, as in sp*_req_data[0:255].
proc port_names {pattern} {
  set low -1
  set high -1
  regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> pattern low high
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$low >= 0} {
      if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] || ![string match $pattern $base]
          || $bit < $low || $bit > $high} {
        continue
      }
    } elseif {![string match $pattern $name]} {
      continue
    }
    lappend names $name
  }
  return [lsort -dictionary $names]
}

# REPORTS
proc report_stage {name {timing 1} {parasitics placement}} {
  global out_dir
  set handle [open $out_dir/$name.summary w]
  puts $handle [format "cell_area_um2 %.1f" [cell_area]]
  puts $handle [format "utilization_pct %.2f" [utilization]]
  puts $handle "cells [llength [get_cells -hierarchical *]]"
  if {!$timing} {
    close $handle
    return
  }

  set report $out_dir/$name.rpt
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $report
  report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  puts $handle [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_wns) * 1e12}]]
  puts $handle [format "setup_tns_ns %.3f" [expr {$setup_tns * 1e9}]]
  puts $handle [format "hold_wns_ps %.1f" [expr {min(0.0, $hold_wns) * 1e12}]]
  close $handle
  utl::report [format "%s: setup WNS %.1f ps, TNS %.3f ns, hold WNS %.1f ps" $name \
    [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e12}]]
}

# Standard cells and taps over the core less the macros.
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {100.0 * [cell_area] * $dbu * $dbu / $free}]
}

# PINS
# Pin constraints live only in the session, so every stage that moves pins
# applies the level's plan again.
proc place_level_pins {} {
  global pin_plan
  set placed {}
  foreach entry $pin_plan {
    lassign $entry edge span patterns
    set names {}
    foreach pattern $patterns {
      foreach name [port_names $pattern] {
        if {![dict exists $placed $name]} {
          dict set placed $name 1
          lappend names $name
        }
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    set region [expr {$span eq "" ? "$edge:*" : "$edge:[join $span -]"}]
    set_io_pin_constraint -pin_names $names -region $region
  }
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks \
    -corner_avoidance 2
}

# SCAN
# The net that a flop's clock comes from, through clock gates and buffers.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
      set input [[$driver getInst] findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# MACRO PLACEMENT
# Every macro must be fixed inside the core, in a legal orientation and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::error FLW 50 "Macro $name is not fixed."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 51 "Macro $name lies outside the core."
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      utl::error FLW 52 "Macro $name is turned to [$inst getOrient]; its pins must stay on M4 edges."
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 53 "Macros $name and [$other getName] overlap."
      }
    }
    lappend macros $inst
  }
  utl::report "Macro check: [llength $macros] macros legal."
}

# SUPPLIES
# Every supply pin must be on a net, and each net's shapes must reach its pins.
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 20 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
