source flow/lib/common.tcl
source flow/agu_top/groups.tcl
source flow/agu_top/partition_m7.tcl

# NETLIST
# The partitions' abstracts are read without their M6 obstruction, which the
# top puts back as routing obstructions before its routes.
set macro_lefs [lmap file $macro_lefs {
  expr {[string match $abstract_dir/* $file] ? [partition_lef $file $out_dir] : $file}
}]
read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# OUTLINE
# The lane row sets the width and the stack of strip, band and lanes the height.
set lane_master [$db findMaster agu_lane]
set merge_master [$db findMaster agu_merge]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set merge_width [expr {[$merge_master getWidth] / double($dbu)}]
set merge_height [expr {[$merge_master getHeight] / double($dbu)}]

set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] $placement_grid]
set lane_x0 [snap_up $end_channel $placement_grid]
set die_width [snap_up [expr {2 * $lane_x0 + 3 * $lane_pitch + $lane_width}] $placement_grid]
set merge_x [snap [expr {($die_width - $merge_width) / 2}] $placement_grid]
set merge_y $south_margin
set merge_top [expr {$merge_y + $merge_height}]
set lane_y [snap_up [expr {$merge_top + $band_height}] 0.27]
set die_height [snap_up [expr {$lane_y + $lane_height + $north_margin}] 0.27]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_models
read_constraints

set block [ord::get_db_block]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]

# PARTITIONS
proc place_partition {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "Partition $name is missing from the netlist."
  }
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

for {set lane 0} {$lane < 4} {incr lane} {
  place_partition u_lane$lane [expr {$lane_x0 + $lane * $lane_pitch}] $lane_y
}
place_partition u_merge $merge_x $merge_y
set merge_right [expr {$merge_x + $merge_width}]

# DESCRIPTOR QUEUE MEMORY
# The memory's pins are on its west edge, so it is mirrored to face the
# queue logic east of it. It stands in the south-west corner when the merge
# strip leaves room there, and otherwise against the west edge of the band,
# with the west fence east of it. The global placer does not see a fixed
# memory inside a region and spread 3,231 fence cells over it, so the fence
# must not cover the memory. The west pins' wires cross the memory on M5
# and M6 (runs/top_floorplan_b.rst).
set memories [find_macros fakeram7_64x256]
if {[llength $memories] != 1} {
  utl::error FLW 71 "Expected one fakeram7_64x256 in $design, found [llength $memories]."
}
set memory [lindex $memories 0]
set memory_width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
if {$merge_x - $core_left - $macro_halo >= $memory_width} {
  set memory_x $core_left
  set memory_y $core_bottom
  set corner_rows 1
  set west_fence [list $core_left $core_bottom $merge_x $merge_top]
  set west_pin_span [list [expr {$memory_y + $memory_height + 2}] [expr {$lane_y - 1}]]
} elseif {$lane_y - $merge_top >= $memory_height + 2 * $macro_halo} {
  set memory_x [snap_up [expr {$core_left + $macro_halo}] $placement_grid]
  set memory_y [snap_up [expr {$merge_top + $macro_halo}] 0.27]
  set corner_rows 0
  set fence_left [expr {$memory_x + $memory_width + $macro_halo + $queue_pin_strip}]
  if {$queue_pin_strip > 0} {
    set pin_strip [list [expr {$memory_x + $memory_width + $macro_halo}] [expr {$memory_y - $macro_halo}] \
      $fence_left [expr {$memory_y + $memory_height + $macro_halo}]]
  }
  set queue_right [snap_up [expr {$fence_left + $queue_width}] $placement_grid]
  set queue_fence [list $fence_left $merge_top $queue_right $lane_y]
  set crossing_top [snap_up [expr {$merge_top + $crossing_height}] 0.27]
  set crossing_fence [list $queue_right $merge_top [expr {$core_left + $west_width}] $crossing_top]
  set west_fence [list $queue_right $crossing_top [expr {$core_left + $west_width}] $lane_y]
  set west_pin_span [list [expr {$merge_top + 1}] [expr {$lane_y - 1}]]
} else {
  utl::error FLW 79 "The queue memory fits neither the south-west corner nor the band."
}
$memory setOrient MY
$memory setLocation [to_dbu $memory_x] [to_dbu $memory_y]
$memory setPlacementStatus FIRM

# SCAN FLOPS
# A swapped flop leaves its group, so the swap comes before the regions.
source flow/scan/swap.tcl

# WEST FENCES
# Fences keep the AHB-Lite slave, the crossing, the queue and the reset
# synchronizers with the queue memory. The crossbar gets no fence: the global
# placer bounds a region of several boxes by their outline, so a fence of
# band and east corner would take in the west corner too. Its pins alone
# hold it to the band.
proc make_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::report "Region $name: $members cells."
}

# With the memory in the band, the queue logic gets a fence of its own
# against the memory's pin edge, and the AHB-Lite slave stands east of it. A
# 2.16 um strip between the memory's halo and the queue fence has no rows, so
# that the memory's 520 wires reach their first vias clear of cell pins
# (top_route_j).
#
# The crossing gets a strip along the south of the slave's fence, and the
# queue fence, without it, is 19.0 um wide. The slave's 896 staging flops
# feed the crossing's command word through per-word lane selects. With the
# crossing in the queue fence, 941 of the slave's wires crossed x = 70 um
# beside lane 0's 512 return wires, and five rounds of global route left 288
# congested tiles at that seam (top_route_m). With the crossing below the
# slave, 456 cross x = 70 um, and the same probe finds no congested tile at
# the west end (top_route_n).
if {[info exists queue_fence]} {
  make_region queue [list $queue_fence] {u_descq}
  make_region crossing [list $crossing_fence] {u_cdc}
  make_region west [list $west_fence] {u_ahb u_reset}
} else {
  make_region west [list $west_fence] {u_ahb u_cdc u_descq u_reset}
}

# The partitions' reset copies stay out of the fence, so that each can stand
# beside its partition's rst_n pin.
set freed 0
foreach partition [partition_insts] {
  foreach inst [reset_copy_cells $partition] {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
      incr freed
    }
  }
}
utl::report "West fences: $freed reset copy cells left free."

# RETURN FENCES
# The placer stood each return register at its bit's column along the
# strip, beside the four ports' entries, and left the wire to the lane on
# the port side: lane 0's returns ran up to 350 um from register to pin and
# missed by 250 ps at global route (top_route_c). A register that drives one
# lane input and nothing else, through single-input cells, is fenced with
# those cells under the lane's pins, so that the long wire feeds the
# register, which has the whole period. Each fence is centred on its pins,
# east of the west fences and of its western neighbour, and stops one row
# short of the reset copies below the lane. Cells of the west fences stay
# there.
proc lane_input_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    lappend cells $inst
    if {[$master isSequential]} {
      return $cells
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set return_density 0.4
set return_height 12.96
set fence_top [expr {$lane_y - $macro_halo - 0.54 - 0.27}]
set fence_west [expr {[info exists queue_fence] ? [lindex $west_fence 2] : $core_left}]
foreach lane [find_macros agu_lane] {
  set resets [reset_copy_cells $lane]
  set members {}
  set pin_x 0.0
  set pins 0
  set area 0.0
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set chain [lane_input_chain $iterm]
    if {[llength $chain] == 0 || [lindex $chain end] in $resets || [[lindex $chain end] getGroup] ne "NULL"} {
      continue
    }
    foreach cell $chain {
      lappend members $cell
      set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu) / $dbu}]
    }
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr pins
  }
  if {[llength $members] == 0} {
    continue
  }
  set width [expr {$area / $return_density / $return_height}]
  set centre [expr {$pin_x / $pins}]
  set fence_x0 [snap_up [expr {max($fence_west, $centre - $width / 2)}] $placement_grid]
  set fence_x1 [snap_up [expr {$fence_x0 + $width}] $placement_grid]
  set box [list $fence_x0 [expr {$fence_top - $return_height}] $fence_x1 $fence_top]
  set region [odb::dbRegion_create $block return_[$lane getName]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  set group [odb::dbGroup_create $region [$region getName]]
  foreach cell $members {
    $group addInst $cell
  }
  utl::report [format "Region %s: %d cells (%.1f um2) in %.3f to %.3f x %.3f to %.3f um." [$region getName] \
    [llength $members] $area {*}[lmap index {0 2 1 3} {lindex $box $index}]]
  set fence_west $fence_x1
}

# TAPS
# A south-west corner under the queue memory reaches the rest of the top
# only across the memory, and its top row's rails find no strap beside the
# memory (PDN-0179), so it gets no rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
if {[info exists pin_strip]} {
  set cut [cut_rows_in_box {*}[lmap value $pin_strip {to_dbu $value}]]
  utl::report [format "Rows: %d rows cut in the queue memory's pin strip, %.3f to %.3f x %.3f to %.3f um." \
    $cut {*}[lmap index {0 2 1 3} {lindex $pin_strip $index}]]
}
if {!$corner_rows} {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [to_dbu $merge_x] && [$box yMax] <= [to_dbu $merge_top]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::report "Rows: $removed rows of the south-west corner removed."
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# Rails and the M5 and M6 straps serve the top's own rows as in the
# partitions. M7 crosses everything and lands on the partitions' M6 supply
# pins. M8 and M9 carry only power, and the supply pins are on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's default V6 and V8 arrays break the cut spacing rules, so the
# cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps drop onto their M6 supply pins.
define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Queue memory: M5 straps pick up its M4 supply bars.
define_pdn_grid -name memory -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::error FLW 78 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}

# PINS
# Pins are drawn directly on tracks, once the straps are in. A pin that
# feeds a partition lies straight across from the partition's own pin, on
# the same layer.
proc make_pin {name layer x y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 72 "Port $name is missing."
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set depth [to_dbu 0.2]
  set die [$block getDieArea]
  set x [to_dbu $x]
  set y [to_dbu $y]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    if {$y >= [$die yMax]} {
      set shape [list [expr {$x - $half}] [expr {[$die yMax] - $depth}] [expr {$x + $half}] [$die yMax]]
    } else {
      set shape [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $depth}]]
    }
  } else {
    set shape [list [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $depth}] [expr {$y + $half}]]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tech_layer {*}$shape
  $pin setPlacementStatus FIRM
}

proc place_opposite {pattern y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed 0
  foreach name [port_names $pattern] {
    set net [[$block findBTerm $name] getNet]
    set partition_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
      }
    }
    if {[llength $partition_pins] != 1} {
      utl::error FLW 73 "Port $name reaches [llength $partition_pins] partition pins, not one."
    }
    set iterm [lindex $partition_pins 0]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    make_pin $name [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y
    incr placed
  }
  return $placed
}

# Tracks of a layer within a span, every step-th one, outside the given
# keep-out intervals.
proc free_tracks {layer from to step keepouts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  set index 0
  foreach position $positions {
    set value [expr {$position / double($dbu)}]
    if {$value < $from || $value > $to || $index % $step != 0} {
      incr index
      continue
    }
    incr index
    set blocked 0
    foreach keepout $keepouts {
      if {$value > [lindex $keepout 0] && $value < [lindex $keepout 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks $value
    }
  }
  return $tracks
}

# Tensor-engine pins above their lane, scratchpad request pins below the strip.
set engine_pins [place_opposite te* $die_height]
set request_pins [place_opposite sp?_req_* 0]

# Return pins, bit b of the four ports side by side, centred on the die
# and clear of the M7 power straps.
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $return_pin_layer && [$box yMin] <= [to_dbu $merge_y]} {
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $strap_clearance}] [expr {[$box xMax] / double($dbu) + $strap_clearance}]]
      }
    }
  }
}
set return_ports {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit == 256} {
    foreach field {valid ready} {
      for {set port 0} {$port < 4} {incr port} {
        lappend return_ports sp${port}_rsp_$field
      }
    }
    for {set tag 0} {$tag < 8} {incr tag} {
      for {set port 0} {$port < 4} {incr port} {
        lappend return_ports sp${port}_rsp_tag\[$tag\]
      }
    }
  }
  for {set port 0} {$port < 4} {incr port} {
    lappend return_ports sp${port}_rsp_data\[$bit\]
  }
}
set tracks [free_tracks $return_pin_layer 1.0 [expr {$die_width - 1.0}] $return_pin_step $keepouts]
set centre 0
while {[lindex $tracks $centre] < $die_width / 2} {
  incr centre
}
set first [expr {$centre - [llength $return_ports] / 2}]
if {$first < 0 || $first + [llength $return_ports] > [llength $tracks]} {
  utl::error FLW 74 "[llength $return_ports] return pins do not fit on [llength $tracks] $return_pin_layer tracks."
}
foreach name $return_ports x [lrange $tracks $first [expr {$first + [llength $return_ports] - 1}]] {
  make_pin $name $return_pin_layer $x 0
}
set return_span [list [lindex $tracks $first] [lindex $tracks [expr {$first + [llength $return_ports] - 1}]]]

# Clock and core reset in the channel between lanes 1 and 2.
set channel_middle [expr {$lane_x0 + 2 * $lane_pitch - ($lane_pitch - $lane_width) / 2}]
set tracks [free_tracks M5 [expr {$channel_middle - 1}] [expr {$channel_middle + 1}] 4 {}]
make_pin clk M5 [lindex $tracks 0] $die_height
make_pin rst_n M5 [lindex $tracks end] $die_height

# AHB-Lite, fabric clock and reset and scan on the west edge, beside the
# west fence and below the lane row.
set west_ports [concat hclk hresetn [port_names ahb_*] scan_en [port_names scan_in*] [port_names scan_out*]]
set tracks [free_tracks M4 {*}$west_pin_span 4 {}]
set first [expr {([llength $tracks] - [llength $west_ports]) / 2}]
if {$first < 0} {
  utl::error FLW 75 "[llength $west_ports] west pins do not fit on the west edge."
}
foreach name $west_ports y [lrange $tracks $first [expr {$first + [llength $west_ports] - 1}]] {
  make_pin $name M4 0 $y
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::warn FLW 76 "Port [$bterm getName] has no pin."
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 77 "$unplaced ports have no pin."
}

# FLOORPLAN FIGURES
set handle [open $out_dir/2_floorplan.geometry w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "lane_um %.3f %.3f" $lane_width $lane_height]
puts $handle [format "merge_um %.3f %.3f at %.3f %.3f" $merge_width $merge_height $merge_x $merge_y]
puts $handle [format "lane_row_y_um %.3f" $lane_y]
puts $handle [format "band_um %.3f" [expr {$lane_y - $merge_top}]]
puts $handle [format "lane_channel_um %.3f" [expr {$lane_pitch - $lane_width}]]
puts $handle [format "end_channels_um %.3f %.3f" $lane_x0 [expr {$die_width - $lane_x0 - 3 * $lane_pitch - $lane_width}]]
puts $handle [format "north_margin_um %.3f" [expr {$die_height - $lane_y - $lane_height}]]
puts $handle [format "corners_um %.3f %.3f" $merge_x [expr {$die_width - $merge_right}]]
puts $handle [format "return_pins_um %.3f %.3f" {*}$return_span]
puts $handle "engine_pins $engine_pins"
puts $handle "request_pins $request_pins"
puts $handle "return_pins [llength $return_ports]"
close $handle

report_stage 2_floorplan
save_stage 2_floorplan
